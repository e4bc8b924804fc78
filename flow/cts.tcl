# Fetlar-QFP clock tree

source flow/load.tcl
read_db $run_dir/place/detail.odb
read_constraints $design(func_sdc)
set_wires_and_cells
set block [ord::get_db_block]

# Find the clock tree above a net
# The walk goes up through buffers and returns every net it passes. It stops at an inverter and
# at a clock gate, whose output is a clock of its own.
proc nets_above {net} {
    set path {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lappend path $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} break
        set net [[$inst findITerm A] getNet]
    }
    return $path
}

# Take the SRAM clock pins off the tree
# The tree builder would give the macros an early tree of their own, so they join the register
# tree once it is built.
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

# Build the trees
# Clock wires are estimated on M5, the lowest layer of the trunk's reach.
clock_tree_synthesis -root_buf $cts(root_buffer) -buf_list $tech(cells,clock) \
    -sink_clustering_enable -sink_clustering_size $cts(cluster_size) \
    -sink_clustering_max_diameter $cts(cluster_diameter) -apply_ndr none

# Hang each SRAM on the nearest leaf of its own tree
# A leaf is a net that clocks flip-flops, so the clock gates' early tree is left out.
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver ne "" && $registers > 0 && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        lappend leaves $net $driver
    }
}
foreach {iterm root} $macro_clocks {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach {net driver} $leaves {
        if {$root ni [nets_above $net]} continue
        lassign [[$driver getInst] getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} { set best $root }
    $iterm connect $best
    puts [format "cts: %s/clk on %s, %.1f um from its driver" [[$iterm getInst] getName] [$best getName] \
              [ord::dbu_to_microns [expr {$best eq $root ? 0 : $best_distance}]]]
}

# Balance the gated branches
# The tree builder gives the clock gates a tree of their own, so a gate's registers come early or
# late against the ungated ones by up to 100 ps and more. Chains of RVT buffers in front of the
# early groups bring every group's mean arrival near the latest, in a few rounds.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc mean_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL"} continue
        set total [expr {$total + [$path arrival]}]
        incr count
    }
    if {$count == 0} { error "no clock arrival at [get_full_name [lindex $pins 0]]" }
    return [expr {[sta::time_sta_ui [expr {$total / $count}]]}]
}
proc gate_sinks {gate} {
    set pending [list [[$gate findITerm GCLK] getNet]]
    set sinks {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^BUF} $master]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[regexp {^(SDF|DFF)} $master]} {
                lappend sinks [sta::find_pin "[$inst getName]/CLK"]
            }
        }
    }
    return $sinks
}
set gates {}
set gates_sinks [dict create]
set gated [dict create]
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set sinks [gate_sinks $inst]
        if {[llength $sinks]} {
            lappend gates $inst
            dict set gates_sinks $inst $sinks
            foreach pin $sinks { dict set gated [get_full_name $pin] 1 }
        }
    }
}
set free {}
foreach pin [all_registers -clock clk -clock_pins -edge_triggered] {
    if {![dict exists $gated [get_full_name $pin]] && [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend free $pin
    }
}

# Find where the ungated tree leaves the clock gates' tree
# The walk goes up from an ungated flop through buffers to the last buffer that drives no clock
# gate, whose input takes the ungated tree's delay.
proc drives_gate {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match ICG* $master]} { return 1 }
            if {[regexp {^BUF} $master]} { lappend pending [[[$iterm getInst] findITerm Y] getNet] }
        }
    }
    return 0
}
set free_root ""
set net [[sta::sta_to_db_pin [lindex $free 0]] getNet]
while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} break
    set input [$driver findITerm A]
    if {[drives_gate [$input getNet]]} {
        set free_root $input
        break
    }
    set net [$input getNet]
}
if {$free_root eq ""} { error "no root of the ungated tree apart from the clock gates" }
puts "cts: ungated tree taken at [[$free_root getInst] getName], [llength $free] flops"

# Delay every early group to the latest
# Each group is a gate with its registers, or the ungated tree, and its delay goes in front of
# its clock input. Only delay can be added, so the latest group sets the target.
set groups [list $free_root $free]
foreach gate $gates {
    lappend groups [$gate findITerm CLK] [dict get $gates_sinks $gate]
}
set delay_master [[ord::get_db] findMaster $cts(delay_buffer)]
set delay_count 0
for {set round 1} {$round <= $cts(balance_rounds)} {incr round} {
    sta::worst_slack_cmd max
    set means {}
    foreach {clock_pin sinks} $groups {
        lappend means [mean_arrival $sinks]
    }
    set target [tcl::mathfunc::max {*}$means]
    set earliest [tcl::mathfunc::min {*}$means]
    set added 0
    foreach {clock_pin sinks} $groups mean $means {
        set early [expr {$target - $mean}]
        set stages [expr {int(floor(($early - $cts(balance_tolerance) / 2.0) / $cts(delay_stage)))}]
        if {$early < $cts(balance_tolerance) || $stages < 1} continue
        set inst [$clock_pin getInst]
        lassign [$inst getLocation] x y
        for {set stage 0} {$stage < $stages} {incr stage} {
            set name "clock_delay_$delay_count"
            incr delay_count
            set buffer [odb::dbInst_create $block $delay_master $name]
            set net [odb::dbNet_create $block $name]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$clock_pin getNet]
            [$buffer findITerm Y] connect $net
            $clock_pin disconnect
            $clock_pin connect $net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr added
        }
    }
    puts [format "cts: balance round %d, group means %.1f to %.1f ps, %d delay buffers added" \
              $round $earliest $target $added]
    if {$added == 0} break
    global_connect
    estimate_parasitics -placement
}

# Widen the trunk
# Nets that drive only the tree's own buffers get double width and spacing.
create_ndr -name clock_trunk -width [join [lmap layer $cts(trunk_layers) {list $layer *2}]] \
    -spacing [join [lmap layer $cts(trunk_layers) {list $layer *2}]]
set trunk 0
set leaf_nets [dict create]
foreach {net driver} $leaves { dict set leaf_nets [$net getName] 1 }
foreach net [$block getNets] {
    if {![string match clknet* [$net getName]] || [dict exists $leaf_nets [$net getName]]} continue
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk
}
puts "cts: $trunk trunk nets at double width and spacing"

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
# This comes before the stitch, which follows the clock arrivals: moved after it, it left chain
# links from registers that it had made 100 ps earlier into their neighbours (run r08).
source flow/port_clocks.tcl
report_stage cts_built
report_clock_skew -digits 1 > $reports/cts.skew.rpt

# Keep the built tree
# The scan chains are stitched on it, in the order of their clock arrivals, and timing is
# repaired after that.
write_db $run_dir/cts/tree.odb
puts "cts: wrote $run_dir/cts/tree.odb"
