# Global-route against extracted wire capacitance

source $::env(TECH_DIR)/tech.tcl
set database $::env(RC_DB)
set out $::env(RC_OUT)
set_thread_count $::env(NUM_THREADS)
suppress_message STA 1212
set min_length 20.0
set net_limit 0.10
set net_share 0.90
set total_limit 0.05
file mkdir $out

# Read the routed database
foreach vt {LVT RVT SLVT} {
    foreach lib $tech(lib,SS,$vt) {
        read_liberty $lib
    }
}
foreach lib $tech(macro_libs) {
    read_liberty $lib
}
if {![file exists $database]} { error "no database at $database" }
read_db $database
set block [ord::get_db_block]
puts "rc-correlation: read $database"

# Load the global route
# The guides saved with the database stand for the global route.
if {![grt::have_routes]} { error "$database holds no global-route guides" }

# Measure detailed-route lengths
suppress_message GRT 237
suppress_message GRT 240
suppress_message GRT 241
report_wire_length -net * -detailed_route -file $out/lengths.txt
set lengths [dict create]
set channel [open $out/lengths.txt]
while {[gets $channel line] >= 0} {
    if {[regexp {^drt: (\S+) (\S+) \d+$} $line -> name length]} { dict set lengths $name $length }
}
close $channel
if {![dict size $lengths]} { error "no detailed-route length in $out/lengths.txt" }

# List signal nets over the length limit
set nets {}
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    set name [$net getName]
    if {![dict exists $lengths $name] || [$net getWire] eq "NULL"} {
        incr unrouted
        continue
    }
    if {[dict get $lengths $name] > $min_length} { lappend nets $name }
}
if {$unrouted} { puts "rc-correlation: $unrouted signal nets have no detailed route" }
if {![llength $nets]} { error "no routed signal net is longer than $min_length um" }
puts "rc-correlation: [llength $nets] signal nets longer than $min_length um"

# Estimate from the global route as the flow does
source $::env(RC_LAYERS)
source flow/rc_neighbours.tcl
estimate_neighbour_parasitics $::env(RC_FILL) $out/global_route.spef
puts "rc-correlation: wrote $out/global_route.spef"

# Extract with OpenRCX
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $out/extracted.spef
puts "rc-correlation: wrote $out/extracted.spef"

