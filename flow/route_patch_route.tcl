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
# Environment: PATCH_STAGE, patch or repatch (see flow/route_patch.tcl), which names the database
# read (patch_placed.odb, repatch_placed.odb) and those written (patched.odb, repatched.odb);
# PATCH_ATTEMPT, the attempt's number from 1; PATCH_STOPS, a file of the router's DRT-1231 lines
# from the attempts before it. A repair that changed no net leaves nothing to route: the session
# then writes the database as it read it and extracts it.

source flow/load.tcl
set patch_stage [expr {[info exists ::env(PATCH_STAGE)] ? $::env(PATCH_STAGE) : "patch"}]
set patched ${patch_stage}ed
read_db $run_dir/route/${patch_stage}_placed.odb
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
puts "route: $patch_stage attempt $attempt, [llength $stop_nets] nets cleared for pins that stopped earlier attempts[expr {$full_route ? {, whole block} : {}}]"

set open [unrouted_nets]
puts "route: $open nets without wires before the patch's routes"

# A repair that changed no net leaves nothing to route
if {!$open} {
    puts "route: $patch_stage changed no net, so nothing is routed"
} else {
    # Guides for the nets without wires
    # The global router takes only the nets without detailed wires; the others keep the guides that
    # they were routed along. Its report must name the same number of nets.
    tee -variable route_text -quiet [list global_route -congestion_iterations $route(congestion_iterations) \
        -congestion_report_file $reports/route_${patch_stage}.congestion.rpt -allow_congestion -verbose]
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

    # Draw each kept trunk wire on M6 and M7 once more as a rectangle
    # The router's checker holds a wire of a non-default rule's path to the spacing of the minimum
    # width, but a rectangle to the LEF's table value for its drawn width: run r35's patched database,
    # checked in a box around each of the sign-off's three markers, showed none with the trunk's wires
    # as read from the database and all of them once the same M6 wires were added as rectangles. So the
    # router that routes the patch from the kept wires saw no fault in new wires 64 nm from the trunk.
    # A rectangle over each wire's own outline changes no metal and lets the router see the 72 nm rule.
    proc wire_boxes {net layers} {
        set boxes {}
        set paths [odb::new_dbWirePathItr]
        set path [odb::new_dbWirePath]
        set path_shape [odb::new_dbWirePathShape]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [odb::dbWirePathShape_shape_get $path_shape]
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                if {[$layer getName] ni $layers} continue
                lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
        return $boxes
    }
    set trunk_layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        set layer_rule [$trunk_rule getLayerRule $layer]
        if {$layer_rule ne "NULL" && [$layer getType] eq "ROUTING" && [$layer_rule getSpacing] > 0} {
            lappend trunk_layers [$layer getName]
        }
    }
    set trunk_nets 0
    set trunk_boxes 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne $trunk_rule || [$net getWire] eq "NULL"} continue
        set boxes [wire_boxes $net $trunk_layers]
        if {![llength $boxes]} continue
        set encoder [odb::new_dbWireEncoder]
        $encoder append [$net getWire]
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            $encoder newPath $layer ROUTED
            $encoder addPoint $x0 $y0
            $encoder addRect 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]
        }
        $encoder end
        incr trunk_nets
        incr trunk_boxes [llength $boxes]
    }
    if {!$trunk_nets} { error "no routed net of the clock_trunk rule has wires on [join $trunk_layers {, }]" }
    puts "route: $trunk_boxes trunk wires of $trunk_nets nets on [join $trunk_layers {, }] drawn again as rectangles"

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
    file delete -force $reports/route_${patch_stage}.drc.rpt
    if {[catch {detailed_route -droute_end_iter $route(drc_iterations) -output_drc $reports/route_${patch_stage}.drc.rpt \
                    -verbose 1} message]} {
        if {!$full_route && [string match *DRT-1231* $message]} {
            puts "route: $patch_stage attempt $attempt stopped on a pin without an access point"
            exit 3
        }
        error $message
    }

    # Count what the router left
    # The router writes no report when it ends clean.
    set markers 0
    if {[file exists $reports/route_${patch_stage}.drc.rpt]} {
        set channel [open $reports/route_${patch_stage}.drc.rpt]
        set markers [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    set open [unrouted_nets]
    puts "route: patch left $markers DRC markers and $open nets without wires"
    if {$markers || $open} { error "the patch's detailed route left $markers DRC markers and $open nets without wires" }
}

# Write the database before extraction
write_db $run_dir/route/$patched.odb
puts "route: wrote $run_dir/route/$patched.odb"

# Time the result on extracted wires
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $run_dir/route/$patched.spef
foreach corner $place(corners) {
    read_spef -corner $corner $run_dir/route/$patched.spef
}
report_stage route_${patch_stage}
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators > $reports/route_${patch_stage}.electrical.rpt
puts [format "route_%s: %d pins over the slew limit, %d over the capacitance limit" $patch_stage \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
