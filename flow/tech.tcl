# ASAP7 technology set-up

set kit $env(FLOW_HOME)/platforms/asap7
set out [lindex $argv 0]
if {$out eq ""} { error "usage: tclsh flow/tech.tcl OUT_DIR" }

proc need {path} {
    if {![file exists $path]} { error "kit file missing: $path" }
    return $path
}

# Start from an empty folder
file delete -force $out
file mkdir $out/lib $out/lef $out/cells
puts "tech: kit $kit"

# Link libraries by corner and Vt
set corners {SS TT FF}
set flavours {LVT L RVT R SLVT SL}
set groups {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
            SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib}
set setup {}
foreach corner $corners {
    foreach {vt tag} $flavours {
        file mkdir $out/lib/$corner/$vt
        set files {}
        foreach group $groups {
            set name asap7sc7p5t_[format $group $vt $corner]
            file link -symbolic $out/lib/$corner/$vt/$name [need $kit/lib/NLDM/$name]
            lappend files $out/lib/$corner/$vt/$name
        }
        dict set setup lib,$corner,$vt $files
    }
}

# Link macro views, typical only
set macros {fakeram7_64x256 fakeram_256x64 fakeram7_256x32 fakeram_256x128}
file mkdir $out/lib/macro
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
    file link -symbolic $out/lib/macro/$macro.lib [need $kit/lib/NLDM/$macro.lib]
    file link -symbolic $out/lef/$macro.lef [need $kit/lef/$macro.lef]
    lappend macro_libs $out/lib/macro/$macro.lib
    lappend macro_lefs $out/lef/$macro.lef
}

# Link technology and cell LEFs
file link -symbolic $out/lef/tech.lef [need $kit/lef/asap7_tech_1x_201209.lef]
set cell_lefs {}
foreach {vt tag} $flavours {
    set name asap7sc7p5t_28_${tag}_1x_220121a.lef
    file link -symbolic $out/lef/$name [need $kit/lef/$name]
    lappend cell_lefs $out/lef/$name
}

# Collect cell names from Liberty and LEF
proc liberty_cells {path} {
    set channel [open $path rb]
    if {[string match *.gz $path]} { zlib push gunzip $channel }
    set text [read $channel]
    close $channel
    return [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $text]
}
set logic_cells {}
foreach corner {SS} {
    foreach {vt tag} $flavours {
        foreach path [dict get $setup lib,$corner,$vt] {
            foreach {match name} [liberty_cells $path] { lappend logic_cells $name }
        }
    }
}
set physical_cells {}
foreach path $cell_lefs {
    set channel [open $path]
    foreach {match name} [regexp -all -inline -line {^MACRO\s+(\S+)} [read $channel]] { lappend physical_cells $name }
    close $channel
}
puts "tech: [llength $logic_cells] cells in Liberty, [llength $physical_cells] in LEF"

proc pick {names patterns} {
    set found {}
    foreach name $names {
        foreach pattern $patterns {
            if {[string match $pattern $name]} { lappend found $name; break }
        }
    }
    return [lsort -unique $found]
}

proc exact {names wanted} {
    foreach name $wanted {
        if {$name ni $names} { error "cell $name is not in the kit" }
    }
    return $wanted
}

# Bar weak cells and flops without a scan twin
# The xp and x1p sizes are the kit's own congestion list. DFFHQx4 and DFFLQx4 have Q where their
# scan twins have QN, and DFFASRHQNx1 has no scan twin at all, so none of them may enter the netlist.
set dont_use [pick $logic_cells {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*}]

# Keep scan flops and clock gates out of synthesis
# The RTL instantiates its clock gates, and the scan stage adds the scan flops.
set synth_dont_use [lsort -unique [concat $dont_use [pick $logic_cells {SDF*_ASAP7_75t_* ICG*_ASAP7_75t_*}]]]

# Name the special cell lists
set clock_cells [exact $logic_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}]
set hold_cells [exact $logic_cells {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R}]
set tie_cells [exact $logic_cells {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}]
set tap_cells [exact $physical_cells {TAPCELL_ASAP7_75t_L}]
set fill_cells [exact $physical_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                                       DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}]
set scan_pairs {}
foreach size {1 2 3} {
    foreach edge {H L} {
        set pair [exact $logic_cells [list DFF${edge}QNx${size}_ASAP7_75t_L SDF${edge}x${size}_ASAP7_75t_L]]
        lappend scan_pairs {*}$pair
    }
}

