# Clock skew and insertion delay

source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
set database $::env(CLOCK_DB)
set corner $::env(CLOCK_CORNER)
set sdc $::env(CLOCK_SDC)
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212
suppress_message STA 1111

# Read one corner
# Each corner gets a session of its own, so that no latency mixes the slow and fast libraries.
if {![info exists tech(lib,$corner,LVT)]} { error "no libraries for corner $corner" }
foreach vt {LVT RVT SLVT} {
    foreach lib $tech(lib,$corner,$vt) {
        read_liberty $lib
    }
}
foreach lib $tech(macro_libs) {
    read_liberty $lib
}

# Read the layout
# A small DEF serves as well, for the check's own test cases.
if {![file exists $database]} { error "no database at $database" }
if {[file extension $database] eq ".def"} {
    read_lef $tech(tech_lef)
    foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
puts "clock-check: $corner, read $database"

# Count the buffers of a clock's tree
# The walk goes forward from the clock port through buffers, inverters and clock gates.
proc tree_buffers {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set pending [list [$bterm getNet]]
    set seen {}
    set buffers 0
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|CKBUF|INV|CKINV|ICG|HB)} [[$inst getMaster] getName] name]} continue
            if {$name ne "ICG"} { incr buffers }
            foreach output [$inst getITerms] {
                if {[[$output getMTerm] getIoType] eq "OUTPUT"} { lappend pending [$output getNet] }
            }
        }
    }
    return $buffers
}

# Check that each clock has a tree
# A clock port that drives its sinks directly has no tree to measure, so the check stops there.
set buffers [dict create]
foreach clock {clk ring_clk} {
    dict set buffers $clock [tree_buffers $clock]
    if {[dict get $buffers $clock] == 0} {
        puts "clock-check: FAIL $corner: $clock has no buffer between its port and its sinks"
        exit 1
    }
}

# Read the constraints with the tree built
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# Annotate parasitics
# A detail-routed database is extracted, one with guides is estimated from them, and a placed
# one from placement.
source $tech(rc)
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$routed} {
    # Extraction fills the database only: timing sees its parasitics once they are read back.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
    set spef [file join $::env(TMPDIR) clock_check_[pid].spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    set parasitics extracted
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
} else {
    estimate_parasitics -placement
    set parasitics placement
}
puts "clock-check: $corner, parasitics from $parasitics"

# Tell flops from other sinks
proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# Arrival at a clock pin
# The midpoint of early and late arrival of the rising edge, in ps.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
# A pin that no clock edge reaches gives an empty arrival.
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
    set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
    if {$late eq "NULL" || $early eq "NULL"} { return "" }
    return [expr {[sta::time_sta_ui [expr {([$late arrival] + [$early arrival]) / 2}]]}]
}

# Find the registers on port paths
# Scan enable is left out because it reaches every flop, and it is held by case analysis.
set data_inputs {}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[sta::is_clock_src [sta::get_port_pin $port]] || $name eq "scan_en"} continue
    if {[get_property $port direction] eq "input"} { lappend data_inputs $port }
}
set port_flops [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[catch {[[sta::sta_to_db_pin $pin] getInst] getName} name]} continue
    dict set port_flops $name 1
}

# Walk back from each output through logic to the flops that drive it
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set pending [list [$bterm getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
            set inst [$iterm getInst]
            if {[is_flop $inst]} {
                dict set port_flops [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[[$input getMTerm] getIoType] eq "INPUT" && [$input getSigType] ni {POWER GROUND CLOCK} && [$input getNet] ne "NULL"} {
                    lappend pending [$input getNet]
                }
            }
        }
    }
}
puts "clock-check: $corner, [dict size $port_flops] registers on port paths"

# Measure each clock
set failures {}
set unclocked {}
set figures {}
foreach clock {clk ring_clk} {
    set period [sta::time_sta_ui [[sta::find_clock $clock] period]]
    set limit [expr {0.05 * $period}]
    set times {}
    set port_times {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {![is_flop $inst]} continue
        set time [arrival $pin]
        if {$time eq ""} {
            lappend unclocked [$inst getName]
            continue
        }
        lappend times $time
        if {[dict exists $port_flops [$inst getName]]} { lappend port_times [list $time [$inst getName]] }
    }
    if {![llength $times]} { error "$clock reaches no flop" }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set worst 0.0
    set worst_name ""
    foreach item $port_times {
        lassign $item time name
        if {abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_name $name
        }
    }
    puts [format "clock-check: %s %-8s %6d flops, %4d buffers, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
              $corner $clock [llength $times] [dict get $buffers $clock] $low $high $mean [expr {$high - $low}]]
    puts [format "clock-check: %s %-8s %6d port registers, worst %.1f ps from the mean (%s), limit %.1f ps" \
              $corner $clock [llength $port_times] $worst $worst_name $limit]
    lappend figures [format "%s %.1f ps" $clock $worst]
    if {$worst > $limit} {
        lappend failures [format "%s port register %s is %.1f ps from the mean, over the specification's 5%% of the period" \
                              $clock $worst_name $worst]
    }
}

# Judge the corner
if {[llength $unclocked]} {
    lappend failures "[llength $unclocked] flops get no clock edge, first [lindex $unclocked 0]"
}
if {[llength $failures]} {
    puts "clock-check: FAIL $corner: [join $failures {; }]"
    exit 1
}
puts "clock-check: PASS $corner: port registers from the mean arrival [join $figures {, }], within the specification's 5% of the period"
