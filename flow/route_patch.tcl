# Fetlar-QFP buffered repair on the routed design, first session: repair and legalize
#
# The stage runs twice, named by PATCH_INPUT and PATCH_STAGE: on the swap stage's database
# (route-patch: eco.odb to patch_placed.odb) and on the first patch's routed and extracted
# database (route-repatch: patched.odb to repatch_placed.odb), where the nets that the first
# patch routed are timed on their own extracted wires.
#
# Repairs slew and capacitance, then setup and hold, with buffers and sizing on the routed database
# after the threshold-voltage swaps, legalizes the new and resized cells around every other cell,
# and takes the wires off the nets that the repair changed, so that flow/route_patch_route.tcl
# gives only those nets new guides. No extraction runs in this session,
# since extraction rewrites every wire's encoding in the database that it reads (run r18): the
# extracted wires come from the SPEF that the swap session wrote.

source flow/load.tcl
set patch_input [expr {[info exists ::env(PATCH_INPUT)] ? $::env(PATCH_INPUT) : "eco"}]
set patch_stage [expr {[info exists ::env(PATCH_STAGE)] ? $::env(PATCH_STAGE) : "patch"}]
read_db $run_dir/route/$patch_input.odb
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
set_wires_and_cells
set block [ord::get_db_block]

# Time the routed wires
# The nets that the repair makes or changes are estimated on placement, with signal wires scaled
# as for the buffered repair after the tree (see flow/route_buffer.tcl); the extracted SPEF
# stands for every other net.
scale_signal_wires $patch(wire_resistance_scale) $patch(wire_capacitance_scale)
estimate_parasitics -placement
foreach corner $place(corners) {
    read_spef -corner $corner $run_dir/route/$patch_input.spef
}
report_stage route_${patch_stage}_start

proc electrical_counts {stage} {
    global reports
    report_check_types -max_slew -max_capacitance -violators > $reports/$stage.electrical.rpt
    puts [format "%s: %d pins over the slew limit, %d over the capacitance limit" $stage \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Note every cell, its master and place, and every net's pins
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] { lappend pins [$bterm getName] }
    return [lsort $pins]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    dict set nets_before [$net getName] [net_pins $net]
}

# Keep the sequential cells' masters
# A register, latch or clock gate of another size loads its clock pin differently and moves the
# tree's arrivals; the swap stage has already chosen their threshold voltages.
set sequential_cells [get_lib_cells {*/SDF* */DFF* */DHL* */DLL* */ICG*}]
set_dont_use $sequential_cells

# Repair slew and capacitance
# Capture cycles switch the scan enable, so its nets are repaired with the case analysis off
# (run r31: 73 pins over the slew limit at SS, mostly scan-enable pins in the resolver).
unset_case_analysis [get_ports scan_en]
electrical_counts route_${patch_stage}_start
repair_design -slew_margin $patch(slew_margin) -cap_margin $patch(cap_margin) -verbose
electrical_counts route_${patch_stage}_design
set_case_analysis 0 [get_ports scan_en]

# Repair setup, then hold
# Both run to the end; a hold repair that runs out of its buffer bound fails the stage. Pin swaps
# are left out: a swap moves two routed nets to other pins of their cell, so both lose their wires
# and are routed again, and the estimate that judged the swap cannot see what that route costs
# (run r34: a swap of two inputs of one OA222 in the resolver's carried-state loop sent its
# 34-pin select net to the patch's route, which gave the swapped pin 170.8 ps of slew and the
# loop -44.0 ps from -7.9 ps).
# On the first patch's database, whose session ran the global router, the router's database
# callbacks stop the tool without an open session (trial t38 on run r35's patched database: signal
# 11 in the router's pin grid query when rebuffering, and in its dirty net list when sizing), so
# the second patch opens one, as the swap stage does; it is never closed, and the wires that the
# repair changes are taken off below as in the first patch.
if {$patch_stage ne "patch"} { global_route -start_incremental }
allow_vt $place(repair_vt)
set_dont_use $sequential_cells
repair_timing -setup -setup_margin $patch(setup_margin) -max_passes $patch(repair_passes) -repair_tns 100 \
    -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
puts [format "route: $patch_stage setup repair left WNS %.1f ps on %d endpoints" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]
puts "route: [sta::endpoint_violation_count min] endpoints short of hold before the patch repair"
if {[catch {repair_timing -hold -hold_margin $patch(hold_margin) -max_buffer_percent $patch(hold_buffer_percent) \
                -verbose} message]} {
    error "the patch's hold repair stopped with [sta::endpoint_violation_count min] endpoints short: $message"
}
puts [format "route: $patch_stage hold repair left WNS %.1f ps on %d endpoints, setup WNS %.1f ps" \
          [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min] \
          [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# Legalize the new and resized cells only
# Every cell that kept its outline and place is locked, so the placer moves only the others. A
# move to a twin of another threshold voltage keeps the outline and pins, so it is not a change
# of place here.
proc outline {master} { regsub {_ASAP7_75t_(L|R|SL)$} $master {} }
set locked {}
set changed_cells [dict create]
set new_cells 0
set twins 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set where [list {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells_before $name]} {
        dict set changed_cells $name 1
        incr new_cells
        continue
    }
    set old [dict get $cells_before $name]
    if {[outline [lindex $old 0]] ne [outline $master] || [lrange $old 1 end] ne $where} {
        dict set changed_cells $name 1
        continue
    }
    if {[lindex $old 0] ne $master} { incr twins }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "route: $patch_stage made $new_cells cells, changed [expr {[dict size $changed_cells] - $new_cells}] in outline, $twins to a twin; [llength $locked] locked"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed or whose cells changed outline or place
set cleared 0
set new_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    set dirty 0
    if {![dict exists $nets_before $name]} {
        set dirty 1
        incr new_nets
    } elseif {[dict get $nets_before $name] ne [net_pins $net]} {
        set dirty 1
    } else {
        foreach iterm [$net getITerms] {
            if {[dict exists $changed_cells [[$iterm getInst] getName]]} { set dirty 1; break }
        }
    }
    if {$dirty && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "route: $patch_stage took the wires off $cleared nets; $new_nets nets new"

write_db $run_dir/route/${patch_stage}_placed.odb
puts "route: wrote $run_dir/route/${patch_stage}_placed.odb"