foreach {list values} [list dont_use $dont_use synth_dont_use $synth_dont_use clock $clock_cells hold $hold_cells \
                            tie $tie_cells tap $tap_cells fill $fill_cells scan_pairs $scan_pairs] {
    set channel [open $out/cells/$list.txt w]
    puts $channel [join $values \n]
    close $channel
    puts "tech: [format %-15s $list] [llength $values] cells"
}

# Write tracks from the kit's pattern
set channel [open [need $kit/openRoad/make_tracks.tcl]]
set tracks [regexp -all -inline -line {^make_tracks\s+M\d.*$} [read $channel]]
close $channel
set channel [open $out/tracks.tcl w]
puts $channel [join $tracks \n]
close $channel

# Derive unit RC per layer from the kit's extraction rules
# The kit's setRC.tcl is a fit to other designs, so only its via resistances are kept. Every
# layer's resistance and capacitance come from a calibration layout extracted with the rules.
set env(CALIBRATION_KIT) $kit
set env(CALIBRATION_DIR) $out
need $kit/rcx_patterns.rules
if {[catch {exec openroad -no_init -exit [file dirname [info script]]/rc_calibrate.tcl > $out/rc_calibrate.log 2>@1} message]} {
    error "unit RC calibration failed, see $out/rc_calibrate.log: $message"
}
set channel [open $out/rc_calibrate.log]
foreach line [split [read $channel] \n] {
    if {[string match {rc-calibrate: *} $line]} { puts "tech: [string range $line 14 end]" }
}
close $channel
set channel [open $out/rc_layers.tcl]
set rc [split [string trim [read $channel]] \n]
close $channel
if {![file exists $out/rc_fill.tcl]} { error "unit RC calibration wrote no fill table, see $out/rc_calibrate.log" }

# Average the signal layers for unrouted nets
set layer_r {}
set layer_c {}
foreach line $rc {
    if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)$} $line -> name r c]} {
        lappend layer_r $r
        lappend layer_c $c
    }
}
if {[llength $layer_r] != 6} { error "calibration gave [llength $layer_r] of the six signal layers" }
lappend rc [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E" \
                [expr {[tcl::mathop::+ {*}$layer_r] / 6}] [expr {[tcl::mathop::+ {*}$layer_c] / 6}]]

# Keep the kit's via resistances
set channel [open [need $kit/setRC.tcl]]
set vias [regexp -all -inline -line {^set_layer_rc\s+-via\s.*$} [read $channel]]
close $channel
if {![llength $vias]} { error "no via resistance in $kit/setRC.tcl" }
lappend rc {*}$vias

# Clock nets are routed on M5 and above, so estimate them with M5 rather than an average
lappend rc "set_wire_rc -clock -layer M5"
set channel [open $out/rc.tcl w]
puts $channel [join $rc \n]
close $channel
puts "tech: wrote $out/rc.tcl"

# Write the variables that every stage reads
set channel [open $out/tech.tcl w]
puts $channel "# Generated by flow/tech.tcl from $kit"
puts $channel [list set tech(kit) $kit]
puts $channel [list set tech(site) asap7sc7p5t]
puts $channel [list set tech(tech_lef) $out/lef/tech.lef]
puts $channel [list set tech(cell_lefs) $cell_lefs]
puts $channel [list set tech(macro_lefs) $macro_lefs]
puts $channel [list set tech(macro_libs) $macro_libs]
puts $channel [list set tech(macros) $macros]
foreach corner $corners {
    foreach {vt tag} $flavours {
        puts $channel [list set tech(lib,$corner,$vt) [dict get $setup lib,$corner,$vt]]
    }
}
puts $channel [list set tech(corner,SS) {voltage 0.63 temperature 100}]
puts $channel [list set tech(corner,TT) {voltage 0.70 temperature 0}]
puts $channel [list set tech(corner,FF) {voltage 0.77 temperature 25}]
foreach list {dont_use synth_dont_use clock hold tie tap fill scan_pairs} {
    puts $channel [list set tech(cells,$list) [split [string trim [read [set file [open $out/cells/$list.txt]]]] \n]]
    close $file
}
puts $channel [list set tech(tie_high) {TIEHIx1_ASAP7_75t_L H}]
puts $channel [list set tech(tie_low) {TIELOx1_ASAP7_75t_L L}]
puts $channel [list set tech(signal_layers) {M2 M7}]
puts $channel [list set tech(clock_layers) {M4 M7}]
puts $channel [list set tech(tap_distance) 25]
puts $channel [list set tech(tracks) $out/tracks.tcl]
puts $channel [list set tech(rc) $out/rc.tcl]
puts $channel [list set tech(rc_fill) $out/rc_fill.tcl]
close $channel
puts "tech: wrote $out/tech.tcl"
