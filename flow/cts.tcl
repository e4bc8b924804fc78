# Fetlar-QFP clock tree

source flow/load.tcl
read_db $run_dir/place/detail.odb
read_constraints $design(func_sdc)
set_wires_and_cells
set block [ord::get_db_block]
set db [ord::get_db]

# Find a net's driver
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Split sinks into compact clusters
# Each item is {iterm x y}. A set is cut along its wider side into as many clusters as its count
# needs, until each holds at most the given count and spans at most the given distance each way.
proc split_sinks {items size span} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $items]
    if {$count <= $size && $width <= $span && $height <= $span} {
        return [list $items]
    }
    set parts [expr {max(2, int(ceil(double($count) / $size)))}]
    set cut [expr {max(1, int(round(double($count) * ($parts / 2) / $parts)))}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
    return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
                [split_sinks [lrange $sorted $cut end] $size $span]]
}

proc cluster_centre {items} {
    set sx 0
    set sy 0
    foreach item $items {
        incr sx [lindex $item 1]
        incr sy [lindex $item 2]
    }
    return [list [expr {$sx / [llength $items]}] [expr {$sy / [llength $items]}]]
}

proc sink_items {iterms} {
    lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $iterm $x $y
    }
}

# Place a new cell
proc place_cell {master name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Drive each cluster of a net's loads through a buffer of its own
# The buffers and their output nets are named after the prefix and a count, and are returned.
proc buffer_clusters {net iterms master prefix size span} {
    global buffer_count
    set buffers {}
    foreach cluster [split_sinks [sink_items $iterms] $size $span] {
        lassign [cluster_centre $cluster] x y
        set name "${prefix}_[incr buffer_count($prefix)]"
        set buffer [place_cell $master $name $x $y]
        set output [odb::dbNet_create [ord::get_db_block] $name]
        $output setSigType [$net getSigType]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach item $cluster {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $output
        }
        lappend buffers $buffer
    }
    return $buffers
}

set leaf_size $cts(leaf_size)
set leaf_span [ord::microns_to_dbu $cts(leaf_span)]
set leaf_drivers {}

# Take the SRAM clock pins off the tree
# The tree builder would give the macros an early tree of their own, so each gets a leaf buffer
# of its own below.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "[$inst getName] has no clock" }
    lappend macro_clocks $iterm $net
    $iterm disconnect
}
puts "cts: [expr {[llength $macro_clocks] / 2}] SRAM clock pins held back"

