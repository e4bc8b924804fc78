# Fetlar-QFP hand-off views

source flow/load.tcl
read_db $run_dir/final/final.odb
set views $run_dir/views
file mkdir $views
set top $design(top)
set block [ord::get_db_block]
set ::clock_tree_built 1
set view $::env(VIEW)

# Abstract and netlists
if {$view eq "abstract"} {
    # Add the M8 straps to the supply pins
    # The grid's M8 and M9 straps are the block's supply for the level above, but the database
    # holds only the M9 straps as pin shapes, so the M8 straps are added here, in this session
    # only, before the abstract is written.
    set m8 [[ord::get_db_tech] findLayer M8]
    foreach supply {VDD VSS} {
        set bterm [$block findBTerm $supply]
        set straps 0
        foreach swire [[$block findNet $supply] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m8} { continue }
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $m8 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                $bpin setPlacementStatus FIRM
                incr straps
            }
        }
        if {$straps == 0} { error "$supply has no M8 strap" }
        puts "views: $supply pins on M8 and M9, $straps M8 straps added"
    }

    # Write the abstract
    # Every layer that holds a shape is obstructed over the whole block. Signals route on M2 to M7
    # only, so M8 and M9 hold nothing but the supply pins: their obstructions are dropped, and the
    # level above can run its own straps between the block's.
    set raw $views/$top.raw.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set input [open $raw]
    set output [open $views/$top.lef w]
    set in_obstruction 0
    set skip 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*OBS\s*$} $line]} { set in_obstruction 1 }
        if {$in_obstruction && [regexp {^\s*END\s*$} $line]} { set in_obstruction 0 }
        if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
            set skip [expr {$layer in {M8 M9}}]
        }
        if {!$skip || !$in_obstruction} { puts $output $line }
    }
    close $input
    close $output
    file delete $raw
    puts "views: wrote $views/$top.lef"

    # Write the logic netlist without physical cells
    # Fill, decap and tap cells have no Liberty model and no function, so simulation, timing and
    # equivalence take the netlist without them.
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
        if {![llength [get_lib_cells -quiet */$master]]} { lappend physical $master }
    }
    puts "views: physical cells left out of the logic netlist: [join $physical { }]"
    write_verilog -remove_cells $physical $views/$top.v
    puts "views: wrote $views/$top.v"

    # Write the physical netlist with every cell and the supplies
    write_verilog -include_pwr_gnd $views/${top}_physical.v
    puts "views: wrote $views/${top}_physical.v"
    exit
}

# Parasitics
# The kit's extraction rules hold one model for every corner, so the corners' files are one
# extraction written under each corner's name.
if {$view eq "parasitics"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
    set spef $views/${top}_[lindex $::env(VIEW_CORNERS) 0].spef
    write_spef $spef
    if {![file exists $spef]} { error "no SPEF written: the database has no routed wires to extract" }
    foreach corner [lrange $::env(VIEW_CORNERS) 1 end] {
        file copy -force $spef $views/${top}_$corner.spef
    }
    puts "views: wrote SPEF for [join $::env(VIEW_CORNERS) {, }] to $views"
    exit
}

set corner [lindex $place(corners) 0]
read_spef $views/${top}_$corner.spef

# Constraints of one mode
# The port budgets count from the registers' mean clock arrival, so the file is written with
# the extracted parasitics read.
if {$view eq "sdc"} {
    set mode $::env(MODE)
    read_constraints $design(${mode}_sdc)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${top}_$mode.sdc
    puts "views: wrote $views/${top}_$mode.sdc"
    exit
}

# Timing model of one corner
# The model counts the ports' driving cell into every arc, the clock's too, so the functional
# constraints are read without their set_driving_cell.
if {$view eq "liberty"} {
    set sdc $views/func_undriven_$corner.sdc
    set input [open $design(func_sdc)]
    set output [open $sdc w]
    puts $output [regsub -all -line {^set_driving_cell .*$} [read $input] {}]
    close $input
    close $output
    read_constraints $sdc
    file delete $sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
    puts "views: wrote $views/${top}_$corner.lib"
    exit
}

error "unknown view $view"
