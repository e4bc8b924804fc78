# Fetlar-QFP repeaters on long wires of the patched design, first session: insert and legalize
#
# Reads the patch's routed and extracted database (route/patched.odb and its SPEF), repairs slew
# and capacitance as the patch does, and walks the worst path of each endpoint short of the mend
# margin. A wire of such a path may take a repeater if its extracted delay from driver to the
# path's sink is at least the mend threshold and the driver is at least the mend distance from
# the sinks within the group radius of that sink; the repeater drives those sinks, and a wire
# with sinks beyond them may take one only if it has at most the mend's count of sinks. Every net
# is then timed on the placement estimate, and each such wire is tried with each repeater cell
# at each fraction of the way from its driver to those sinks' centre; the try that gains the
# endpoint most is kept if it gains at least the mend gain and the total negative slack falls
# by no more than the mend's loss. The new and resized cells are legalized around
# every other cell, the changed nets lose their wires, and route/mend_placed.odb is written for
# flow/route_patch_route.sh (PATCH_STAGE=mend), which routes those nets from every other net's
# wires and writes route/mended.odb and its SPEF.
#
# Why: on run r36's patched database the worst path ran through a wire of one sink 108 um long on
# M5, 37 ps of extracted delay after 55 ps in the AO21x2 that drives its 22 fF, which the patch's
# repair had not split. On the estimate, whose delay of that wire (39.9 ps) is close to the
# extracted one, a BUFx12f a fifth of the way along gains 20.9 ps and a BUFx4f halfway 6.1 ps
# (trial t45). A split is judged against the estimate of the whole wire, never against its
# extracted delay: with the other nets extracted, a split of a wire of 23 sinks and that of the
# long wire were judged 18.9 and 19.5 ps worse at three times the unit resistance (trial t43).

source flow/load.tcl
read_db $run_dir/route/patched.odb
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
set_wires_and_cells
set block [ord::get_db_block]
scale_signal_wires $patch(wire_resistance_scale) $patch(wire_capacitance_scale)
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

# The wires of an endpoint's worst path: driver pin, sink pin and extracted delay
# The report gives each pin's delay; a sink's delay is its wire's.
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
    return $wires
}

# The loads and place of a repeater on a wire, or a reason why the wire takes none
proc repeater_plan {driver sink} {
    global mend
    set sink_iterm [db_iterm $sink]
    set net [$sink_iterm getNet]
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL" || [$net getBTermCount]} {
        return [list reason "a clock, rule or port net"]
    }
    lassign [centre [db_iterm $driver]] dx dy
    lassign [centre $sink_iterm] sx sy
    set radius [ord::microns_to_dbu $mend(group_radius)]
    set sinks [expr {[$net getITermCount] - 1}]
    set loads {}
    set cx 0
    set cy 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [centre $iterm] x y
        if {abs($x - $sx) + abs($y - $sy) > $radius} {
            # The sinks far from the path's stay on the driver, on a wire that is routed again
            if {$sinks > $mend(max_sinks)} {
                return [list reason "$sinks sinks, some beyond $mend(group_radius) um of the path's sink"]
            }
            continue
        }
        # The timing tool's name of the pin, without the database's escapes
        lappend loads [string map {\\[ [ \\] ]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set cx [expr {$cx + $x}]
        set cy [expr {$cy + $y}]
    }
    set count [llength $loads]
    set cx [expr {$cx / $count}]
    set cy [expr {$cy / $count}]
    set distance [ord::dbu_to_microns [expr {abs($dx - $cx) + abs($dy - $cy)}]]
    if {$distance < $mend(distance)} { return [list reason [format "%.1f um from its driver" $distance]] }
    return [list loads $loads sinks $sinks dx $dx dy $dy cx $cx cy $cy distance $distance]
}

