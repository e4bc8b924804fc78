# Fetlar-QFP port register clocks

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

# Arrival of a pin's rising clock edge at each corner
# The midpoint of early and late, in ps, as {corner ps ...}.
proc corner_arrivals {pin} {
    set found [dict create]
    set vertex [lindex [$pin vertices] 0]
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock} [$path tag] -> corner]} continue
            dict lappend found $corner [sta::time_sta_ui [$path arrival]]
        }
        $paths finish
    }
    set result {}
    dict for {corner times} $found {
        lappend result $corner [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
    }
    return $result
}

# Offsets of the port registers from their clock's mean, at each corner
proc port_offsets {port_flops} {
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set offsets [dict create]
    foreach clock {clk ring_clk} {
        set arrivals [dict create]
        set sums [dict create]
        set counts [dict create]
        foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
            set inst [[sta::sta_to_db_pin $pin] getInst]
            if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
            set times [corner_arrivals $pin]
            dict set arrivals $inst $times
            dict for {corner time} $times {
                dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
                dict incr counts $corner
            }
        }
        foreach inst $port_flops {
            if {![dict exists $arrivals $inst]} continue
            dict for {corner time} [dict get $arrivals $inst] {
                set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
                dict set offsets $inst $corner [expr {$time - $mean}]
            }
        }
    }
    return $offsets
}

# Clock nets, walking down from the clock ports
proc clock_nets {} {
    set block [ord::get_db_block]
    set pending {}
    foreach port {clk ring_clk} { lappend pending [[$block findBTerm $port] getNet] }
    set nets [dict create]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $nets $net]} continue
        dict set nets $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend pending [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal]} { lappend pending [$output getNet] }
                }
            }
        }
    }
    return [dict keys $nets]
}

# Estimate the clock wires from a global route of the clock nets alone
# The other signal nets are set special for the router and set back afterwards, so their
# parasitics are left out. Only clock arrivals are read from this estimate.
proc route_clock_nets {} {
    set keep [dict create]
    foreach net [clock_nets] { dict set keep $net 1 }
    set hidden {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [dict exists $keep $net]} continue
        $net setSpecial
        lappend hidden $net
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    foreach net $hidden { $net clearSpecial }
    foreach net [dict keys $keep] { $net clearGuides }
}

# The driver of a register's clock, and the net above it
proc clock_driver {inst} {
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc clock_input {inst} {
    return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc report_port_offsets {offsets label} {
    set worst [dict create]
    set names [dict create]
    dict for {inst corners} $offsets {
        dict for {corner offset} $corners {
            if {![dict exists $worst $corner] || abs($offset) > abs([dict get $worst $corner])} {
                dict set worst $corner $offset
                dict set names $corner [$inst getName]
            }
        }
    }
    dict for {corner offset} $worst {
        puts [format "cts: %s, %s port registers at most %+.1f ps from the mean (%s)" $label $corner \
                  $offset [dict get $names $corner]]
    }
}

set port_flops [port_registers]
puts "cts: [llength $port_flops] registers on port paths"
report_port_offsets [port_offsets $port_flops] "placement parasitics"

# Bring the port registers' leaves to the mean
# A leaf whose port registers are early at both corners, and beyond the aim at one of them, gets
# leaf buffers in front of its
# driver, cells of the tree's own kind, so that the delay tracks the tree from SS to FF. Late
# leaves are split off the builder's buffer that drives them onto a copy of it beside it, which
# drives only them. Hanging them higher up the tree instead loaded the nets above and made every
# leaf below later. The aim is well inside the 5% limit, because extraction moved port
# registers by up to 40 ps against the placement estimate (run r10).
set aim [expr {$cts(port_aim_share) * 0.05 * [sta::time_sta_ui [[sta::find_clock clk] period]]}]
set added 0
set split 0
for {set round 1} {$round <= $cts(port_rounds) + 1} {incr round} {
    route_clock_nets
    set offsets [port_offsets $port_flops]
    report_port_offsets $offsets "round $round, routed clock estimate"
    if {$round > $cts(port_rounds)} break
    set leaves [dict create]
    dict for {inst corners} $offsets {
        set driver [clock_driver $inst]
        if {$driver eq ""} continue
        dict for {corner offset} $corners {
            if {![dict exists $leaves $driver $corner] || abs($offset) > abs([dict get $leaves $driver $corner])} {
                dict set leaves $driver $corner $offset
            }
        }
    }
    set late [dict create]
    set changed 0
    dict for {driver corners} $leaves {
        set low [tcl::mathfunc::min {*}[dict values $corners]]
        set high [tcl::mathfunc::max {*}[dict values $corners]]
        set input [clock_input $driver]
        if {$high < 0 && $low < -$aim} {
            set stages [expr {max(1, int(round(-$high / $cts(port_delay_step))))}]
            for {set stage 0} {$stage < $stages} {incr stage} {
                buffer_clusters [$input getNet] [list $input] $cts(leaf_buffer) port_clock_delay 1 0
                incr added
            }
            incr changed
        } elseif {$low > 0 && $high > $aim} {
            set above [driver_iterm [$input getNet]]
            if {$above ne "" && [string match clkbuf* [[$above getInst] getName]]} {
                dict lappend late [$above getInst] $input
            }
        }
    }
    dict for {buffer inputs} $late {
        lassign [$buffer getLocation] x y
        set name "port_clock_branch_[incr split]"
        set copy [place_cell [[$buffer getMaster] getName] $name $x $y]
        set net [odb::dbNet_create $block $name]
        $net setSigType CLOCK
        [$copy findITerm A] connect [[$buffer findITerm A] getNet]
        [$copy findITerm Y] connect $net
        foreach input $inputs {
            $input disconnect
            $input connect $net
        }
        incr changed
    }
    puts "cts: port clocks round $round, $changed leaves and branches changed"
    if {$changed == 0} break
    detailed_placement
}
puts "cts: $added leaf buffers and $split branches for port registers"

# Stop on a port register beyond the plan's figure
# Extraction moved run r10's port registers by up to 28 ps against the routed estimate, so a
# register past the plan's figure would likely miss the 5% limit at sign-off.
set worst 0.0
dict for {inst corners} $offsets {
    foreach offset [dict values $corners] { set worst [expr {max($worst, abs($offset))}] }
}
if {$worst > $cts(port_limit)} {
    write_db $run_dir/cts/tree-failed.odb
    error [format "a port register is %.1f ps from the mean on the routed clock estimate, over %.1f ps" $worst $cts(port_limit)]
}
estimate_parasitics -placement
