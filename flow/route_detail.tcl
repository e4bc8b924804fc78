# Fetlar-QFP detailed routing

source flow/load.tcl
read_db $run_dir/route/global.odb
set signal_layers $tech(signal_layers)
# The router takes its layers from the routing layer setting, as the global router does.
set_routing_layers -signal [join $signal_layers -] -clock [join $tech(clock_layers) -]

# Route
# DRC_ITERATIONS in the environment bounds the router's passes, for a first look at a large
# design: the router counts from pass 0, so a bound of 1 runs two passes. Its database then keeps
# the violations that later passes would have mended, and the stage is not redone when the bound
# changes.
if {[info exists ::env(DRC_ITERATIONS)]} { set route(drc_iterations) $::env(DRC_ITERATIONS) }
puts "route: detailed routing with at most $route(drc_iterations) passes"
detailed_route -droute_end_iter $route(drc_iterations) -output_drc $reports/route_detail.drc.rpt -verbose 1
write_db $run_dir/route/detail.odb

# Repair antennas
# The kit's technology LEF states no antenna rule, so a clean check here is expected and a
# violation means the LEF in use is not the kit's.
set drc_report $reports/route_detail.drc.rpt
set violations [check_antennas -report_file $reports/route_detail.antenna.rpt]
puts "route: $violations antenna violations"
if {$violations > 0} {
    repair_antennas -iterations 5
    set drc_report $reports/route_antenna.drc.rpt
    detailed_route -droute_end_iter $route(drc_iterations) -output_drc $drc_report
    check_antennas -report_file $reports/route_antenna.antenna.rpt
}

# Count what the router left
# The router writes no report when it ends clean.
set markers 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
puts "route: $markers DRC markers after detailed routing"

write_db $run_dir/route/detail.odb
puts "route: wrote $run_dir/route/detail.odb"
