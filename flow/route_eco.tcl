# Fetlar-QFP repair on the routed design

source flow/load.tcl

# The stage runs twice: on the detailed route (route-eco, detail.odb to eco.odb) and on the
# patched route (route-trim, patched.odb to trimmed.odb), named by ECO_INPUT and ECO_OUTPUT.
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "detail"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
read_db $run_dir/route/$eco_input.odb
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
set_wires_and_cells
set block [ord::get_db_block]

# Time the routed wires
# Extraction fills the database only, so its SPEF is written and read back for timing. The kit has
# one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $run_dir/route/$eco_input.spef
foreach corner $place(corners) {
    read_spef -corner $corner $run_dir/route/$eco_input.spef
}
report_stage [expr {$eco_input eq "detail" ? "route_extracted" : "route_${eco_input}_extracted"}]

# Note every cell and its master
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

# Repair setup by threshold voltage only
# The repair changes no wire. The kit's LVT, RVT and SLVT twins share their outline and pins, so
# a swap keeps every routed connection, whereas a new buffer or a larger cell would need a
# detailed route, and the router retakes every net of the block when asked to route a few
# (run r12: 38 GB at six threads, stopped by the machine).
# Open an incremental global route
# The global router follows each swap's nets through its database callbacks, which crash the tool
# without an open session, and it then takes the detailed wires off those nets (run r14: 519 nets
# open in the GDS). The swaps are therefore only chosen here, and flow/route_eco_apply.tcl makes
# them on the routed database in a session of its own.
global_route -start_incremental
allow_vt $place(repair_vt)
repair_timing -setup -setup_margin 0 -sequence vt_swap -max_passes $eco(repair_passes) -repair_tns 100 \
    -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal -skip_last_gasp -verbose
puts [format "route: setup repair left WNS %.1f ps on %d endpoints" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]

# Speed up registers that launch short paths
# The repair leaves registers alone, and an SLVT register is 10 to 14 ps faster from clock to
# output at SS than its LVT twin (SDFHx1, 48.0 against 58.9 ps at the second load of the table).
# A register is moved to its SLVT twin only where the worst setup slack through its output gains
# at least eco(launch_gain), the total negative slack does not fall, and the hold slack through
# its pins stays at the hold margin or above, or does not fall where it was below.
proc pin_slack {inst kind} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} continue
        set slack [get_property $pin $kind]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}
proc output_slack {inst} {
    set worst 1e9
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < $worst} { set worst $slack }
    }
    return $worst
}
set launches {}
foreach path_end [find_timing_paths -path_delay max -slack_max $eco(launch_margin) -group_path_count $eco(launch_paths) \
                      -endpoint_path_count 1] {
    # A path lists its pins from the endpoint back
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
        set inst [get_cells -of_objects $pin]
        if {[regexp {^(SDF|DFF)\w*_ASAP7_75t_(L|R)$} [get_property $inst ref_name]]} {
            lappend launches [get_full_name $inst]
        }
        break
    }
}
set launch_swaps 0
foreach name [lsort -unique $launches] {
    set inst [get_cells $name]
    set master [get_property $inst ref_name]
    regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} faster
    set setup_before [output_slack $inst]
    set hold_before [pin_slack $inst slack_min]
    set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    replace_cell $name [lindex [get_lib_cells */$faster] 0]
    set setup_after [output_slack $inst]
    set hold_after [pin_slack $inst slack_min]
    set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set hold_kept [expr {$hold_after >= $eco(hold_margin) || $hold_after >= $hold_before}]
    if {$setup_after >= $setup_before + $eco(launch_gain) && $tns_after >= $tns_before && $hold_kept} {
        incr launch_swaps
        puts [format "route: %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" $name $faster \
                  $setup_before $setup_after $hold_before $hold_after]
    } else {
        replace_cell $name [lindex [get_lib_cells */$master] 0]
    }
}
puts [format "route: %d of %d launching registers moved to SLVT; WNS %.1f ps on %d endpoints" $launch_swaps \
          [llength [lsort -unique $launches]] [sta::time_sta_ui [sta::worst_slack_cmd max]] \
          [sta::endpoint_violation_count max]]

