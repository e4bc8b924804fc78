# Global-route capacitance by track fill

# Look up a layer's capacitance factor between the calibration's points
# Fills outside the table take the value at its edge.
proc fill_factor {layer own adjacent} {
    global rc_fill
    set position {}
    foreach axis [list $rc_fill($layer,own) $rc_fill($layer,adjacent)] value [list $own $adjacent] {
        set index [lsearch -sorted -real -bisect $axis $value]
        set index [expr {min(max($index, 0), [llength $axis] - 2)}]
        set low [lindex $axis $index]
        set high [lindex $axis $index+1]
        set share [expr {min(max(($value - $low) / ($high - $low), 0.0), 1.0)}]
        lappend position $index $share
    }
    lassign $position row row_share column column_share
    set table $rc_fill($layer,factor)
    set lower [expr {[lindex $table $row $column] * (1 - $column_share) + [lindex $table $row $column+1] * $column_share}]
    set upper [expr {[lindex $table $row+1 $column] * (1 - $column_share) + [lindex $table $row+1 $column+1] * $column_share}]
    return [expr {$lower * (1 - $row_share) + $upper * $row_share}]
}

# Scale factor of every routed net
proc neighbour_factors {fill_table} {
    global rc_fill
    if {![file exists $fill_table]} { error "no fill table at $fill_table" }
    array unset rc_fill
    source $fill_table
    set start [clock seconds]
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} { error "the database has no gcell grid" }
    set grid_x [$grid getGridX]
    set grid_y [$grid getGridY]
    set rows [llength $grid_y]
    set cells [expr {[llength $grid_x] * $rows}]
    set die [$block getDieArea]

    # Tabulate each layer's factor in steps of 1% fill
    set steps 100
    foreach name $rc_fill(layers) {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} { error "fill table names $name, which the technology lacks" }
        set level [$layer getRoutingLevel]
        set layers($level) $layer
        set unit($level) $rc_fill($name,unit)
        set lookup($level) {}
        for {set own 0} {$own <= $steps} {incr own} {
            for {set adjacent 0} {$adjacent <= $steps} {incr adjacent} {
                lappend lookup($level) [fill_factor $name [expr {double($own) / $steps}] [expr {double($adjacent) / $steps}]]
            }
        }
    }

    # Lay each net's guides on the gcells
    # A guide over several gcells holds a wire from the centre of its first gcell to the centre of
    # its last, so its end gcells get half a track and the others a whole one. A guide of one gcell
    # holds only a via or a pin and is left out.
    set routes {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pieces {}
        foreach guide [$net getGuides] {
            set level [[$guide getLayer] getRoutingLevel]
            if {![info exists layers($level)]} continue
            set box [$guide getBox]
            set x0 [lsearch -sorted -integer -bisect $grid_x [$box xMin]]
            set x1 [lsearch -sorted -integer -bisect $grid_x [expr {[$box xMax] - 1}]]
            set y0 [lsearch -sorted -integer -bisect $grid_y [$box yMin]]
            set y1 [lsearch -sorted -integer -bisect $grid_y [expr {[$box yMax] - 1}]]
            if {$x1 > $x0} {
                set first [expr {$level * $cells + $x0 * $rows + $y0}]
                set last [expr {$level * $cells + $x1 * $rows + $y0}]
                set step $rows
            } elseif {$y1 > $y0} {
                set first [expr {$level * $cells + $x0 * $rows + $y0}]
                set last [expr {$level * $cells + $x0 * $rows + $y1}]
                set step 1
            } else {
                continue
            }
            for {set key $first} {$key <= $last} {incr key $step} {
                set track [expr {$key == $first || $key == $last ? 0.5 : 1.0}]
                if {[info exists wire($key)]} {
                    set wire($key) [expr {$wire($key) + $track}]
                } else {
                    set wire($key) $track
                }
                lappend pieces $key $track
            }
        }
        if {[llength $pieces]} { lappend routes [$net getName] $pieces }
    }

    # Add the supply wires
    # A rail or strap takes its width in tracks, at least one, and couples to a wire beside it
    # as a signal neighbour would.
    set supply 0
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape isVia]} continue
                set layer [$shape getTechLayer]
                set level [$layer getRoutingLevel]
                if {![info exists layers($level)]} continue
                set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
                set pitch [$layer getPitch]
                set left [$shape xMin]
                set right [$shape xMax]
                set bottom [$shape yMin]
                set top [$shape yMax]
                set across [expr {$horizontal ? $top - $bottom : $right - $left}]
                set tracks [expr {max(1.0, double($across) / $pitch)}]
                set x0 [expr {max([lsearch -sorted -integer -bisect $grid_x $left], 0)}]
                set x1 [lsearch -sorted -integer -bisect $grid_x [expr {$right - 1}]]
                set y0 [expr {max([lsearch -sorted -integer -bisect $grid_y $bottom], 0)}]
                set y1 [lsearch -sorted -integer -bisect $grid_y [expr {$top - 1}]]
                for {set x $x0} {$x <= $x1} {incr x} {
                    set cell_left [lindex $grid_x $x]
                    set cell_right [expr {$x + 1 < [llength $grid_x] ? [lindex $grid_x $x+1] : [$die xMax]}]
                    set x_share [expr {double(min($right, $cell_right) - max($left, $cell_left)) / ($cell_right - $cell_left)}]
                    for {set y $y0} {$y <= $y1} {incr y} {
                        set cell_bottom [lindex $grid_y $y]
                        set cell_top [expr {$y + 1 < $rows ? [lindex $grid_y $y+1] : [$die yMax]}]
                        set y_share [expr {double(min($top, $cell_top) - max($bottom, $cell_bottom)) / ($cell_top - $cell_bottom)}]
                        if {$horizontal} {
                            set part [expr {$x_share * $tracks * (min($top, $cell_top) - max($bottom, $cell_bottom)) / $across}]
                        } else {
                            set part [expr {$y_share * $tracks * (min($right, $cell_right) - max($left, $cell_left)) / $across}]
                        }
                        set key [expr {$level * $cells + $x * $rows + $y}]
                        if {[info exists wire($key)]} {
                            set wire($key) [expr {$wire($key) + $part}]
                        } else {
                            set wire($key) $part
                        }
                        set supply [expr {$supply + $part}]
                    }
                }
            }
        }
    }

    # Weigh each net's route by the fill along it
    # The own fill counts the other wires in a gcell against the other tracks, and the adjacent
    # fill is the mean of the layers above and below, with M1 and M8 taken as empty as in the
    # calibration.
    set factors [dict create]
    foreach {name pieces} $routes {
        set weighted 0.0
        set plain 0.0
        foreach {key track} $pieces {
            set level [expr {$key / $cells}]
            set cell [expr {$key % $cells}]
            if {![info exists capacity($key)]} {
                set capacity($key) [$grid getCapacity $layers($level) [expr {$cell / $rows}] [expr {$cell % $rows}]]
            }
            set free [expr {$capacity($key) - $track}]
            set own [expr {$free > 0 ? min(max(($wire($key) - $track) / $free, 0.0), 1.0) : 1.0}]
            set adjacent 0.0
            foreach side [list [expr {$level - 1}] [expr {$level + 1}]] {
                if {![info exists layers($side)]} continue
                set other [expr {$side * $cells + $cell}]
                if {![info exists wire($other)]} continue
                if {![info exists capacity($other)]} {
                    set capacity($other) [$grid getCapacity $layers($side) [expr {$cell / $rows}] [expr {$cell % $rows}]]
                }
                if {$capacity($other) > 0} {
                    set adjacent [expr {$adjacent + min($wire($other) / $capacity($other), 1.0)}]
                }
            }
            set index [expr {round($own * $steps) * ($steps + 1) + round($adjacent / 2 * $steps)}]
            set weighted [expr {$weighted + $track * $unit($level) * [lindex $lookup($level) $index]}]
            set plain [expr {$plain + $track * $unit($level)}]
        }
        dict set factors [string map {\\ {}} $name] [expr {$weighted / $plain}]
    }
    puts [format "rc-neighbours: %d routed nets and %.0f tracks of supply wires laid on %d gcells in %d s" \
              [dict size $factors] $supply [array size wire] [expr {[clock seconds] - $start}]]
    return $factors
}

