# Fetlar-QFP hand-off views

source flow/load.tcl
read_db $run_dir/final/final.odb
set views $run_dir/views
file mkdir $views
set corner [lindex $place(corners) 0]
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]

# Write the corner-free views once
# The SPEF is extracted with the kit's rules, which have one set for every corner.
if {$::env(VIEW) eq "common"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
    write_spef $views/$design(top).spef
    if {![file exists $views/$design(top).spef]} { error "no SPEF written: the database has no routed wires to extract" }
    write_verilog $views/$design(top).v
    write_abstract_lef -bloat_occupied_layers $views/$design(top).lef
    write_sdc -no_timestamp $views/$design(top).sdc
    puts "views: wrote SPEF, netlist, LEF and SDC to $views"
    exit
}

# Write this corner's timing model
# The ports' driving cell is taken off first, since the model would count it into every arc.
read_spef $views/$design(top).spef
set_drive 0 [all_inputs]
write_timing_model -library_name $design(top)_$corner -cell_name $design(top) $views/$design(top)_$corner.lib
puts "views: wrote $views/$design(top)_$corner.lib"
