# Fetlar-QFP detailed placement

source flow/load.tcl
read_db $run_dir/place/global.odb
read_constraints $design(func_sdc)
set_wires_and_cells
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design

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
check_placement -verbose

estimate_parasitics -placement
report_stage place_detail

write_db $run_dir/place/detail.odb
puts "place: wrote $run_dir/place/detail.odb"
