# Fetlar-QFP detailed placement

source flow/load.tcl
read_db $run_dir/place/global.odb
read_constraints $design(func_sdc)
set_wires_and_cells
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

# Size up flip-flops on wide nets
# Timing repair sizes gates but leaves flip-flops alone, so a scan flip-flop that drives five or
# more loads gets the x3 output stage, which costs 8% more area. At x1 such a flip-flop took
# about 140 ps from clock to output at 17 fF at SS.
set flop_fanout 5
set sized 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^SDFHx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> flavour]} continue
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] - 1 < $flop_fanout} continue
    replace_cell [$inst getName] SDFHx3_ASAP7_75t_$flavour
    incr sized
}
puts "place: $sized flip-flops sized up to x3"

# Repair setup at the placement margin
# The number of passes is bounded, so that a design far from closure still reaches its later
# stages, where the report shows what is left. Buffer removal is skipped: on a wide buffered net
# it spends minutes on each endpoint estimating slews.
allow_vt $place(repair_vt)
repair_timing -setup -setup_margin $place(setup_margin) -max_passes $place(repair_passes) \
    -repair_tns $place(repair_tns) -skip_buffer_removal

# Legalize
# The reach is wider than the default so that a crowded spot costs displacement rather than the
# run. A failed run keeps its database.
if {[catch {detailed_placement -max_displacement {108 108}} message]} {
    write_db $run_dir/place/detail-failed.odb
    error $message
}
optimize_mirroring

# Repair what legalization moved
# Legalization moves cells by up to 19 um, which cost the worst path 65 ps on this block, so a
# short repair follows and its changes are legalized within a narrow reach.
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin) -max_passes 100 -repair_tns 10 \
    -skip_buffer_removal
detailed_placement -max_displacement {20 20}
check_placement -verbose

estimate_parasitics -placement
report_stage place_detail

write_db $run_dir/place/detail.odb
puts "place: wrote $run_dir/place/detail.odb"
