# Fetlar-QFP scan chains

source flow/load.tcl
read_db $run_dir/cts/tree.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Order of clock arrivals
# A chain is stitched once the clock tree is built and runs from leaf to leaf of the tree in
# bands of this width of the leaves' arrival, in ps at the fast corner, latest first.
set scan(arrival_band) 20.0

# Find the clock root of a pin
# The walk goes up through buffers, inverters and clock gates to the clock port.
proc clock_root {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    return ""
}

# Sort the scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { error "[$inst getName] has no clock port at the root of its clock" }
    dict lappend domains $root $inst
}
set total 0
dict for {root flops} $domains {
    incr total [llength $flops]
    set needed [expr {int(ceil([llength $flops] / (0.9 * $scan(max_length))))}]
    puts [format "scan: domain %-9s %6d flops, %3d chains of at most %d with 10%% room" \
              $root [llength $flops] $needed $scan(max_length)]
}

# Time the clock tree
# Each flip-flop's earliest clock arrival, with placement parasitics, at the fast corner where
# hold binds.
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_wires_and_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd min
set arrival [dict create]
dict for {root flops} $domains {
    foreach inst $flops {
        set pin [sta::find_pin "[$inst getName]/CLK"]
        if {$pin eq ""} { error "no timing pin for [$inst getName]/CLK" }
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise min]
        if {$path eq "NULL"} { error "[$inst getName] has no clock arrival" }
        dict set arrival $inst [sta::time_sta_ui [$path arrival]]
    }
}
set all_arrivals [dict values $arrival]
puts [format "scan: clock arrivals %.1f to %.1f ps at the fast corner" \
          [tcl::mathfunc::min {*}$all_arrivals] [tcl::mathfunc::max {*}$all_arrivals]]

# Find the scan ports
set scan_ins {}
set scan_outs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { lappend scan_ins [list $bit $bterm] }
    if {[regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} { lappend scan_outs [list $bit $bterm] }
}
set chains [llength $scan_outs]
if {$chains == 0 || $chains != [llength $scan_ins]} {
    error "found [llength $scan_ins] scan_in and $chains scan_out ports"
}
set scan_ins [lmap pair [lsort -integer -index 0 $scan_ins] {lindex $pair 1}]
set scan_outs [lmap pair [lsort -integer -index 0 $scan_outs] {lindex $pair 1}]
puts "scan: $total flops into $chains chains, [expr {int(ceil(double($total) / $chains))}] flops a chain on average"

# Share the chains between domains
# Each domain gets chains in proportion to its flops, and at least one.
set shares [dict create]
set left $chains
dict for {root flops} $domains {
    dict set shares $root 1
    incr left -1
}
while {$left > 0} {
    set worst ""
    dict for {root flops} $domains {
        set load [expr {double([llength $flops]) / [dict get $shares $root]}]
        if {$worst eq "" || $load > $worst_load} { set worst $root; set worst_load $load }
    }
    dict incr shares $worst
    incr left -1
}

# Find where the chains start and end
set pin_x 0.0
set pin_y 0.0
foreach bterm [concat $scan_ins $scan_outs] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
}
set pin_x [expr {$pin_x / (2 * $chains)}]
set pin_y [expr {$pin_y / (2 * $chains)}]

