# Fetlar-QFP: bring the port registers' clocks near the mean arrival
#
# The specification holds every register on a port path within 5% of the period of the mean
# clock arrival of its clock's registers, since the port budgets count from that mean. The tree
# builder ends each H-tree branch in a star of up to 15 cluster buffers, and clusters at the far
# end of a star, many of them port registers at the die's edges, came up to 110 ps after the
# mean (run r08, slow corner). Repeaters on those wires did not help: the distance itself costs
# the time. Moving such registers up their own branch loaded the nets above and made more of them
# late (172 late registers became 393 in three rounds on the first full pass's tree).
#
# So a late port register's cluster gets a branch of its own from the top of its tree: a tap
# buffer on the clock port's net, or on its clock gate's output, which every register below it
# shares, so its load moves them all alike, then repeaters at most 40 um apart to a buffer at the
# cluster. The branch arrives early, and delay buffers at its head bring it to the mean in a few
# rounds. An early port register gets delay buffers in front of its own clock pin. Arrivals are
# those of the slow corner, late edge, where the spread is widest, with placement parasitics.
#
# Needs: the design loaded with the functional constraints, propagated clocks and parasitics.

set port_clocks(rounds) 5
set port_clocks(spacing) [ord::microns_to_dbu 40.0]
set port_clocks(branch_buffer) BUFx12f_ASAP7_75t_L

# Delay cells of the tree's own Vt, so that a branch keeps to the mean at the fast corner too:
# RVT delay cells tuned at the slow corner left a port register 72.6 ps from the mean at the
# fast one (run r08). About this many ps a cell at the slow corner.
set port_clocks(delay_buffer) BUFx2_ASAP7_75t_L
set port_clocks(delay_stage) 15.0

# The share of the 5% limit that the stage aims within
set port_clocks(share) 0.6

# Registers on port paths
# Every flop that a data input reaches through logic, or that reaches an output. Clock ports
# and the scan enable are left out: the enable reaches every flop.
proc port_registers {} {
    set block [ord::get_db_block]
    set inputs {}
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {[sta::is_clock_src [sta::get_port_pin $port]] || $name eq "scan_en"} continue
        if {[get_property $port direction] eq "input"} { lappend inputs $port }
    }
    set flops [dict create]
    foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
        if {[catch {sta::sta_to_db_pin $pin} iterm] || $iterm eq "NULL" || $iterm eq ""} continue
        set inst [$iterm getInst]
        if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} { dict set flops $inst 1 }
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
        set pending [list [$bterm getNet]]
        set seen [dict create]
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} continue
                set inst [$iterm getInst]
                if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                    dict set flops $inst 1
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getSigType] ni {POWER GROUND CLOCK} && [$input getNet] ne "NULL"} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    return [dict keys $flops]
}

# Late arrival of a pin's rising clock edge, in ps, or empty
proc late_arrival {pin} {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL"} { return "" }
    return [sta::time_sta_ui [$path arrival]]
}

# Clock and late arrival of every flop, and each clock's mean
proc flop_arrivals {} {
    global flop_clock flop_time clock_means
    set flop_clock [dict create]
    set flop_time [dict create]
    set clock_means [dict create]
    foreach clock {clk ring_clk} {
        set times {}
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            set time [late_arrival $pin]
            if {$time eq ""} continue
            lappend times $time
            dict set flop_clock $inst $clock
            dict set flop_time $inst $time
        }
        dict set clock_means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
}

# The top of a register's tree
# The walk goes up through buffers from a clock net and returns the last net it reaches: the
# clock port's net, or a clock gate's output.
proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc top_net {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} break
        set above [[$inst findITerm A] getNet]
        if {$above eq "NULL"} break
        set net $above
    }
    return $net
}

