# Common set-up for OpenROAD stages

source flow/settings.tcl
source $::env(TECH_DIR)/tech.tcl
if {[info exists ::env(CORNERS)]} { set place(corners) $::env(CORNERS) }
set_thread_count $::env(NUM_THREADS)

# Silence the kit's known Liberty warnings
# Several cells carry a timing group on an output pin, which OpenSTA ignores (1212). The kit's
# RVT FF library has other arc names on XOR, XNOR and HA cells than its SS twin (1111). Each
# macro view serves both corners, so its second read reuses the first library (1140).
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
set run_dir $::env(RUN_DIR)
set reports $run_dir/reports
file mkdir $reports

# Read libraries by corner
# Cell libraries go first because the first Liberty read sets the session's units (ps, fF).
define_corners {*}$place(corners)
foreach corner $place(corners) {
    foreach vt {LVT RVT SLVT} {
        foreach lib $tech(lib,$corner,$vt) {
            read_liberty -corner $corner $lib
        }
    }
    foreach lib $tech(macro_libs) {
        read_liberty -corner $corner $lib
    }
}

# Read LEF
read_lef $tech(tech_lef)
foreach lef [concat $tech(cell_lefs) $tech(macro_lefs)] {
    read_lef $lef
}

# Read a constraint file strictly
# OpenSTA only warns when a name matches nothing, so any warning while reading fails the stage.
proc read_constraints {sdc} {
    global sdc_messages
    tee -variable sdc_messages -quiet [list read_sdc $sdc]
    set messages $sdc_messages
    puts $messages
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] warnings while reading, first: [lindex $warnings 0]"
    }
    puts "read $sdc"
}

# Set parasitics, layers and cell choice
# Only LVT is free by default. RVT is kept for cells placed by name, and SLVT is freed by the
# stages that repair timing.
proc set_wires_and_cells {} {
    global tech place
    source $tech(rc)
    set_routing_layers -signal [join $tech(signal_layers) -] -clock [join $tech(clock_layers) -]
    set_dont_use [get_lib_cells {*/*_ASAP7_75t_R */*_ASAP7_75t_SL}]
    set_dont_use $tech(cells,dont_use)

    # Pad pin-dense cells
    # Run r10's router markers followed the signal pins per um2 rather than the utilization, so a
    # cell with this many signal pins per um of width keeps one free site on each side.
    set dense {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE"} continue
            set pins 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} { incr pins }
            }
            if {$pins / [ord::dbu_to_microns [$master getWidth]] >= $place(pin_density)} { lappend dense [$master getName] }
        }
    }
    set_placement_padding -masters $dense -left 1 -right 1
}

# Scale the estimate of signal wires
# Multiplies the set-up's unit resistance and capacitance of signal wires for the placement
# estimate; factors of 1 restore the set-up's values.
proc scale_signal_wires {r_factor c_factor} {
    global tech
    set channel [open $tech(rc)]
    set text [read $channel]
    close $channel
    if {![regexp -line {^set_wire_rc -signal -resistance (\S+) -capacitance (\S+)$} $text -> r c]} {
        error "no signal wire RC in $tech(rc)"
    }
    set_wire_rc -signal -resistance [expr {$r * $r_factor}] -capacitance [expr {$c * $c_factor}]
    puts "signal wires estimated at $r_factor times the unit resistance and $c_factor times the capacitance"
}

proc allow_vt {flavours} {
    global tech
    foreach flavour $flavours {
        set suffix [dict get {LVT L RVT R SLVT SL} $flavour]
        unset_dont_use [get_lib_cells */*_ASAP7_75t_$suffix]
    }
    set_dont_use $tech(cells,dont_use)
}

# Report timing for a stage
proc report_stage {stage} {
    global reports
    set file $reports/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $file
    report_checks -path_delay min -group_path_count 3 -digits 1 >> $file
    report_tns -digits 1 >> $file
    report_wns -digits 1 >> $file
    report_worst_slack -max -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
    puts [format "%s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $stage $setup $total $hold]
    set counts [dict create L 0 R 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} { dict incr counts $flavour }
    }
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    puts [format "%s: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $stage $cells \
              [expr {100.0 * [dict get $counts L] / $cells}] [expr {100.0 * [dict get $counts R] / $cells}] \
              [expr {100.0 * [dict get $counts SL] / $cells}]]
    report_design_area
    report_cell_usage -verbose -file $reports/$stage.cells.rpt
}
