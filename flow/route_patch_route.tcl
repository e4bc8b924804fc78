# Fetlar-QFP buffered repair on the routed design, second session: route the changed nets
#
# Reads the database that flow/route_patch.tcl left, in which only the nets that the repair made
# or changed have no wires, gives them guides, and routes them in detail from every other net's
# kept wires. flow/route_patch_route.sh runs this session in attempts: a detailed route from kept
# wires can stop on a pin without an access point (DRT-1231) of a net that kept its wires (run
# r25; trial t35 on run r31's database), so each attempt also takes the wires off the nets of the
# pins that stopped the attempts before it. The last attempt takes the wires off every net and
# routes the whole block along its guides, as run r32 did in 2 h 8 min.
#
# Environment: PATCH_ATTEMPT, the attempt's number from 1; PATCH_STOPS, a file of the router's
# DRT-1231 lines from the attempts before it.

source flow/load.tcl
read_db $run_dir/route/patch_placed.odb
set block [ord::get_db_block]
set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}

proc unrouted_nets {} {
    set count 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] + [$net getBTermCount] < 2} continue
        if {[$net getWire] eq "NULL"} { incr count }
    }
    return $count
}
# Take the wires off the nets whose pins stopped an earlier attempt
# Each line names a pin as instance/terminal, or PIN/port for a port; a line that names none
# fails the stage, since its net would stop the route again.
set attempt $::env(PATCH_ATTEMPT)
set full_route [expr {$attempt >= $patch(route_attempts)}]
set stop_nets {}
set channel [open $::env(PATCH_STOPS)]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    set net ""
    foreach token [regexp -all -inline {\S+} $line] {
        set token [string trimright [string trimleft $token "("] ".,)"]
        if {[regexp {^PIN/(.+)$} $token -> port]} {
            set bterm [$block findBTerm $port]
            if {$bterm ne "NULL"} { set net [$bterm getNet]; break }
        } elseif {[regexp {^(.+)/([^/]+)$} $token -> inst_name term]} {
            # The router may print an instance's name with or without the database's escapes
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
            if {$inst ne "NULL"} {
                set iterm [$inst findITerm $term]
                if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { set net [$iterm getNet]; break }
            }
        }
    }
    if {$net eq ""} { error "no pin of the design in the router's line: $line" }
    lappend stop_nets $net
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
close $channel
puts "route: patch attempt $attempt, [llength $stop_nets] nets cleared for pins that stopped earlier attempts[expr {$full_route ? {, whole block} : {}}]"

set open [unrouted_nets]
puts "route: $open nets without wires before the patch's routes"

# Guides for the nets without wires
# The global router takes only the nets without detailed wires; the others keep the guides that
# they were routed along. Its report must name the same number of nets.
tee -variable route_text -quiet [list global_route -congestion_iterations $route(congestion_iterations) \
    -congestion_report_file $reports/route_patch.congestion.rpt -allow_congestion -verbose]
puts $route_text
set pattern {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$}
if {![regexp -line $pattern $route_text -> overflow]} { error "no congestion total in the router's report" }
if {$overflow} { error "the patch's global route left an overflow of $overflow" }
if {![regexp -line {Routed nets: (\d+)} $route_text -> routed]} { error "no count of routed nets in the router's report" }
if {$routed != $open} { error "the global router took $routed nets, where $open have no wires" }
puts "route: patch global route of $routed nets without overflow"

# Hold the clock trunk's neighbours to the spacing that the LEF gives its drawn width
# The detailed route draws the trunk three times as wide as the minimum and raises the rule's
# spacing to the LEF's table value for that width, 72 nm on M6 and M7 (flow/route_detail.tcl).
# The rule is raised here too wherever a database holds less, since run r33's patch, routed from
# the kept wires of a database whose rule kept 64 nm, put eight wires 64 nm from the trunk on M6,
# which the sign-off routing check counts as metal spacing violations.
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} { error "the database has no clock_trunk rule" }
foreach layer [[[ord::get_db] getTech] getLayers] {
    set layer_rule [$trunk_rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    # A spacing of 0 leaves the layer's own rules in force
    if {[$layer getType] ne "ROUTING" || [$layer_rule getSpacing] == 0} continue
    set needed [$layer getSpacing [$layer_rule getWidth] 0]
    if {[$layer_rule getSpacing] < $needed} {
        puts "route: clock_trunk spacing on [$layer getName] from [$layer_rule getSpacing] to $needed dbu for its width of [$layer_rule getWidth]"
        $layer_rule setSpacing $needed
    }
}

# Route in detail
# From the kept wires, a stop on a pin without an access point ends the session with status 3, so
# that flow/route_patch_route.sh clears that pin's net and tries again. The last attempt takes the
# wires off every net, keeping its guides, which are the global route stage's for every net but
# the changed ones: the router then plans access for every pin and routes the whole block.
if {$full_route} {
    set cleared 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "route: wires taken off $cleared more nets"
}
file delete -force $reports/route_patch.drc.rpt
if {[catch {detailed_route -droute_end_iter $route(drc_iterations) -output_drc $reports/route_patch.drc.rpt \
                -verbose 1} message]} {
    if {!$full_route && [string match *DRT-1231* $message]} {
        puts "route: patch attempt $attempt stopped on a pin without an access point"
        exit 3
    }
    error $message
}

# Count what the router left
# The router writes no report when it ends clean.
set markers 0
if {[file exists $reports/route_patch.drc.rpt]} {
    set channel [open $reports/route_patch.drc.rpt]
    set markers [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set open [unrouted_nets]
puts "route: patch left $markers DRC markers and $open nets without wires"
if {$markers || $open} { error "the patch's detailed route left $markers DRC markers and $open nets without wires" }

# Write the database before extraction
write_db $run_dir/route/patched.odb
puts "route: wrote $run_dir/route/patched.odb"

# Time the result on extracted wires
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $run_dir/route/patched.spef
foreach corner $place(corners) {
    read_spef -corner $corner $run_dir/route/patched.spef
}
report_stage route_patch
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/route_patch.electrical.rpt
puts [format "route_patch: %d pins over the slew limit, %d over the capacitance limit" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