# Read the total and coupling capacitance of each net from a SPEF file, in fF
proc spef_caps {path {coupling_var ""}} {
    if {$coupling_var ne ""} { upvar 1 $coupling_var coupling }
    set coupling [dict create]
    set channel [open $path]
    set scale ""
    set names [dict create]
    set caps [dict create]
    set net ""
    set section ""
    while {[gets $channel line] >= 0} {
        if {[string match {\*C_UNIT *} $line]} {
            lassign $line keyword value unit
            set scale [expr {$value * [dict get {FF 1.0 PF 1000.0} [string toupper $unit]]}]
        } elseif {[regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
            dict set names *$index $name
        } elseif {[string match {\*D_NET *} $line]} {
            if {[llength $line] != 3} { error "$path: unread line: $line" }
            lassign $line keyword name cap
            if {[dict exists $names $name]} { set name [dict get $names $name] }
            set net [string map {\\ {}} $name]
            dict set caps $net $cap
            dict set coupling $net 0.0
            set section ""
        } elseif {[string match {\*CAP*} $line] || [string match {\*RES*} $line] || [string match {\*END*} $line]} {
            set section [string range $line 1 3]
        } elseif {$section eq "CAP" && [llength $line] == 4} {
            dict set coupling $net [expr {[dict get $coupling $net] + [lindex $line 3]}]
        }
    }
    close $channel
    if {$scale eq ""} { error "$path has no *C_UNIT" }
    if {![dict size $caps]} { error "$path has no *D_NET" }
    set coupling [dict map {name cap} $coupling { expr {$cap * $scale} }]
    return [dict map {name cap} $caps { expr {$cap * $scale} }]
}
set estimated [spef_caps $out/global_route.spef]
set extracted [spef_caps $out/extracted.spef coupling]

# Compare net by net
set within 0
set compared 0
set missing 0
set sum_estimated 0.0
set sum_extracted 0.0
set sum_coupling 0.0
set over 0
set under 0
set rows {}
foreach name $nets {
    set key [string map {\\ {}} $name]
    if {![dict exists $estimated $key] || ![dict exists $extracted $key]} {
        incr missing
        continue
    }
    set global [dict get $estimated $key]
    set real [dict get $extracted $key]
    if {$real <= 0} {
        incr missing
        continue
    }
    set error [expr {($global - $real) / $real}]
    incr compared
    if {abs($error) <= $net_limit} {
        incr within
    } elseif {$error > 0} {
        incr over
    } else {
        incr under
    }
    set sum_estimated [expr {$sum_estimated + $global}]
    set sum_extracted [expr {$sum_extracted + $real}]
    set sum_coupling [expr {$sum_coupling + [dict get $coupling $key]}]
    lappend rows [list $name $global $real $error]
}
if {$missing} { puts "rc-correlation: $missing nets are missing from a SPEF file or have no capacitance" }
if {!$compared} { error "no net could be compared" }

# Write the worst nets
set channel [open $out/nets.tsv w]
puts $channel "net\tglobal_route_ff\textracted_ff\terror"
foreach row [lsort -real -decreasing -index 3 [lsort -real -index 3 $rows]] {
    puts $channel [format "%s\t%.3f\t%.3f\t%+.4f" {*}$row]
}
close $channel
set worst [lindex [lsort -real -index 3 [lmap row $rows { lreplace $row 3 3 [expr {abs([lindex $row 3])}] }]] end]
puts [format "rc-correlation: worst net %s, %.2f fF against %.2f fF extracted" {*}[lrange $worst 0 2]]
puts "rc-correlation: $over nets more than 10% over extraction, $under more than 10% under"
puts [format "rc-correlation: coupling is %.1f%% of the extracted capacitance" [expr {100 * $sum_coupling / $sum_extracted}]]

# Compare the two routes layer by layer
# Lengths are summed over the compared nets, and cut layers give via counts.
set tech_layers [[ord::get_db_tech] getLayers]
set global_lengths [lrepeat [llength $tech_layers] 0]
set detailed_lengths [lrepeat [llength $tech_layers] 0]
set channel [open $out/layers.tsv w]
puts $channel "net\troute\t[join [lmap layer $tech_layers { $layer getName }] \t]"
foreach row $rows {
    set net [$block findNet [lindex $row 0]]
    set global [grt::route_layer_lengths $net]
    set detailed [drt::route_layer_lengths [$net getWire]]
    puts $channel "[lindex $row 0]\tglobal\t[join $global \t]"
    puts $channel "[lindex $row 0]\tdetailed\t[join $detailed \t]"
    set global_lengths [lmap sum $global_lengths value $global { expr {$sum + $value} }]
    set detailed_lengths [lmap sum $detailed_lengths value $detailed { expr {$sum + $value} }]
}
close $channel
set index 0
foreach layer $tech_layers {
    set global [lindex $global_lengths $index]
    set detailed [lindex $detailed_lengths $index]
    incr index
    if {$global == 0 && $detailed == 0} continue
    if {[$layer getRoutingLevel] != 0} {
        puts [format "rc-correlation: %-3s %9.0f um in global route, %9.0f um detailed" [$layer getName] \
                  [ord::dbu_to_microns $global] [ord::dbu_to_microns $detailed]]
    } else {
        puts [format "rc-correlation: %-3s %9d vias in global route, %9d detailed" [$layer getName] $global $detailed]
    }
}

# Judge both figures
set share [expr {double($within) / ($compared + $missing)}]
set total [expr {($sum_estimated - $sum_extracted) / $sum_extracted}]
puts [format "rc-correlation: %d of %d nets within 10%% (%.1f%%), limit 90%%" $within [expr {$compared + $missing}] [expr {100 * $share}]]
puts [format "rc-correlation: total %.1f fF against %.1f fF extracted (%+.2f%%), limit 5%%" $sum_estimated $sum_extracted [expr {100 * $total}]]
set figures [format "%.1f%% of nets within 10%%, total %+.2f%%" [expr {100 * $share}] [expr {100 * $total}]]
if {$share < $net_share || abs($total) > $total_limit} {
    puts "rc-correlation: FAIL $figures, against the specification's 90% and 5%"
    exit 1
}
puts "rc-correlation: PASS $figures, within the specification's 90% and 5%"
