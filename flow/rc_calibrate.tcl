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
$block setDieArea [odb::new_Rect 0 0 [expr {$size + 10 * $microns}] [expr {$size + 10 * $microns}]]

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
