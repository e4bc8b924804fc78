# Fetlar-QFP detailed routing

source flow/load.tcl
read_db $run_dir/route/global.odb
set signal_layers $tech(signal_layers)
# The router takes its layers from the routing layer setting, as the global router does.
set_routing_layers -signal [join $signal_layers -] -clock [join $tech(clock_layers) -]
set block [ord::get_db_block]

# Give each net that shares an instance's name a name of its own
# A SPEF node of such a net, written net:index, reads back as a pin of the instance and is dropped
# (STA-1652): run r22's routed stages warned so on the scan enable's leaf nets and the clock gates'
# enable nets until the warning limit of 1,000, and its final stage renamed 1,018 such nets, so
# the routed repairs saw their wires incomplete. The final stage renames any that are left, since
# a Verilog module has one scope for nets and instances.
set renamed 0
foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
        $net rename "[$net getName]_net"
        incr renamed
    }
}
puts "route: $renamed nets renamed apart from instances"

# Draw the clock trunk at an odd multiple of the minimum width
# The tree stage's trunk rule doubles the width on M6 and M7, which the global route plans with.
# The kit's deck forbids a width on either layer that is an even multiple of the minimum (M6.W.3,
# M7.W.3): run r22's sign-off flagged both ends of a short M6 piece of the trunk drawn at 64 nm.
# The router draws the trunk at three times the minimum, 96 nm. The LEF's spacing table asks
# 72 nm of any wire beside a shape wider than 33 nm, more than the rule's doubled 64 nm, so the
# rule's spacing is raised to the table's value for the drawn width: the router then keeps two
# tracks free on each side of the trunk on the 64 nm pitch of both layers. Run r33's patch, routed
# under the 64 nm rule, left eight wires 64 nm from the trunk on M6, which the sign-off routing
# check counts as metal spacing violations.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} { error "the database has no clock_trunk rule" }
foreach name {M6 M7} {
    set layer [[[ord::get_db] getTech] findLayer $name]
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} { error "clock_trunk has no rule on $name" }
    $layer_rule setWidth [expr {3 * [$layer getWidth]}]
    set needed [$layer getSpacing [$layer_rule getWidth] 0]
    if {[$layer_rule getSpacing] < $needed} { $layer_rule setSpacing $needed }
    puts "route: clock_trunk drawn [$layer_rule getWidth] dbu wide on $name, [$layer_rule getSpacing] dbu from other wires"
}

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
