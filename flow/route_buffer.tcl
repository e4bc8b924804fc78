# Fetlar-QFP buffered repair on the routed design
#
# Repairs slew, capacitance, setup and hold with buffers and sizing on the routed database after
# the threshold-voltage swaps, routes the block again along its guides, and times the result on
# extracted wires. It reads the database that the swap session saved before extraction, and the extracted
# wires from the SPEF that the session wrote: no extraction runs here before the detailed route,
# since extraction rewrites every wire's encoding in the database that it reads (run r18).

source flow/load.tcl
read_db $run_dir/route/eco.odb
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
set_wires_and_cells
set block [ord::get_db_block]

proc electrical_counts {stage} {
    global reports
    report_check_types -max_slew -max_capacitance -violators > $reports/$stage.electrical.rpt
    puts [format "%s: %d pins over the slew limit, %d over the capacitance limit" $stage \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# Scale the estimate of the nets that the repair makes or changes
# On run r22's routed database, extraction gave the signal nets of 4 fF and more 1.59 times the
# resistance of the placement estimate and 1.06 times its capacitance (ratios of sums over 18,036
# nets, scripts/wire_scale_fit.tcl and scripts/wire_scale_fit.py; 1.72 and 1.05 over the 39,795
# nets of 1 fF and more). The unit resistance and capacitance of signal wires are scaled by the
# factors in the settings, rounded from that fit, so that a new net's slew is not underestimated
# (scale_signal_wires is in flow/load.tcl).
scale_signal_wires $rebuffer(wire_resistance_scale) $rebuffer(wire_capacitance_scale)

# Time the routed wires
# Placement estimates stand for the nets that the repair makes or changes; the extracted SPEF
# replaces them on every other net.
estimate_parasitics -placement
foreach corner $place(corners) {
    read_spef -corner $corner $run_dir/route/eco.spef
}
report_stage route_buffer_start
electrical_counts route_buffer_start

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
# A register, latch or clock gate of another size or threshold voltage loads its clock pin
# differently and moves the tree's arrivals. They are kept by leaving no other master free for
# them: dont_touch on the cells would also bar a buffer in front of their pins (RSZ-3006).
set sequential_cells [get_lib_cells {*/SDF* */DFF* */DHL* */DLL* */ICG*}]
set_dont_use $sequential_cells

global_route -start_incremental

# Repair slew and capacitance
# Slew and capacitance are repaired to a margin inside their limits, since sign-off extracts again
# after the new wires. Capture cycles switch the scan enable, so its tree is repaired with the case
# analysis off.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $rebuffer(slew_margin) -cap_margin $rebuffer(cap_margin) -verbose
set_case_analysis 0 [get_ports scan_en]
electrical_counts route_buffer_design

# Repair setup, then hold, with buffers
# Hold buffers are bounded to a small share of the cells, since the swaps have already taken the
# misses to a few tens; a repair that stops at the bound leaves its misses to the figures below.
allow_vt $place(repair_vt)
set_dont_use $sequential_cells
repair_timing -setup -setup_margin $rebuffer(setup_margin) -max_passes $rebuffer(repair_passes) \
    -repair_tns 100 -skip_buffer_removal -verbose
puts [format "route: buffered setup repair left WNS %.1f ps on %d endpoints" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]
puts "route: [sta::endpoint_violation_count min] endpoints short of hold before repair"
if {[catch {repair_timing -hold -hold_margin $rebuffer(hold_margin) -max_buffer_percent $rebuffer(hold_buffer_percent) \
                -verbose} message]} {
    puts "route: hold repair stopped at its buffer bound: $message"
}
puts [format "route: buffered hold repair left WNS %.1f ps on %d endpoints" \
          [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]

# Legalize the new and resized cells only
# Every cell that kept its master and place is locked, so the placer moves only the others.
set locked {}
set changed_cells [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq $now} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        dict set changed_cells $name 1
    }
}
puts "route: [dict size $changed_cells] cells new or changed, [llength $locked] locked"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed or whose cells changed or moved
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
puts "route: $cleared nets changed, $new_nets nets new"

# Close the incremental global route, then route every net again
# The incremental route keeps every other net's route and fits the new and changed nets around
# them. On run r26 that sent new nets on detours through the resolver: the net from one resolver
# output to a repeater, 46 um apart, extracted at 58.6 fF, and 119 nets at over 2.5 times their
# estimate, mostly new ones, took setup from +0.8 ps on the estimate to -307.4 ps extracted. On
# the same repair, a full route with the global-route stage's layer adjustments gave -85.1 ps
# and TNS -0.51 ns on the global route's estimate, where the incremental one gave -142.0 ps and
# -1.74 ns (trial t28, runs/r26-buffered-repair.rst), in 7 minutes at three threads.
global_route -end_incremental -allow_congestion
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_text -quiet [list global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $reports/route_buffer.congestion.rpt -allow_congestion -verbose]
puts $route_text
set pattern {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$}
if {![regexp -line $pattern $route_text -> overflow]} { error "no congestion total in the router's report" }
if {$overflow} { error "the buffered repair's global route left an overflow of $overflow" }
puts "route: global route of the repaired block without overflow"

# Take the wires off every net, keeping its guides
# A detailed route of the changed nets alone stopped in its third pass on pins without an access
# point (DRT-1231) on registers whose nets the repair had not touched (run r25), likely because a
# pin whose net kept its wires gets no access point in the router's set-up. With every wire taken
# off, the router plans access for every pin and routes the whole block along the guides, at the
# time and memory of the route-detail stage.
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "route: wires taken off $cleared nets"

# Route
detailed_route -droute_end_iter $route(drc_iterations) -output_drc $reports/route_buffer.drc.rpt -verbose 1

# Count what the router left
# The router writes no report when it ends clean.
set markers 0
if {[file exists $reports/route_buffer.drc.rpt]} {
    set channel [open $reports/route_buffer.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers DRC markers after the buffered repair's detailed route"
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
puts "route: $unrouted nets without wires after the buffered repair"
if {$markers || $unrouted} { error "the buffered repair left $markers DRC markers and $unrouted unrouted nets" }

# Write the database before extraction
write_db $run_dir/route/buffered.odb
puts "route: wrote $run_dir/route/buffered.odb"

# Time the result on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $run_dir/route/buffered.spef
foreach corner $place(corners) {
    read_spef -corner $corner $run_dir/route/buffered.spef
}
report_stage route_buffer
electrical_counts route_buffer
