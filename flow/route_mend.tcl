# Fetlar-QFP repeaters on long wires of the patched design, first session: insert and legalize
#
# Reads the patch's routed and extracted database (route/patched.odb and its SPEF). For the
# endpoints short of the mend margin, it walks each one's worst path and puts a repeater on the
# longest wire of the path that has no repeater tried yet, where the wire's extracted delay from
# its driver to the path's sink is at least the mend threshold: on a wire with one sink halfway
# between driver and sink; on a wire with more sinks, driving the path's sink and those near it,
# halfway between the driver and their centre. A repeater stays only if the endpoint gains and
# neither the worst nor the total negative slack falls; the wires that it changes are timed on the
# placement estimate with the resistance that the patch's routes gave (see mend in
# flow/settings.tcl), every other net on the extracted SPEF. The new cells are legalized around
# every other cell, the changed nets lose their wires, and route/mend_placed.odb is written for
# flow/route_patch_route.sh (PATCH_STAGE=mend), which routes those nets from every other net's
# wires and writes route/mended.odb and its SPEF.
#
# Why: the patch's repair judges the nets that it changes on the placement estimate, and on run
# r36's patched database the worst path ran through wires whose extracted delay was three times
# that estimate (one wire of one sink, 108 um on M5, 37 ps after a 55 ps AO21x2), which sizing
# and the repair's own buffering did not mend.

source flow/load.tcl
read_db $run_dir/route/patched.odb
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
set_wires_and_cells
set block [ord::get_db_block]
scale_signal_wires $mend(wire_resistance_scale) $mend(wire_capacitance_scale)
estimate_parasitics -placement
foreach corner $place(corners) {
    read_spef -corner $corner $run_dir/route/patched.spef
}
report_stage route_mend_start

# The global router's database callbacks stop the tool on this database without an open session
# (trial t38), so one is opened as in the swap stage; it is never closed.
global_route -start_incremental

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

proc worst_slack {} { sta::time_sta_ui [sta::worst_slack_cmd max] }
proc endpoint_slack {pin} {
    set ends [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no path to $pin" }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
# The database's instance of a timing report's name, which the report prints without escapes
proc db_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]] }
    if {$inst eq "NULL"} { error "no instance $name in the database" }
    return $inst
}
proc db_iterm {pin} {
    if {![regexp {^(.+)/([^/]+)$} $pin -> inst_name term]} { error "not an instance pin: $pin" }
    set iterm [[db_inst $inst_name] findITerm $term]
    if {$iterm eq "NULL"} { error "no pin $pin in the database" }
    return $iterm
}
proc centre {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
}

# The wires of an endpoint's worst path: driver pin, sink pin and extracted delay, longest first
# The report gives each pin's arrival; a sink's delay is its wire's.
proc path_wires {endpoint} {
    tee -variable text -quiet [list report_checks -path_delay max -to [get_pins $endpoint] -group_path_count 1 \
        -endpoint_path_count 1 -fields {input_pins} -format full -digits 3]
    set wires {}
    set driver ""
    set lines 0
    foreach line [split $text "\n"] {
        if {![regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time pin cell]} continue
        incr lines
        if {![regexp {/} $pin]} { set driver ""; continue }
        set iterm [db_iterm $pin]
        if {[$iterm isOutputSignal]} {
            set driver $pin
        } elseif {$driver ne ""} {
            lappend wires [list $driver $pin $delay]
            set driver ""
        }
    }
    if {!$lines} { error "no path lines in the report to $endpoint" }
    return [lsort -real -decreasing -index 2 $wires]
}