# Scale the capacitors of a SPEF file net by net
# Nets that the guides do not reach keep their values. A second file for reading back is written
# when nets are to be renamed, with those nets and their nodes under the new names.
proc scale_spef {source target factors {renames {}} {copy ""}} {
    set input [open $source]
    fconfigure $input -buffersize 1048576
    set output [open $target w]
    fconfigure $output -buffersize 1048576
    if {$copy ne ""} {
        set second [open $copy w]
        fconfigure $second -buffersize 1048576
    }
    set names [dict create]
    set factor 1.0
    set capacitors 0
    set mapping 0
    set renamed ""
    set scaled 0
    while {[gets $input line] >= 0} {
        if {$capacitors && [string index $line 0] ne "*" && $line ne ""} {
            set split [string last " " $line]
            set line "[string range $line 0 $split][format %.6g [expr {[string range $line $split+1 end] * $factor}]]"
        } elseif {[string equal -length 7 $line "*D_NET "]} {
            set capacitors 0
            set fields [split $line " "]
            if {[llength $fields] != 3} { error "$source: unread line: $line" }
            lassign $fields keyword name total
            if {[dict exists $names $name]} { set name [dict get $names $name] }
            set key [string map {\\ {}} $name]
            if {[dict exists $factors $key]} {
                set factor [dict get $factors $key]
                incr scaled
            } else {
                set factor 1.0
            }
            set renamed [expr {[dict exists $renames $key] ? [lindex $fields 1] : ""}]
            if {$renamed ne ""} { set new [dict get $renames $key] }
            set line [format "*D_NET %s %.6g" [lindex $fields 1] [expr {$total * $factor}]]
        } elseif {[string index $line 0] eq "*"} {
            set capacitors [expr {$line eq "*CAP"}]
            if {$line eq "*NAME_MAP"} {
                set mapping 1
            } elseif {$mapping && [regexp {^(\*\d+) (\S+)$} $line -> index name]} {
                dict set names $index $name
            } else {
                set mapping 0
            }
            if {$line eq "*END"} { set renamed "" }
        }
        puts $output $line
        if {$copy eq ""} continue
        if {$renamed ne ""} {
            set fields [split $line " "]
            if {[string equal -length 7 $line "*D_NET "]} {
                lset fields 1 $new
            } else {
                set prefix [string length $renamed]
                set fields [lmap field $fields {
                    if {[string equal -length [expr {$prefix + 1}] $field $renamed:]
                        && [string is digit -strict [string range $field $prefix+1 end]]} {
                        string cat $new [string range $field $prefix end]
                    } else {
                        set field
                    }
                }]
            }
            set line [join $fields " "]
        }
        puts $second $line
    }
    close $input
    close $output
    if {$copy ne ""} { close $second }
    return $scaled
}