# Slow cells on short paths
# Each round takes the worst short path to every endpoint below the hold margin and moves one
# cell on it to its next slower twin (SLVT to LVT, LVT to RVT), choosing the cell with the most
# setup slack, as long as that slack stays above the setup margin. A path's pins begin at the clock
# source, so clock network pins are passed over. Clock gates and latches keep their masters, since
# a gate drives a leaf of the tree. A register may move to its slower twin: a scan link from a
# register on one leaf to one on another has no other cell to slow, and the twins' clock pins
# differ by 0.02 fF (SDFHx1 at FF: 0.540 fF LVT, 0.520 fF RVT), which moves a leaf's arrival by far
# less than a picosecond, while the RVT register's clock-to-output at FF is about 6 ps slower at
# the lightest load in the table (28.8 against 34.6 ps). On run r31's routed database this took
# hold from -8.9 ps on 103 endpoints to -2.1 ps on 2 (trial t34), where the combinational cells
# alone had left the 103.
proc slower_twin {master} {
    if {[regexp {^(.*)_ASAP7_75t_SL$} $master -> base]} { return ${base}_ASAP7_75t_L }
    if {[regexp {^(.*)_ASAP7_75t_L$} $master -> base]} { return ${base}_ASAP7_75t_R }
    return ""
}

set swapped 0
for {set round 1} {$round <= $eco(hold_rounds)} {incr round} {
    set paths [find_timing_paths -path_delay min -group_path_count $eco(hold_paths) -endpoint_path_count 1 \
                   -slack_max $eco(hold_margin)]
    if {![llength $paths]} break

    # Take every path's pins before any other timing query, which frees the paths
    set path_pins [lmap path_end $paths { [$path_end path] pins }]
    set chosen [dict create]
    foreach pins $path_pins {
        set best ""
        set best_slack 0
        foreach pin $pins {
            if {[get_property $pin direction] ne "output" || [sta::is_clock $pin]} continue
            set inst [get_cells -of_objects $pin]
            set name [get_full_name $inst]
            if {[dict exists $chosen $name]} continue
            set master [get_property $inst ref_name]
            if {[slower_twin $master] eq ""} continue
            if {[regexp {^(DHL|DLL|ICG)} $master]} continue
            set slack [get_property $pin slack_max]
            if {![string is double -strict $slack]} continue
            # A slower register also needs its data earlier, so its data inputs keep the margin too
            # (trial t34 without this took decode_length[305] from met to -1.8 ps).
            if {[regexp {^(SDF|DFF)} $master]} {
                foreach input [get_pins -of_objects $inst -filter "direction == input"] {
                    if {[sta::is_clock $input]} continue
                    set input_slack [get_property $input slack_max]
                    if {[string is double -strict $input_slack] && $input_slack < $slack} { set slack $input_slack }
                }
            }
            if {$slack > $eco(hold_setup_margin) && $slack > $best_slack} {
                set best $name
                set best_slack $slack
            }
        }
        if {$best ne ""} { dict set chosen $best 1 }
    }
    if {![dict size $chosen]} break
    foreach name [dict keys $chosen] {
        set master [get_property [get_cells $name] ref_name]
        replace_cell $name [lindex [get_lib_cells */[slower_twin $master]] 0]
        incr swapped
    }
    puts [format "route: hold round %d, %d paths, %d cells slowed, hold WNS %.1f ps on %d endpoints" $round \
              [llength $path_pins] [dict size $chosen] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
              [sta::endpoint_violation_count min]]
}
puts "route: $swapped cells slowed for hold"

# Check that only twins were swapped, and write them down
# A new cell, or a master of another outline, would leave the routed wires short of its pins.
set swaps {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} { error "the repair added $name, which has no wires" }
    set old [dict get $before $name]
    set new [[$inst getMaster] getName]
    if {$old eq $new} continue
    regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
    regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_base
    if {$old_base ne $new_base} { error "the repair changed $name from $old to $new" }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        if {[sta::is_clock $pin]} { error "the repair changed $name in the clock tree from $old to $new" }
    }
    lappend swaps [list $name $new]
}
if {[dict size $before] != [llength [$block getInsts]]} { error "the repair removed cells" }
set channel [open $run_dir/route/${eco_output}_swaps.txt w]
foreach swap $swaps { puts $channel $swap }
close $channel
puts "route: [llength $swaps] cells to move to a twin of another threshold voltage"
