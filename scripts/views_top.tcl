# Hand-off views in a two-block top

set top fetlar_qfp
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
set out $::env(VIEW_OUT)
source $::env(TECH_DIR)/tech.tcl
file mkdir $out
set failures {}

# Run a command and keep what it prints
proc captured {command} {
    global captured_messages
    tee -variable captured_messages -quiet $command
    puts -nonewline $captured_messages
    return $captured_messages
}

# Read the block's abstract
read_lef $tech(tech_lef)
foreach lef $tech(cell_lefs) {
    read_lef $lef
}
set messages [captured [list read_lef $views/$top.lef]]
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $messages]
if {$warnings} { lappend failures "$warnings warnings in $top.lef" }
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} { puts "views-top: FAIL $top.lef holds no $top"; exit 1 }

# Count its pins and obstructions by layer
set signal_pins 0
foreach mterm [$master getMTerms] {
    set layers {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
        puts "views-top: supply pin [$mterm getName] ([$mterm getSigType]) on [join $layers { }], [llength [$mterm getMPins]] ports"
        if {$layers ne {M8 M9}} { lappend failures "[$mterm getName] is on [join $layers { }], not on M8 and M9" }
    } else {
        incr signal_pins
        if {![llength $layers]} { lappend failures "pin [$mterm getName] has no shape" }
    }
}
set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
puts [format "views-top: %s is %.3f x %.3f um, %d signal pins, obstructions on %s" $top \
          [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
          $signal_pins [join $obstructed { }]]

# Read the libraries of the corner and the block's timing model
foreach vt {LVT RVT SLVT} {
    foreach lib $tech(lib,$corner,$vt) {
        read_liberty $lib
    }
}
set messages [captured [list read_liberty $views/${top}_$corner.lib]]
set warnings [regexp -all -line {^\[(WARNING|ERROR) } $messages]
if {$warnings} { lappend failures "$warnings warnings in ${top}_$corner.lib" }

# Link the top
read_verilog tests/cases/views_top.v
link_design views_top

# Place the two blocks in a column
# The transmit bus leaves the south block on its north edge and enters the north block on its
# south edge, 5.7 um above.
initialize_floorplan -site $tech(site) -die_area {0 0 300 480} -core_area {5 5 295 475}
source $tech(tracks)
place_macro -macro_name u_south -location {6 7} -orientation R0
place_macro -macro_name u_north -location {6 243} -orientation R0
place_pins -hor_layers M4 -ver_layers M5
foreach name {u_south u_north} {
    set box [[[ord::get_db_block] findInst $name] getBBox]
    puts [format "views-top: %s at %.3f %.3f to %.3f %.3f um" $name [ord::dbu_to_microns [$box xMin]] \
              [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
foreach supply {VDD VSS} {
    set pins [llength [[[ord::get_db_block] findNet $supply] getITerms]]
    puts "views-top: $supply reaches $pins block pins"
    if {$pins != 2} { lappend failures "$supply reaches $pins block pins, not 2" }
}

# Time the top
# The top has no clock tree, so its wires are left without parasitics and the clock edge reaches
# both blocks at once. The paths between the blocks then show the models' own arcs.
read_sdc tests/cases/views_top.sdc
foreach {check delay} {setup max hold min} {
    foreach {name pins} {transmit u_south/tx_out* ring u_south/ring_out*} {
        set messages [captured [list report_checks -through [get_pins $pins] -path_delay $delay -format end -digits 1]]
        if {[regexp -line {^\S+.*\((MET|VIOLATED)\)$} $messages line]} {
            puts "views-top: $corner $check, $name from u_south to u_north, endpoint required arrival slack: [regsub -all {\s+} $line { }]"
        } else {
            lappend failures "no $check path through $pins"
        }
        report_checks -through [get_pins $pins] -path_delay $delay -format full_clock_expanded -digits 1 \
            -fields {cap slew} > $out/${check}_$name.rpt
    }
}

# Judge the read-back
if {[llength $failures]} {
    puts "views-top: FAIL $corner: [join $failures {; }]"
    exit 1
}
puts "views-top: PASS $corner, abstract and timing model placed, linked and timed"