# Order flops out and back
# Each chain owns a wedge of the die seen from the scan pins. It runs outwards through the
# wedge's lower half and back through its upper half, in radial bands that alternate direction,
# so both of its ends lie near the pins.
proc wedge_order {flops outwards} {
    global pin_x pin_y scan
    set band [ord::microns_to_dbu $scan(band)]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set radius [expr {hypot($x - $pin_x, $y - $pin_y)}]
        set angle [expr {atan2($y - $pin_y, $x - $pin_x)}]
        set ring [expr {int($radius / $band)}]
        set along [expr {$ring % 2 ? -$angle : $angle}]
        lappend keyed [list [expr {$outwards ? $ring : -$ring}] $along $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc angle_of {inst} {
    global pin_x pin_y
    lassign [$inst getLocation] x y
    return [expr {atan2($y - $pin_y, $x - $pin_x)}]
}

# Order a wedge by clock arrival
# Flip-flops on one clock tree leaf share their whole clock path but the leaf's own wire, so a
# link between them loses nothing to on-chip variation, while a link between leaves that part
# near the root loses 5% of each side's insertion (about 40 ps at the fast corner). So the chain
# takes each leaf's flops together, by location, and goes from leaf to leaf in bands of the
# leaves' mean arrival, latest first, so that a link between leaves is clocked no later at its
# far end, give or take a band. Within a band the leaves follow the location, outwards and back
# by turns, and the last band goes both ways, so that the chain ends near the pins.
proc arrival_order {wedge} {
    global arrival scan
    set leaves [dict create]
    foreach inst $wedge {
        dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set means [dict create]
    dict for {leaf flops} $leaves {
        set sum 0.0
        foreach inst $flops { set sum [expr {$sum + [dict get $arrival $inst]}] }
        dict set means $leaf [expr {$sum / [llength $flops]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set bands [dict create]
    dict for {leaf flops} $leaves {
        set band [expr {int(($latest - [dict get $means $leaf]) / $scan(arrival_band))}]
        # A leaf is represented by the flop nearest its flops' centre
        set sx 0.0
        set sy 0.0
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
        }
        set cx [expr {$sx / [llength $flops]}]
        set cy [expr {$sy / [llength $flops]}]
        set best ""
        foreach inst $flops {
            lassign [$inst getLocation] x y
            set d [expr {abs($x - $cx) + abs($y - $cy)}]
            if {$best eq "" || $d < $best_d} { set best $inst; set best_d $d }
        }
        dict lappend bands $band $best
        dict set leaf_of $best $leaf
    }
    set keys [lsort -integer [dict keys $bands]]
    set chain {}
    set outwards 1
    foreach key $keys {
        set representatives [dict get $bands $key]
        if {$key == [lindex $keys end] && $outwards} {
            set by_angle [lmap entry [lsort -real -index 0 [lmap inst $representatives {list [angle_of $inst] $inst}]] {lindex $entry 1}]
            set half [expr {[llength $by_angle] / 2}]
            set order [concat [wedge_order [lrange $by_angle 0 [expr {$half - 1}]] 1] \
                              [wedge_order [lrange $by_angle $half end] 0]]
            set directions [concat [lrepeat $half 1] [lrepeat [expr {[llength $by_angle] - $half}] 0]]
        } else {
            set order [wedge_order $representatives $outwards]
            set directions [lrepeat [llength $order] $outwards]
        }
        foreach inst $order direction $directions {
            set chain [concat $chain [wedge_order [dict get $leaves [dict get $leaf_of $inst]] $direction]]
        }
        set outwards [expr {!$outwards}]
    }
    return $chain
}

set chain_list {}
dict for {root flops} $domains {
    set keyed [lmap inst $flops {list [angle_of $inst] $inst}]
    set sorted [lmap entry [lsort -real -index 0 $keyed] {lindex $entry 1}]
    set count [dict get $shares $root]
    for {set index 0} {$index < $count} {incr index} {
        set first [expr {$index * [llength $sorted] / $count}]
        set last [expr {($index + 1) * [llength $sorted] / $count - 1}]
        set wedge [lrange $sorted $first $last]
        set half [expr {[llength $wedge] / 2}]
        lappend chain_list [list [angle_of [lindex $wedge $half]] $root [arrival_order $wedge]]
    }
}

# Keep synchronizer first stages off the chain ends
# A first stage that drives a scan output would feed more than the next stage of its synchronizer.
set chain_list [lmap entry $chain_list {
    lassign $entry angle root chain
    set end [expr {[llength $chain] - 1}]
    if {[string match *sync*stage_1* [[lindex $chain end] getName]] && $end > 0} {
        set chain [lreplace $chain [expr {$end - 1}] $end [lindex $chain $end] [lindex $chain [expr {$end - 1}]]]
    }
    list $angle $root $chain
}]

# Give the chains their ports
# Ports run south to north on the west edge, and wedges are taken in the same order. The ring_clk
# chain always takes port 0, the southernmost, beside the ring node, because the constraints time
# that chain's ports against ring_clk.
set chain_list [lsort -real -index 0 $chain_list]
set chain_list [concat [lsearch -all -inline -exact -index 1 $chain_list ring_clk] \
                       [lsearch -all -inline -not -exact -index 1 $chain_list ring_clk]]
if {[lindex $chain_list 0 1] ne "ring_clk" || [llength [lsearch -all -exact -index 1 $chain_list ring_clk]] != 1} {
    error "the ring_clk flops must form exactly one chain, on port 0"
}
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc place_near {inst bterm} {
    global block
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
    set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set lengths {}
set old_nets {}
for {set index 0} {$index < $chains} {incr index} {
    lassign [lindex $chain_list $index] angle root chain
    set scan_in [lindex $scan_ins $index]
    set scan_out [lindex $scan_outs $index]

    # Buffer the scan input
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
        set port_net [odb::dbNet_create $block [$scan_in getName]]
        $scan_in connect $port_net
    }
    set input_buffer [odb::dbInst_create $block $buffer_master scan_input_$index]
    set serial [odb::dbNet_create $block scan_serial_${index}_0]
    [$input_buffer findITerm A] connect $port_net
    [$input_buffer findITerm Y] connect $serial
    place_near $input_buffer $scan_in

    # Thread the flops
    # A flip-flop whose output has no load yet gets a net for the link.
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $serial
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_link_[$inst getId]]
        }
        set serial [$output getNet]
    }

    # Drive the scan output from the chain
    # Synthesis joins every tied scan output to one net, which a netlist then writes as the
    # name of one of the ports, so each port gets a fresh net and buffer of its own.
    set old_net [$scan_out getNet]
    if {$old_net ne "NULL"} {
        $scan_out disconnect
        lappend old_nets $old_net
    }
    set port_net [odb::dbNet_create $block scan_output_net_$index]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master scan_output_$index]
    [$buffer findITerm Y] connect $port_net
    [$buffer findITerm A] connect $serial
    place_near $buffer $scan_out

    lappend lengths [llength $chain]
    puts [format "scan: chain %2d  %-9s %4d flops" $index $root [llength $chain]]
}
puts "scan: $chains chains, [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops"

# Remove the tie cells and buffers that drove the scan outputs
# Each net left without a port or load loses its driver, and the walk goes on up its input.
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} continue
    set driver [driver_of $net]
    if {$driver ne "" && [regexp {^(TIE|BUF)} [[[$driver getInst] getMaster] getName]]} {
        set inst [$driver getInst]
        set input [$inst findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} { lappend pending [$input getNet] }
        odb::dbInst_destroy $inst
        incr removed
    }
    if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
}
puts "scan: $removed tie cells and buffers of the old scan outputs removed"
if {[tcl::mathfunc::max {*}$lengths] > $scan(max_length)} {
    puts "scan: chains exceed $scan(max_length) flops; the RTL needs more scan ports"
}

# Legalize the port buffers
global_connect
detailed_placement
check_placement

# Repair the long serial nets
read_constraints $design(shift_sdc)
set_wires_and_cells
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

write_db $run_dir/scan/stitched.odb
puts "scan: wrote $run_dir/scan/stitched.odb"
