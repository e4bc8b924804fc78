# Fetlar-QFP global routing

source flow/load.tcl
read_db $run_dir/cts/cts.odb
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
set_wires_and_cells
set block [ord::get_db_block]

# Reserve pin access on the low layers
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Route every net and read its overflow
# The router's own report is read for the total, since an incremental reroute ignores its report
# file argument, and a report without that line fails the stage.
proc route_all {name} {
    global route reports run_dir
    tee -variable ::route_text -quiet [list global_route -congestion_iterations $route(congestion_iterations) \
        -congestion_report_file $reports/route_global.$name.rpt -allow_congestion -verbose]
    puts $::route_text
    set overflow [route_overflow $::route_text]
    if {$overflow} {
        write_db $run_dir/route/global-failed.odb
        error "$name: global route left an overflow of $overflow"
    }
}

proc route_overflow {text} {
    set pattern {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$}
    if {![regexp -line $pattern $text -> overflow]} { error "no congestion total in the router's report" }
    return $overflow
}

# Route
route_all congestion
estimate_parasitics -global_routing
report_stage route_global_routed

# Repair setup and hold on the routed wires
# There is no repair_design here: in incremental mode each repeater it made reran the global
# router's overflow passes on the dirty nets, and on run r08 it had not ended after 35 minutes.
# Slew and capacitance were repaired after the tree; what routing adds is left to the ECO.
# Each round ends by rerouting the nets that repair and legalization touched, which changes
# their wires, so a second round repairs on the rerouted design: on run r12 the reroute after
# the first round took setup from -12.0 to -228.2 ps, and a second round brought it to +20.4 ps.
allow_vt $place(repair_vt)
for {set round 1} {$round <= 2} {incr round} {
    global_route -start_incremental
    repair_timing -setup -setup_margin $route(setup_margin) -max_passes $route(repair_passes) \
        -repair_tns $place(repair_tns) -skip_buffer_removal -verbose
    puts [format "route: round %d, setup repair left WNS %.1f ps on %d endpoints" $round \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]

    # Repair hold within a budget
    # Each buffer here also reroutes its net. A repair that runs out of buffers fails the stage,
    # since its misses belong to the tree and the repair after it. It mends only the endpoints
    # that miss (see the settings): on run r12 a 15 ps margin took in 7,449 endpoints where 137
    # were short, and on run r28 a 5 ps margin made the stage run for hours.
    puts "route: round $round, [sta::endpoint_violation_count min] endpoints short of hold before repair"
    if {[catch {repair_timing -hold -hold_margin $route(hold_margin) -max_buffer_percent $route(hold_buffer_percent) \
                    -verbose} message]} {
        write_db $run_dir/route/global-failed.odb
        error "hold repair stopped with [sta::endpoint_violation_count min] endpoints short: $message"
    }
    puts [format "route: round %d, hold repair left WNS %.1f ps on %d endpoints" $round \
              [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
    detailed_placement
    check_placement

    # Route every net again
    # The incremental reroute keeps every untouched net's route and reroutes the touched ones
    # around them, so it can leave an overflow (run r13: six gcells at overflow 1 in the tx_in pin
    # field) and detours (run r14: +12.5 ps repaired, -190.2 ps rerouted). It runs only to close
    # the incremental session. A full route gave -172.5 ps there, and ranking the nets by slack
    # for the router changed no figure (runs r15 and r16).
    global_route -end_incremental -allow_congestion
    route_all round_$round
    estimate_parasitics -global_routing
    puts [format "route: round %d, rerouted WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $round \
              [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
              [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# Check antennas on the guides
check_antennas -report_file $reports/route_global.antenna.rpt

# Time the final routes with the track fill along them
# The repair rounds above see the unit RC estimate. The stage's figures and its SPEF scale each
# net's capacitance by the fill of the gcells that its route crosses.
source flow/rc_neighbours.tcl
estimate_neighbour_parasitics $tech(rc_fill) $run_dir/route/global.spef
report_stage route_global
report_wire_length -summary -global_route -file $reports/route_global.wires.rpt

write_db $run_dir/route/global.odb
puts "route: wrote $run_dir/route/global.odb"