# Clone the clock gates
# Each gate gets one copy for each compact cluster of its registers, placed at the cluster's
# centre, so that a gate is clocked at the tree's leaf level and its registers one gate delay
# later, as ungated registers are one leaf buffer later. Copies share the gate's enable and test
# enable and keep its name with a suffix.
set gates {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set loads 0
    if {$gated ne "NULL"} {
        foreach iterm [$gated getITerms] {
            if {[$iterm isInputSignal]} { incr loads }
        }
    }
    if {$loads == 0} {
        puts "cts: [$inst getName] clocks nothing and is left as it is"
        continue
    }
    lappend gates $inst
}
set clones 0
foreach gate $gates {
    set name [$gate getName]
    set gated [[$gate findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    set clusters [split_sinks [sink_items $sinks] $leaf_size $leaf_span]
    set index 0
    foreach cluster $clusters {
        lassign [cluster_centre $cluster] x y
        if {$index == 0} {
            set copy $gate
            $gate setLocation $x $y
            $gate setPlacementStatus PLACED
        } else {
            set copy [place_cell $cts(gate_cell) "${name}_clone_$index" $x $y]
            set net [odb::dbNet_create $block "[$gated getName]_clone_$index"]
            $net setSigType CLOCK
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            [$copy findITerm GCLK] connect $net
            foreach item $cluster {
                set iterm [lindex $item 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr clones
        }
        $copy swapMaster [$db findMaster $cts(gate_cell)]
        lappend leaf_drivers $copy
        incr index
    }
}
puts "cts: [llength $gates] clock gates, $clones copies, [llength $leaf_drivers] gated leaves"

# Buffer the shared enables
# An enable now reaches every copy across its registers' area, so it is given a tree of buffers,
# each beside the copies it drives, with one buffer at the top that the enable's driver sees
# alone. Several gates can share one enable, so each net is buffered once.
set enables [dict create]
foreach gate $gates {
    set net [[$gate findITerm ENA] getNet]
    if {![dict exists $enables $net]} { dict set enables $net [$gate getName] }
}
set enable_buffers 0
dict for {enable name} $enables {
    set loads {}
    foreach iterm [$enable getITerms] {
        if {[$iterm isInputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 1} continue
    while {1} {
        set size [expr {min([llength $loads], $cts(enable_fanout))}]
        set buffers [buffer_clusters $enable $loads $cts(enable_buffer) "${name}_enable" $size \
                         [ord::microns_to_dbu 1000]]
        incr enable_buffers [llength $buffers]
        set loads [lmap buffer $buffers {$buffer findITerm A}]
        if {[llength $loads] == 1} break
    }
}
puts "cts: $enable_buffers buffers on the clock gates' enables"

# Give the ungated registers leaf buffers
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
    }
}
set buffers [buffer_clusters $clock_net $sinks $cts(leaf_buffer) clock_leaf $leaf_size $leaf_span]
set leaf_drivers [concat $leaf_drivers $buffers]
puts "cts: [llength $sinks] ungated registers on [llength $buffers] leaf buffers"

# Give each SRAM a leaf buffer at its clock pin
foreach {iterm net} $macro_clocks {
    $iterm connect $net
    lappend leaf_drivers {*}[buffer_clusters $net [list $iterm] $cts(sram_buffer) clock_leaf_sram 1 0]
}

# Legalize the leaf drivers
detailed_placement
check_placement

# Build the trunk
# Buffers run in a straight line from the clock pin to the centre of the leaf drivers, and the
# tree builder starts from the last one.
set sx 0
set sy 0
foreach inst $leaf_drivers {
    lassign [$inst getLocation] x y
    incr sx $x
    incr sy $y
}
set centre_x [expr {$sx / [llength $leaf_drivers]}]
set centre_y [expr {$sy / [llength $leaf_drivers]}]
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set core [$block getCoreArea]
set pin_x [expr {max([$core xMin], [$box xMin])}]
set pin_y [$box yMin]
set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set stages [expr {max(1, int(ceil(double($length) / [ord::microns_to_dbu $cts(trunk_spacing)])))}]
set net $clock_net
set trunk_nets [list $clock_net]
for {set stage 0} {$stage <= $stages} {incr stage} {
    set fraction [expr {double($stage) / $stages}]
    set x [expr {int($pin_x + $fraction * ($centre_x - $pin_x))}]
    set y [expr {int($pin_y + $fraction * ($centre_y - $pin_y))}]
    set buffer [place_cell $cts(root_buffer) "clock_trunk_$stage" $x $y]
    set output [odb::dbNet_create $block "clock_trunk_$stage"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set net $output
    lappend trunk_nets $net
}
foreach inst $leaf_drivers {
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    if {[$input getNet] ne $clock_net} continue
    $input disconnect
    $input connect $net
}
detailed_placement
puts [format "cts: trunk of %d buffers over %.1f um to %.1f %.1f um" [expr {$stages + 1}] \
          [ord::dbu_to_microns $length] [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

# Build the trees
# Only the trunk's last net and ring_clk are built, so the leaves stay as they were made. The
# builder ends each branch in a star of up to 15 sinks. Its own sink clusters made each star
# span some 50 um (the transmit bus's first stage came 45 ps late at the far end of one), so it
# builds on the leaf drivers directly and halves the regions down to stars of some 20 um.
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $tech(cells,clock) \
    -clk_nets [list [$net getName] ring_clk] -apply_ndr none

# Widen the trunk
# The trunk and every net of the tree above the leaf drivers get double width and spacing.
create_ndr -name clock_trunk -width [join [lmap layer $cts(trunk_layers) {list $layer *2}]] \
    -spacing [join [lmap layer $cts(trunk_layers) {list $layer *2}]]
set wide 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[lsearch -exact $trunk_nets $net] < 0 && ![string match clknet*clock_trunk* $name]} continue
    assign_ndr -ndr clock_trunk -net $name
    incr wide
}
puts "cts: $wide trunk and tree nets at double width and spacing"

# Legalize the tree
detailed_placement
check_placement

# Time the built tree
# The port budgets now count from the registers' mean arrival, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Bring the port registers to the mean arrival
source flow/port_clocks.tcl
report_stage cts_built
report_clock_skew -digits 1 > $reports/cts.skew.rpt

# Keep the built tree
# The scan chains are stitched on it, in the order of their clock arrivals, and timing is
# repaired after that.
write_db $run_dir/cts/tree.odb
puts "cts: wrote $run_dir/cts/tree.odb"