# Put one repeater on a wire; returns its name, or "" where the wire cannot take one
proc insert_repeater {driver sink index} {
    global mend
    set sink_iterm [db_iterm $sink]
    set net [$sink_iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net getBTermCount]} { return "" }
    lassign [centre [db_iterm $driver]] dx dy
    lassign [centre $sink_iterm] sx sy
    set radius [ord::microns_to_dbu $mend(group_radius)]
    set loads {}
    set cx 0
    set cy 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre $iterm] x y
        if {abs($x - $sx) + abs($y - $sy) > $radius} continue
        lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
    }
    set count [llength $loads]
    set x [ord::dbu_to_microns [expr {($dx + $cx / $count) / 2}]]
    set y [ord::dbu_to_microns [expr {($dy + $cy / $count) / 2}]]
    # The command adds a number to the names that it is given
    set inst [insert_buffer -buffer_cell $mend(buffer_cell) -net [get_nets -of_objects [get_pins $sink]] \
                  -load_pins $loads -location [list $x $y] -buffer_name mend_repeater_$index -net_name mend_net_$index]
    set name [get_full_name $inst]
    if {![string match mend_repeater_* $name]} { error "the repeater on $driver -> $sink came back as '$name'" }
    return $name
}

# Endpoints short of the margin, worst first, one repeater at a time
allow_vt $place(repair_vt)
set tried [dict create]
set kept 0
set index 0
set start_wns [worst_slack]
puts [format "route: mend starts at WNS %.1f ps, %d endpoints below %.1f ps" $start_wns \
          [llength [find_timing_paths -path_delay max -slack_max $mend(margin) -group_path_count 100000 -endpoint_path_count 1]] $mend(margin)]
while {$index < $mend(max_tries)} {
    set candidate {}
    foreach end [find_timing_paths -path_delay max -slack_max $mend(margin) -group_path_count 100000 \
                     -endpoint_path_count 1 -sort_by_slack] {
        set endpoint [get_full_name [$end pin]]
        foreach wire [path_wires $endpoint] {
            lassign $wire driver sink delay
            if {$delay < $mend(wire_delay)} break
            if {[dict exists $tried "$driver $sink"]} continue
            set candidate [list $endpoint $driver $sink $delay]
            break
        }
        if {[llength $candidate]} break
    }
    if {![llength $candidate]} break
    lassign $candidate endpoint driver sink delay
    dict set tried "$driver $sink" 1
    set before [endpoint_slack $endpoint]
    set wns_before [worst_slack]
    set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set name [insert_repeater $driver $sink $index]
    incr index
    if {$name eq ""} {
        puts "route: mend leaves $driver -> $sink ($delay ps), a clock, rule or port net"
        continue
    }
    set after [endpoint_slack $endpoint]
    set wns_after [worst_slack]
    set tns_after [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    if {$after >= $before + $mend(min_gain) && $wns_after >= $wns_before - 0.05 && $tns_after >= $tns_before - 0.05} {
        incr kept
        set where [[[ord::get_db_block] findInst $name] getLocation]
        puts [format "route: mend keeps %s at %s on %s -> %s (%.1f ps of wire): %s from %.1f to %.1f ps, WNS %.1f ps" \
                  $name $where $driver $sink $delay $endpoint $before $after $wns_after]
    } else {
        # An empty list would take every buffer of the block
        set repeater [get_cells $name]
        if {[llength $repeater] != 1} { error "no repeater $name to take off" }
        remove_buffers $repeater
        puts [format "route: mend takes %s off %s -> %s again (%.1f ps of wire): %s %.1f ps against %.1f ps, WNS %.1f ps" \
                  $name $driver $sink $delay $endpoint $after $before $wns_after]
    }
}
puts [format "route: mend kept %d of %d repeaters; WNS %.1f ps from %.1f ps on this estimate" $kept $index [worst_slack] $start_wns]

# Legalize the new cells only
set locked {}
set new_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $cells_before [$inst getName]]} {
        incr new_cells
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "route: mend made $new_cells cells; [llength $locked] locked"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement

# Take the wires off every net whose pins changed
set cleared 0
set new_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $nets_before $name]} {
        incr new_nets
    } elseif {[dict get $nets_before $name] eq [net_pins $net]} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
    }
}
puts "route: mend took the wires off $cleared nets; $new_nets nets new"

write_db $run_dir/route/mend_placed.odb
puts "route: wrote $run_dir/route/mend_placed.odb"