# Repair slew and capacitance as the patch does
# The patch's route misses some that its estimate did not see (run r35: 6 pins on one net).
set sequential_cells [get_lib_cells {*/SDF* */DFF* */DHL* */DLL* */ICG*}]
set_dont_use $sequential_cells
allow_vt $place(repair_vt)
set_dont_use $sequential_cells
unset_case_analysis [get_ports scan_en]
puts [format "route_mend_start: %d pins over the slew limit, %d over the capacitance limit" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
repair_design -slew_margin $patch(slew_margin) -cap_margin $patch(cap_margin) -verbose
puts [format "route_mend_design: %d pins over the slew limit, %d over the capacitance limit" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
set_case_analysis 0 [get_ports scan_en]

# The wires that may take a repeater, from the extracted timing
# A path search frees the paths of the one before, so only names are kept.
set endpoints {}
foreach end [find_timing_paths -path_delay max -slack_max $mend(margin) -group_path_count 100000 \
                 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_full_name [$end pin]] [sta::time_sta_ui [$end slack]]
}
puts [format "route: mend starts at WNS %.1f ps, %d endpoints below %.1f ps" [worst_slack] [expr {[llength $endpoints] / 2}] \
          $mend(margin)]
set candidates {}
set seen [dict create]
foreach {endpoint slack} $endpoints {
    foreach wire [path_wires $endpoint] {
        lassign $wire driver sink delay
        if {$delay < $mend(wire_delay)} continue
        set plan [repeater_plan $driver $sink]
        if {[dict exists $plan reason]} {
            if {![dict exists $seen "$driver $sink"]} {
                puts [format "route: mend leaves %s -> %s (%.1f ps of wire): %s" $driver $sink $delay [dict get $plan reason]]
            }
            dict set seen "$driver $sink" 1
            continue
        }
        # A wire on the paths of several endpoints is tried for the worst of them
        set net [[[db_iterm $sink] getNet] getName]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        lappend candidates [list $endpoint $slack $driver $sink $delay $plan]
    }
}

# Choose each repeater on the placement estimate of every wire
# The estimate of a wire split in two is compared with that of the same wire whole, never with its
# extracted delay (trial t43): every net is estimated from here on, with the buffered repair's
# scaling. Each cell and place is tried, the best kept if the endpoint gains enough.
estimate_parasitics -placement
proc endpoint_slack {pin} {
    set ends [find_timing_paths -path_delay max -to [get_pins $pin] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} { error "no path to $pin" }
    return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc put_repeater {cell fraction sink plan name} {
    set x [ord::dbu_to_microns [expr {round([dict get $plan dx] + $fraction * ([dict get $plan cx] - [dict get $plan dx]))}]]
    set y [ord::dbu_to_microns [expr {round([dict get $plan dy] + $fraction * ([dict get $plan cy] - [dict get $plan dy]))}]]
    set pins {}
    foreach load [dict get $plan loads] {
        set pin [get_pins $load]
        if {[llength $pin] != 1} { error "no single pin $load" }
        lappend pins $pin
    }
    # The command adds a number to the names that it is given
    set inst [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_pins $sink]] \
                  -load_pins $pins -location [list $x $y] -buffer_name $name]
    set full [get_full_name $inst]
    if {![string match ${name}* $full]} { error "the repeater on $sink came back as '$full'" }
    return $full
}
puts [format "route: mend tries %d wires; WNS %.1f ps on the estimate" [llength $candidates] [worst_slack]]
set kept 0
set trial 0
foreach candidate $candidates {
    lassign $candidate endpoint slack driver sink delay plan
    if {$kept >= $mend(max_repeaters)} break
    set before [endpoint_slack $endpoint]
    set tns_before [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    set best {}
    set best_gain $mend(min_gain)
    foreach cell $mend(buffer_cells) {
        foreach fraction $mend(fractions) {
            set name [put_repeater $cell $fraction $sink $plan mend_trial_$trial]
            incr trial
            set gain [expr {[endpoint_slack $endpoint] - $before}]
            # A repeater that serves some sinks must not cost the others' endpoints
            if {[sta::time_sta_ui [sta::total_negative_slack_cmd max]] < $tns_before - $mend(tns_loss)} { set gain -1e9 }
            # An empty list would take every buffer of the block
            set repeater [get_cells $name]
            if {[llength $repeater] != 1} { error "no repeater $name to take off" }
            remove_buffers $repeater
            if {$gain >= $best_gain} {
                set best [list $cell $fraction]
                set best_gain $gain
            }
        }
    }
    if {![llength $best]} {
        puts [format "route: mend finds no repeater on %s -> %s (%.1f ps of wire, %.1f um) that gains %.1f ps for %s" \
                  $driver $sink $delay [dict get $plan distance] $mend(min_gain) $endpoint]
        continue
    }
    lassign $best cell fraction
    set name [put_repeater $cell $fraction $sink $plan mend_repeater_$kept]
    incr kept
    puts [format "route: mend puts %s %s at %.2f of the way on %s -> %s (%.1f ps of wire, %d of %d sinks %.1f um away): %s %.1f ps on the estimate, %.1f ps extracted before" \
              $name $cell $fraction $driver $sink $delay [llength [dict get $plan loads]] [dict get $plan sinks] \
              [dict get $plan distance] $endpoint [endpoint_slack $endpoint] $slack]
}
puts [format "route: mend put %d repeaters; WNS %.1f ps on the estimate" $kept [worst_slack]]

# Legalize the new and resized cells only
# Every cell that kept its outline and place is locked, so the placer moves only the others.
proc outline {master} { regsub {_ASAP7_75t_(L|R|SL)$} $master {} }
set locked {}
set changed_cells [dict create]
set new_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict set changed_cells $name 1
        incr new_cells
        continue
    }
    set old [dict get $cells_before $name]
    if {[outline [lindex $old 0]] ne [outline [[$inst getMaster] getName]] || \
            [lrange $old 1 end] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        dict set changed_cells $name 1
        continue
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "route: mend made $new_cells cells, changed [expr {[dict size $changed_cells] - $new_cells}] in outline; [llength $locked] locked"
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
puts "route: mend took the wires off $cleared nets; $new_nets nets new"

write_db $run_dir/route/mend_placed.odb
puts "route: wrote $run_dir/route/mend_placed.odb"
