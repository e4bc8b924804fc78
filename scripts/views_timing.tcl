# Hand-off views in static timing

set top fetlar_qfp
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set views $::env(VIEWS)
set out $::env(VIEW_OUT)
set netlist $views/$top.v
if {[info exists ::env(VIEW_NETLIST)]} { set netlist $::env(VIEW_NETLIST) }
source $::env(TECH_DIR)/tech.tcl
file mkdir $out
set failures {}

# Run a command and keep what it prints
proc captured {command} {
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set messages [sta::redirect_string_end]
    puts -nonewline $messages
    if {$status} { puts "views-timing: FAIL $result"; exit 1 }
    return $messages
}

# Read the corner's libraries
foreach vt {LVT RVT SLVT} {
    foreach lib $tech(lib,$corner,$vt) {
        read_liberty $lib
    }
}
foreach lib $tech(macro_libs) {
    read_liberty $lib
}

# Link the netlist
# sta makes a black box of a cell it has no model for, and only warns, so the warnings count.
read_verilog $netlist
set messages [captured {link_design $top}]
set black_boxes [regexp -all {Creating black box} $messages]
if {$black_boxes} { lappend failures "$black_boxes cells have no timing model and became black boxes" }
puts "views-timing: $corner $mode, [llength [get_cells *]] instances from $netlist"

# Read the mode's constraints
set messages [captured {read_sdc $views/${top}_$mode.sdc}]
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$warnings} { lappend failures "$warnings warnings in ${top}_$mode.sdc" }

# Release the clock gates' test enables in shift mode
# With scan_en held high, OpenSTA passes no edge through a clock gate, and the registers behind
# one would go untimed, where sign-off times them by each gate's functional enable.
if {$mode eq "shift"} {
    set gate_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]
    set_case_analysis 0 $gate_pins
    puts "views-timing: $corner $mode, [llength $gate_pins] clock gate test enables released"
}

# Read the corner's parasitics
set messages [captured {read_spef $views/${top}_$corner.spef}]
set warnings [regexp -all -line {^(Warning|Error)} $messages]
if {$warnings} { lappend failures "$warnings warnings in ${top}_$corner.spef" }
# Count the drivers without parasitics that drive a load
# The tree's dummy loads and leaf buffers left without sinks drive no wire, so the extraction
# has nothing for them.
set messages [captured {report_parasitic_annotation -report_unannotated}]
set unannotated 0
set loaded {}
foreach line [lrange [split $messages \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} { continue }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        lappend loaded $name
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} { continue }
    set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$loads} { lappend loaded $name }
}
puts "views-timing: $corner $mode, $unannotated drivers without parasitics, [llength $loaded] of them with loads"
if {[llength $loaded]} { lappend failures "[llength $loaded] drivers with loads have no parasitics, first [lindex $loaded 0]" }

# Report setup and hold
foreach {check delay} {setup max hold min} {
    set messages [captured {report_worst_slack -$delay -digits 1}]
    regexp "worst slack $delay (\\S+)" $messages -> worst
    set messages [captured {report_tns -$delay -digits 1}]
    regexp "tns $delay (\\S+)" $messages -> total
    report_checks -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
        -format end > $out/${check}_violators.rpt
    set endpoints 0
    set file [open $out/${check}_violators.rpt]
    foreach line [split [read $file] \n] {
        if {[string match *VIOLATED* $line]} { incr endpoints }
    }
    close $file
    report_checks -path_delay $delay -format full_clock_expanded -digits 1 > $out/${check}_worst.rpt
    puts "views-timing: $corner $mode $check WNS $worst ps, TNS $total ps, $endpoints endpoints below 0"
}

# Report the transmit bus at its ports
foreach {name option ports} {tx_out -to tx_out* tx_in -from tx_in*} {
    set messages [captured {report_checks $option [get_ports $ports] -path_delay max -format end -digits 1}]
    if {[regexp -line {^\S+.*\((MET|VIOLATED)\)$} $messages line]} {
        puts "views-timing: $corner $mode worst $name path, endpoint required arrival slack: [regsub -all {\s+} $line { }]"
    }
    report_checks $option [get_ports $ports] -path_delay max -format full_clock_expanded -digits 1 > $out/${name}_worst.rpt
}

# Judge the read-back
if {[llength $failures]} {
    puts "views-timing: FAIL $corner $mode: [join $failures {; }]"
    exit 1
}
puts "views-timing: PASS $corner $mode, netlist, constraints and parasitics read"