# Estimate global-route parasitics with the fill along each route
# The unit RC estimate is written, scaled net by net and read back, so that timing and the
# written SPEF hold the same capacitance. With several corners the tool writes one file for each,
# named after the corner.
proc estimate_neighbour_parasitics {fill_table spef} {
    set start [clock seconds]
    set block [ord::get_db_block]
    set root [file rootname $spef]
    estimate_parasitics -global_routing -spef_file ${root}_unit.spef
    set factors [neighbour_factors $fill_table]
    set values [dict values $factors]

    # Name apart the nets named like an instance
    # The SPEF reader takes a node such as scan_en_column_0:2 for a pin of the instance of that
    # name and drops it, so these nets are read back under names of their own and renamed after.
    set renames [dict create]
    set apart {}
    foreach net [$block getNets] {
        set name [$net getName]
        if {[$block findInst $name] eq "NULL"} continue
        set new neighbour_read_[dict size $renames]
        while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _net }
        dict set renames [string map {\\ {}} $name] $new
        lappend apart $net $name $new
    }
    set copy [expr {[dict size $renames] ? "${root}_read.spef" : ""}]

    # Scale and read each corner
    set corners [get_scenes]
    foreach corner $corners {
        if {[llength $corners] == 1} {
            set source ${root}_unit.spef
            set target $spef
        } else {
            set source ${root}_unit_$corner.spef
            set target ${root}_$corner.spef
        }
        if {![file exists $source]} { error "the estimate wrote no $source" }
        set scaled [scale_spef $source $target $factors $renames $copy]
        file delete $source
        foreach {net name new} $apart { $net rename $new }
        if {[llength $corners] == 1} {
            read_spef [expr {$copy eq "" ? $target : $copy}]
        } else {
            read_spef -corner $corner [expr {$copy eq "" ? $target : $copy}]
        }
        foreach {net name new} $apart { $net rename $name }
        if {$copy ne ""} { file delete $copy }
    }
    puts [format "rc-neighbours: %d nets scaled by %.2f to %.2f, mean %.3f, %d read under other names, in %d s" \
              $scaled [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
              [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [dict size $renames] \
              [expr {[clock seconds] - $start}]]
}
