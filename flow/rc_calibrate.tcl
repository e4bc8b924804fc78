# Unit RC calibration

set kit $::env(CALIBRATION_KIT)
set out $::env(CALIBRATION_DIR)
read_lef $kit/lef/asap7_tech_1x_201209.lef
set tech [ord::get_db_tech]

# Build an empty block
set chip [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip calibration]
set microns [$block getDbUnitsPerMicron]
set size [expr {40 * $microns}]
set margin [expr {3 * $microns}]

# Size the fill blocks
# They stand in a square above the reference block, 24 um each with 4 um between them.
set fills {0.03 0.15 0.3 0.45 0.6 0.75 0.9}
set fill_size [expr {24 * $microns}]
set fill_pitch [expr {$fill_size + 4 * $microns}]
set fill_base [expr {$size + 10 * $microns}]
set width [expr {max($size + 10 * $microns, [llength $fills] * $fill_pitch)}]
$block setDieArea [odb::new_Rect 0 0 $width [expr {$fill_base + [llength $fills] * $fill_pitch}]]

# Fill the signal layers with random wires
# Wires of 1 to 9 um cover 44% of every track of M2 to M7, so that each one has neighbours
# beside, above and below it as in a routed block. The 44% is the only value set by hand, and
# it was chosen on the extraction of a routed run of this block.
set signal_layers {M2 M3 M4 M5 M6 M7}
set occupancy 0.44
set mean_length [expr {5 * $microns}]
set mean_gap [expr {$mean_length * (1 - $occupancy) / $occupancy}]
expr {srand(7)}
set encoder [odb::dbWireEncoder]
set wires {}
set count 0
proc add_wire {name layer horizontal track start end} {
    global block encoder
    set net [odb::dbNet_create $block $name]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    if {$horizontal} {
        $encoder addPoint $start $track
        $encoder addPoint $end $track
    } else {
        $encoder addPoint $track $start
        $encoder addPoint $track $end
    }
    $encoder end
    return $net
}
foreach name $signal_layers {
    set layer [$tech findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
    for {set track [expr {$pitch / 2}]} {$track < $size} {incr track $pitch} {
        set position 0
        while {$position < $size} {
            set start [expr {$position + int(rand() * 2 * $mean_gap)}]
            set end [expr {min($start + $microns + int(rand() * 8 * $microns), $size)}]
            set position $end
            if {$end - $start < $microns} continue
            set net [add_wire w[incr count] $layer $horizontal $track $start $end]
            set inside [expr {$start >= $margin && $end <= $size - $margin && $track >= $margin && $track <= $size - $margin}]
            if {$inside} { lappend wires $net $name [expr {double($end - $start) / $microns}] }
        }
    }
}

# Probe the other layers alone
# M1, M8 and M9 carry no signal wires, so one wire each beside the random block gives
# their values.
foreach name {M1 M8 M9} {
    set layer [$tech findLayer $name]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set track [expr {$size + (2 + 2 * [lsearch {M1 M8 M9} $name]) * $microns}]
    set net [add_wire probe_$name $layer $horizontal $track $margin [expr {$size - $margin}]]
    lappend wires $net $name [expr {double($size - 2 * $margin) / $microns}]
}
puts "rc-calibrate: [llength [$block getNets]] wires, [expr {[llength $wires] / 3}] measured"

# Draw blocks at other track fills
# Each block fills M2, M4 and M6 to one share and M3, M5 and M7 to another, so that every layer
# is measured at every pair of its own fill and its neighbours' fill. Gaps start at a random
# offset on each track. The fill reached inside the measured area is recorded, because at low
# shares a block holds too few wires to reach the nominal value.
set fill_wires {}
set column 0
foreach even $fills {
    set row 0
    foreach odd $fills {
        set x0 [expr {$column * $fill_pitch}]
        set y0 [expr {$fill_base + $row * $fill_pitch}]
        foreach name $signal_layers {
            set share [expr {[string index $name 1] % 2 ? $odd : $even}]
            set layer [$tech findLayer $name]
            set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
            set pitch [expr {$horizontal ? [$layer getPitchY] : [$layer getPitchX]}]
            set gap [expr {$mean_length * (1 - $share) / $share}]
            set covered 0
            set tracks 0
            for {set track [expr {$pitch / 2}]} {$track < $fill_size} {incr track $pitch} {
                set inner [expr {$track >= $margin && $track <= $fill_size - $margin}]
                incr tracks $inner
                set position [expr {-int(rand() * 2 * $gap)}]
                while {$position < $fill_size} {
                    set start [expr {$position + int(rand() * 2 * $gap)}]
                    set end [expr {$start + $microns + int(rand() * 8 * $microns)}]
                    set position $end
                    set start [expr {max($start, 0)}]
                    set end [expr {min($end, $fill_size)}]
                    if {$end - $start < $microns} continue
                    if {$inner} {
                        incr covered [expr {max(0, min($end, $fill_size - $margin) - max($start, $margin))}]
                    }
                    if {$horizontal} {
                        set net [add_wire w[incr count] $layer 1 [expr {$y0 + $track}] [expr {$x0 + $start}] [expr {$x0 + $end}]]
                    } else {
                        set net [add_wire w[incr count] $layer 0 [expr {$x0 + $track}] [expr {$y0 + $start}] [expr {$y0 + $end}]]
                    }
                    if {$inner && $start >= $margin && $end <= $fill_size - $margin} {
                        lappend fill_wires $net "$column $row $name" [expr {double($end - $start) / $microns}]
                    }
                }
            }
            set reached($column,$row,$name) [expr {double($covered) / ($tracks * ($fill_size - 2 * $margin))}]
        }
        incr row
    }
    incr column
}
puts "rc-calibrate: [llength [$block getNets]] wires in all, [expr {[llength $fill_wires] / 3}] measured in the fill blocks"

# Extract with the kit's rules
suppress_message RCX 114
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules

# Average over the measured wires
foreach {net name length} $wires {
    if {![info exists total($name)]} {
        set total($name) 0.0
        set capacitance($name) 0.0
        set resistance($name) 0.0
    }
    set total($name) [expr {$total($name) + $length}]
    set capacitance($name) [expr {$capacitance($name) + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    set resistance($name) [expr {$resistance($name) + [$net getTotalResistance]}]
}

# Write the layer commands, in kohm/um and fF/um
set commands {}
foreach name {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
    if {![info exists total($name)] || $total($name) <= 0 || $capacitance($name) <= 0 || $resistance($name) <= 0} {
        error "rc-calibrate: no extracted value for $name"
    }
    set unit_c [expr {$capacitance($name) / $total($name)}]
    set unit_r [expr {$resistance($name) / $total($name) / 1000.0}]
    lappend commands [format "set_layer_rc -layer %s -resistance %.5E -capacitance %.5E" $name $unit_r $unit_c]
    puts [format "rc-calibrate: %-3s %.4f fF/um %6.2f ohm/um over %.0f um" $name $unit_c [expr {$unit_r * 1000}] $total($name)]
}
set channel [open $out/rc_layers.tcl w]
puts $channel [join $commands \n]
close $channel
puts "rc-calibrate: wrote $out/rc_layers.tcl"

# Average each fill block's layers
foreach {net key length} $fill_wires {
    if {![info exists fill_length($key)]} {
        set fill_length($key) 0.0
        set fill_capacitance($key) 0.0
    }
    set fill_length($key) [expr {$fill_length($key) + $length}]
    set fill_capacitance($key) [expr {$fill_capacitance($key) + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
}

# Tabulate capacitance against fill
# A layer's own fill indexes the rows and the mean fill of the layers above and below it the
# columns. M1 and M8 carry no wires here, so they count as empty for M2 and M7. Each axis value
# is the fill reached, averaged over the blocks that share the nominal share, and each entry is
# relative to the layer's unit capacitance.
set steps [llength $fills]
set lines [list "set rc_fill(layers) [list $signal_layers]"]
foreach name $signal_layers {
    set level [string index $name 1]
    set odd [expr {$level % 2}]
    set own_axis {}
    set adjacent_axis {}
    set table {}
    for {set own 0} {$own < $steps} {incr own} {
        set row {}
        set own_sum 0.0
        for {set adjacent 0} {$adjacent < $steps} {incr adjacent} {
            lassign [expr {$odd ? "$adjacent $own" : "$own $adjacent"}] column block_row
            set key "$column $block_row $name"
            if {![info exists fill_length($key)] || $fill_length($key) <= 0} {
                error "rc-calibrate: no wire measured on $name at fills [lindex $fills $own] and [lindex $fills $adjacent]"
            }
            set own_sum [expr {$own_sum + $reached($column,$block_row,$name)}]
            lappend row [format %.4f [expr {$fill_capacitance($key) / $fill_length($key) / ($capacitance($name) / $total($name))}]]
        }
        lappend own_axis [format %.4f [expr {$own_sum / $steps}]]
        lappend table $row
    }
    for {set adjacent 0} {$adjacent < $steps} {incr adjacent} {
        set adjacent_sum 0.0
        for {set own 0} {$own < $steps} {incr own} {
            lassign [expr {$odd ? "$adjacent $own" : "$own $adjacent"}] column block_row
            set sides 0.0
            foreach other [list M[expr {$level - 1}] M[expr {$level + 1}]] {
                if {[info exists reached($column,$block_row,$other)]} {
                    set sides [expr {$sides + $reached($column,$block_row,$other)}]
                }
            }
            set adjacent_sum [expr {$adjacent_sum + $sides / 2}]
        }
        lappend adjacent_axis [format %.4f [expr {$adjacent_sum / $steps}]]
    }
    lappend lines [format "set rc_fill(%s,unit) %.5f" $name [expr {$capacitance($name) / $total($name)}]]
    lappend lines "set rc_fill($name,own) [list $own_axis]"
    lappend lines "set rc_fill($name,adjacent) [list $adjacent_axis]"
    lappend lines "set rc_fill($name,factor) [list $table]"
    puts [format "rc-calibrate: %-3s %.2f to %.2f of the unit value from %.0f%% to %.0f%% of the tracks filled" $name \
              [lindex $table 0 0] [lindex $table end end] [expr {100 * [lindex $own_axis 0]}] [expr {100 * [lindex $own_axis end]}]]
}
set channel [open $out/rc_fill.tcl w]
puts $channel [join $lines \n]
close $channel
puts "rc-calibrate: wrote $out/rc_fill.tcl"
