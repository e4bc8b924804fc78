# Scan chain trace

source $::env(TECH_DIR)/tech.tcl
set netlist $::env(SCAN_NETLIST)
set out $::env(SCAN_OUT)
set top $::env(SCAN_TOP)
set max_length 400
file mkdir $out

# Read the netlist
# Cells and macros come from their LEF views, which is all that tracing needs.
if {![file exists $netlist]} { error "no netlist at $netlist" }
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}
read_verilog $netlist
link_design $top
set block [ord::get_db_block]
puts "scan-shift: read $netlist, [llength [$block getInsts]] instances"

# Sort the cells
# A chain may pass buffers and inverters, for hold repair or at the ports, and nothing else.
proc cell_kind {master} {
    set name [$master getName]
    if {[regexp {^SDF[HL]x} $name]} { return scan }
    if {[regexp {^(BUF|HB|CKBUF)} $name]} { return buffer }
    if {[regexp {^(INV|CKINV)} $name]} { return inverter }
    if {[regexp {^ICG} $name]} { return gate }
    return other
}

proc signal_pins {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[[$iterm getMTerm] getIoType] eq $direction} { lappend found $iterm }
    }
    return $found
}

# Follow a net forward to the next chain element
# Returns {kind object inverted}, with kind SI or port; several or none is an error.
proc next_element {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item current inverted
        if {[dict exists $seen [$current getName]]} continue
        dict set seen [$current getName] 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $inverted]
            }
        }
        foreach iterm [$current getITerms] {
            if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set kind [cell_kind [$inst getMaster]]
            if {$kind eq "scan" && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list SI $inst $inverted]
            } elseif {$kind in {buffer inverter}} {
                set output [lindex [signal_pins $inst OUTPUT] 0]
                set next [$output getNet]
                if {$next eq "NULL"} continue
                lappend pending [list $next [expr {$inverted ^ ($kind eq "inverter")}]]
            }
        }
    }
    return $found
}

# Find the clock port behind a clock pin
# Clock buffers, inverters and clock gates are passed back to a port.
proc clock_source {net} {
    global clock_cache
    set start [$net getName]
    if {[info exists clock_cache($start)]} { return $clock_cache($start) }
    set source ""
    for {set step 0} {$step < 100} {incr step} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set source [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set kind [cell_kind [$inst getMaster]]
        if {$kind in {buffer inverter}} {
            set net [[lindex [signal_pins $inst INPUT] 0] getNet]
        } elseif {$kind eq "gate"} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            set source "[$inst getName] ([[$inst getMaster] getName])"
            break
        }
        if {$net eq "NULL"} break
    }
    set clock_cache($start) $source
    return $source
}

# List the scan inputs in bit order
set scan_inputs {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} { lappend scan_inputs [list $bit $bterm] }
}
set scan_inputs [lsort -integer -index 0 $scan_inputs]
if {![llength $scan_inputs]} { error "$netlist has no scan_in port" }
if {[lindex $scan_inputs end 0] != [llength $scan_inputs] - 1} { error "the scan_in bits of $netlist are not numbered from 0 without gaps" }
puts "scan-shift: [llength $scan_inputs] scan inputs"

# Trace every chain
set problems {}
set on_chain [dict create]
set table {}
set summary {}
foreach entry $scan_inputs {
    lassign $entry bit bterm
    set net [$bterm getNet]
    set length 0
    set inversions 0
    set domains {}
    set end ""
    while {1} {
        if {$net eq "NULL"} { lappend problems "chain $bit: open after $length flops"; break }
        set next [next_element $net]
        if {[llength $next] != 1} {
            set names {}
            foreach item $next { lappend names [[lindex $item 1] getName] }
            lappend problems "chain $bit: [llength $next] successors of net [$net getName] after $length flops ($names)"
            break
        }
        lassign [lindex $next 0] kind object inverted
        set inversions [expr {$inversions + $inverted}]
        if {$kind eq "port"} { set end [$object getName]; break }
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
            lappend problems "chain $bit: $name is reached again, after $length flops"
            break
        }
        dict set on_chain $name $bit
        incr length
        incr inversions
        set clock_net [[$object findITerm CLK] getNet]
        dict set domains [expr {$clock_net eq "NULL" ? "none" : [clock_source $clock_net]}] 1
        set net [[$object findITerm QN] getNet]
    }
    if {$end eq ""} continue
    if {$end ne "scan_out\[$bit\]"} { lappend problems "chain $bit ends at $end" }
    if {$length == 0} { lappend problems "chain $bit holds no flop" }
    if {$length > $max_length} { lappend problems "chain $bit holds $length flops, over the specification's $max_length" }
    if {[dict size $domains] != 1 || [lindex [dict keys $domains] 0] ni {clk ring_clk}} {
        lappend problems "chain $bit is clocked from [join [dict keys $domains] {, }]"
    }
    lappend table [list $bit $length [expr {$inversions % 2}]]
    lappend summary [list $bit $length [join [dict keys $domains] ,]]
}

# Report the chains
foreach row $summary {
    puts [format "scan-shift: chain %3d  %4d flops  %s" {*}$row]
}

# Check that every scan flop is on a chain
set scan_flops 0
set off_chain {}
foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "scan"} continue
    incr scan_flops
    if {![dict exists $on_chain [$inst getName]]} { lappend off_chain [$inst getName] }
}
if {[llength $off_chain]} {
    lappend problems "[llength $off_chain] of $scan_flops scan flops are on no chain, first [lindex $off_chain 0]"
}
puts "scan-shift: $scan_flops scan flops, [dict size $on_chain] on chains"

# Write the table for the testbench
# Each word holds the chain's inversion in bit 16 and its length below.
set channel [open $out/chains.hex w]
foreach row $table {
    lassign $row bit length invert
    puts $channel [format %08x [expr {($invert << 16) | $length}]]
}
close $channel
set longest 0
foreach row $table {
    set longest [expr {max($longest, [lindex $row 1])}]
}
set channel [open $out/chains.sh w]
puts $channel "SCAN_CHAIN_COUNT=[llength $table]"
puts $channel "SCAN_LONGEST=$longest"
close $channel

# Write empty models of the physical cells
# Tap, fill and decap cells have supply pins only, so a netlist names them without ports.
set channel [open $out/physical.v w]
foreach cell [lsort -unique [concat $tech(cells,tap) $tech(cells,fill)]] {
    puts $channel "module $cell;\nendmodule\n"
}
close $channel

# Judge the trace
if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] { puts "scan-shift: $problem" }
    if {[llength $problems] > 20} { puts "scan-shift: and [expr {[llength $problems] - 20}] more" }
    puts "scan-shift: FAIL trace, [llength $problems] problems"
    exit 1
}
puts "scan-shift: trace passed, [llength $table] chains, longest $longest flops"
