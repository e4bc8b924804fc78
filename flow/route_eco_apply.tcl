# Fetlar-QFP threshold-voltage swaps on the routed design

source flow/load.tcl
set eco_input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "detail"}]
set eco_output [expr {[info exists ::env(ECO_OUTPUT)] ? $::env(ECO_OUTPUT) : "eco"}]
read_db $run_dir/route/$eco_input.odb
set block [ord::get_db_block]

# Swap the chosen cells
# No global or detailed routing command runs in this session, so the swaps leave every wire alone.
set channel [open $run_dir/route/${eco_output}_swaps.txt]
set swapped 0
while {[gets $channel line] >= 0} {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} { error "cannot swap $name to $master_name" }
    $inst swapMaster $master
    incr swapped
}
close $channel
puts "route: $swapped cells moved to a twin of another threshold voltage"

# Count nets without wires
# Every net with two pins or more must keep its detailed route.
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getITermCount] + [$net getBTermCount] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { error "$unrouted nets have no wires after the swaps" }

# Write the database before extraction
# Extraction rewrites every wire's encoding in the database it reads. Saved after it, run r14's
# database broke corner spacing, end-of-line and enclosure rules and lost M2 shapes in the GDS,
# where the router's own database before extraction was clean; the swaps alone change no wire.
write_db $run_dir/route/$eco_output.odb
puts "route: wrote $run_dir/route/$eco_output.odb"

# Time the result on extracted wires
set ::clock_tree_built 1
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $tech(kit)/rcx_patterns.rules
write_spef $run_dir/route/$eco_output.spef
foreach corner $place(corners) {
    read_spef -corner $corner $run_dir/route/$eco_output.spef
}
report_stage route_$eco_output
