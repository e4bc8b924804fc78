# Fetlar-QFP probe of a design's first global route
#
# Routes a tree-stage database globally with the global-route stage's layer adjustments, times it
# on the global route's estimate and counts the pins over the slew and capacitance limits, so that
# two repairs after the tree can be compared where routing first sees them. It writes no database.
# Environment: PROBE_DB (the database to read), RUN_DIR (reports go to RUN_DIR/reports),
# TECH_DIR, NUM_THREADS, and optionally PROBE_CAP and PROBE_ADJUSTMENT.

source flow/load.tcl
read_db $::env(PROBE_DB)
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
set_wires_and_cells

# PROBE_ADJUSTMENT, when set, replaces the stage's layer adjustments (a list of layer and share).
if {[info exists ::env(PROBE_ADJUSTMENT)]} { set route(adjustment) $::env(PROBE_ADJUSTMENT) }
puts "probe: layer adjustments $route(adjustment)"
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable route_text -quiet [list global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $reports/probe.congestion.rpt -allow_congestion -verbose]
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $route_text -> overflow]} {
    error "no congestion total in the router's report"
}
puts "probe: overflow $overflow"
estimate_parasitics -global_routing
report_stage probe_routed
report_check_types -max_slew -max_capacitance -violators > $reports/probe.electrical.rpt
puts [format "probe: %d pins over the slew limit, %d over the capacitance limit, %d endpoints short of hold" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::endpoint_violation_count min]]

# Nets on the worst setup paths
# Every driver pin on the worst paths of clk whose load is over the probe's threshold (15 fF by
# default) is listed with its net's pin box (half perimeter) and global-route wire length, so that a
# detour shows as a route much longer than its box.
set threshold [expr {[info exists ::env(PROBE_CAP)] ? $::env(PROBE_CAP) : 15.0}]
report_checks -path_delay max -path_group clk -group_path_count 200 -fields {cap slew} -digits 1 \
    > $reports/probe.paths.rpt
set channel [open $reports/probe.paths.rpt]
set listed [dict create]
set drivers 0
set block [ord::get_db_block]
puts [format "probe: %-60s %7s %7s %8s %6s" net cap_fF box_um route_um pins]
while {[gets $channel line] >= 0} {
    if {![regexp {^\s+([\d.]+)\s+[\d.]+\s+[\d.]+\s+[\d.]+\s+[v^]\s+(\S+)/(\S+)\s+\(} $line -> cap inst pin]} continue
    incr drivers
    if {$cap < $threshold} continue
    set net [get_nets -of_objects [get_pins "$inst/$pin"]]
    set name [get_full_name $net]
    if {[dict exists $listed $name]} continue
    dict set listed $name 1
    set dbnet [sta::sta_to_db_net $net]
    if {$dbnet eq "NULL" || $dbnet eq ""} { error "no database net $name" }
    set xs {}; set ys {}
    foreach iterm [$dbnet getITerms] {
        lassign [$iterm getAvgXY] ok x y
        if {$ok} { lappend xs $x; lappend ys $y }
    }
    set box [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    tee -variable length_text -quiet [list report_wire_length -net [$dbnet getName] -global_route]
    if {![regexp {wire length: ([\d.]+)um} $length_text -> length]} { error "no global route length for $name: $length_text" }
    puts [format "probe: %-60s %7.1f %7.1f %8.1f %6d" $name $cap $box $length [llength $xs]]
}
close $channel
if {$drivers == 0} { error "no driver pin read from $reports/probe.paths.rpt" }
puts "probe: $drivers driver pins read, [dict size $listed] nets over $threshold fF"
