# Fetlar-QFP clock tree

source flow/load.tcl
read_db $run_dir/scan/stitched.odb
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
set leaves {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} continue
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } elseif {[[$iterm getMTerm] getName] eq "CLK"} { incr registers }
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
report_stage cts_built
report_clock_skew -digits 1 > $reports/cts.skew.rpt

# Keep the built tree
# Repair on a design far from closure runs long, so the tree is kept on its own first.
write_db $run_dir/cts/cts_built.odb

# Repair setup, then hold
allow_vt $place(repair_vt)
repair_timing -setup -setup_margin $cts(setup_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1 >> $reports/cts.skew.rpt

write_db $run_dir/cts/cts.odb
puts "cts: wrote $run_dir/cts/cts.odb"