proc net_source_location {net} {
    set driver [driver_iterm $net]
    if {$driver ne ""} {
        lassign [[$driver getInst] getLocation] x y
        return [list $x $y]
    }
    set bterm [lindex [$net getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [[ord::get_db_block] getCoreArea]
    return [list [expr {max([$core xMin], min([$core xMax], [$box xMin]))}] \
                 [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]]
}

# Put delay buffers in front of a pin
proc add_delay {iterm stages prefix} {
    global port_clocks delay_master block
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    for {set stage 0} {$stage < $stages} {incr stage} {
        set name "${prefix}_$port_clocks(buffers)"
        incr port_clocks(buffers)
        set buffer [odb::dbInst_create $block $delay_master $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$buffer findITerm A] connect [$iterm getNet]
        [$buffer findITerm Y] connect $net
        $iterm disconnect
        $iterm connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }
}

# A new branch from the top of the tree to a cluster of registers
# Returns the input pin of the branch's first buffer, where its delay goes.
proc new_branch {top iterms} {
    global port_clocks block branch_master taps
    set count [llength $iterms]
    set sx 0
    set sy 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        incr sx $x
        incr sy $y
    }
    set cx [expr {$sx / $count}]
    set cy [expr {$sy / $count}]
    if {![dict exists $taps $top]} {
        lassign [net_source_location $top] tx ty
        set name "port_clock_tap_[dict size $taps]"
        set tap [odb::dbInst_create $block $branch_master $name]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$tap findITerm A] connect $top
        [$tap findITerm Y] connect $net
        $tap setLocation $tx $ty
        $tap setPlacementStatus PLACED
        dict set taps $top [list $net $tx $ty]
    }
    lassign [dict get $taps $top] source tx ty
    set distance [expr {abs($cx - $tx) + abs($cy - $ty)}]
    set stages [expr {max(1, int(ceil(double($distance) / $port_clocks(spacing))))}]
    # Buffers from the tap towards the cluster, the last one at the cluster
    set net $source
    set head ""
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {double($stage) / $stages}]
        set name "port_clock_branch_$port_clocks(buffers)"
        incr port_clocks(buffers)
        set buffer [odb::dbInst_create $block $branch_master $name]
        set output [odb::dbNet_create $block $name]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        if {$head eq ""} { set head [$buffer findITerm A] }
        $buffer setLocation [expr {int($tx + $fraction * ($cx - $tx))}] [expr {int($ty + $fraction * ($cy - $ty))}]
        $buffer setPlacementStatus PLACED
        set net $output
    }
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    return $head
}

set port_flops [port_registers]
puts "cts: [llength $port_flops] registers on port paths"
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster $port_clocks(delay_buffer)]
set branch_master [[ord::get_db] findMaster $port_clocks(branch_buffer)]
set port_clocks(buffers) 0
set taps [dict create]
# head pin of each new branch -> its registers
set branches [dict create]
set branched [dict create]
for {set round 1} {$round <= $port_clocks(rounds) + 1} {incr round} {
    sta::worst_slack_cmd max
    flop_arrivals
    set offsets [dict create]
    set worst 0.0
    set late 0
    set early 0
    foreach inst $port_flops {
        if {![dict exists $flop_time $inst]} continue
        set clock [dict get $flop_clock $inst]
        set off [expr {[dict get $flop_time $inst] - [dict get $clock_means $clock]}]
        dict set offsets $inst $off
        set worst [expr {max($worst, abs($off))}]
        set tolerance [expr {$port_clocks(share) * 0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
        if {$off > $tolerance} { incr late }
        if {$off < -$tolerance} { incr early }
    }
    puts [format "cts: port clocks round %d, %d late and %d early registers, worst %.1f ps from the mean" \
              $round $late $early $worst]
    if {$round > $port_clocks(rounds) || ($late == 0 && $early == 0)} break

    # Branches made so far: delay at their heads, four fifths of the way at a time
    dict for {head insts} $branches {
        set sum 0.0
        foreach inst $insts { set sum [expr {$sum + [dict get $offsets $inst]}] }
        set off [expr {$sum / [llength $insts]}]
        set stages [expr {int(floor(-0.8 * $off / $port_clocks(delay_stage)))}]
        if {$stages > 0} { add_delay $head $stages port_clock_delay }
    }

    # Other registers: late ones get a branch for each cluster, early ones delay of their own
    set clusters [dict create]
    foreach inst $port_flops {
        if {![dict exists $offsets $inst] || [dict exists $branched $inst]} continue
        set clock [dict get $flop_clock $inst]
        set tolerance [expr {$port_clocks(share) * 0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
        set off [dict get $offsets $inst]
        if {$off > $tolerance} {
            dict lappend clusters [[$inst findITerm CLK] getNet] $inst
        } elseif {$off < -$tolerance} {
            set stages [expr {int(round(-$off / $port_clocks(delay_stage)))}]
            if {$stages > 0} { add_delay [$inst findITerm CLK] $stages port_clock_delay }
        }
    }
    dict for {leaf insts} $clusters {
        set head [new_branch [top_net $leaf] [lmap inst $insts {$inst findITerm CLK}]]
        dict set branches $head $insts
        foreach inst $insts { dict set branched $inst 1 }
    }
    puts "cts: port clocks round $round, [dict size $clusters] new branches, [dict size $branches] in all"
    global_connect
    detailed_placement
    estimate_parasitics -placement
}
puts "cts: $port_clocks(buffers) buffers on port registers' clocks, [dict size $branches] branches from [dict size $taps] taps"
