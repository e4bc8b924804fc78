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

# Route
global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $reports/route_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage route_global_routed

# Repair setup and hold on the routed wires
# Each pass here retimes the propagated tree, and on the frozen RTL's tree (run r08) the first
# pass had not ended after 20 minutes at WNS -130 ps, where clock-gating checks lead: a gate
# is clocked some 300 ps ahead of the registers that make its enable. So a design that misses by
# more than 100 ps goes on without setup repair; its misses are for an ECO on the routed design.
# There is no repair_design here: in incremental mode each repeater it made reran the global
# router's overflow passes on the dirty nets, and on run r08 it had not ended after 35 minutes.
# Slew and capacitance were repaired after the tree; what routing adds is left to the ECO.
set passes 60
set limit 100
allow_vt $place(repair_vt)
global_route -start_incremental
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst > -$limit} {
    repair_timing -setup -setup_margin $route(setup_margin) -max_passes $passes \
        -repair_tns $place(repair_tns) -skip_buffer_removal
} else {
    puts [format "route: setup repair skipped at WNS %.1f ps" $worst]
}
# Repair hold within the buffer budget
# A tree whose branches spread too far leaves more hold misses than the budget covers, and the
# repair then stops with an error. The stage goes on with what is left, which the report shows.
# The budget here is a fifth of the clock tree stage's, which has had its share already. Each
# buffer here also reroutes its net, so with more endpoints short than the budget could mend
# the repair is skipped, and its passes are bounded: a run of the first full pass spent 40
# minutes here without a progress line.
set hold_budget [expr {$cts(hold_buffer_percent) / 5.0}]
set hold_short [sta::endpoint_violation_count min]
set hold_limit [expr {int([llength [$block getInsts]] * $hold_budget / 100.0)}]
if {$hold_short > $hold_limit} {
    puts "route: hold repair skipped, $hold_short endpoints short against a budget of $hold_limit buffers"
} elseif {[catch {repair_timing -hold -hold_margin $cts(hold_margin) -max_buffer_percent $hold_budget \
                      -max_passes 20} message]} {
    puts "route: hold repair stopped: $message"
}
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/route_global.incremental.rpt

# Check antennas on the guides
check_antennas -report_file $reports/route_global.antenna.rpt

estimate_parasitics -global_routing
report_stage route_global
report_wire_length -summary -global_route -file $reports/route_global.wires.rpt

write_db $run_dir/route/global.odb
puts "route: wrote $run_dir/route/global.odb"
