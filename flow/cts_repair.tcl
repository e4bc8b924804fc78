# Fetlar-QFP repair after the clock tree and the scan chains

source flow/load.tcl
read_db $run_dir/scan/stitched.odb
set_wires_and_cells
set block [ord::get_db_block]

# Repair the scan enable
# Both modes hold scan_en constant, so a repair under either constraint set leaves its net alone,
# and the one port then drives every flip-flop's scan enable through a few long wires. Capture
# cycles switch it, so it is repaired here with its case analysis taken off.
set ::clock_tree_built 1
read_constraints $design(func_sdc)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
puts "cts: scan enable and other nets repaired for slew, capacitance and fanout"

# Time the stitched design
# The port budgets count from the registers' mean arrival, so the constraints are read again.
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_stitched
report_clock_skew -digits 1 >> $reports/cts.skew.rpt

# Repair setup, then hold
# Each pass here retimes the propagated tree, and on the frozen RTL's tree (run r08) the first
# pass had not ended after 20 minutes at WNS -130 ps, where clock-gating checks lead: a gate
# is clocked some 300 ps ahead of the registers that make its enable. So a design that misses by
# more than 100 ps goes on without setup repair; its misses are for an ECO on the routed design.
set passes 60
set limit 100
allow_vt $place(repair_vt)
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst > -$limit} {
    repair_timing -setup -setup_margin $cts(setup_margin) -max_passes $passes \
        -repair_tns $place(repair_tns) -skip_buffer_removal
} else {
    puts [format "cts: setup repair skipped at WNS %.1f ps" $worst]
}

# Repair hold within the buffer budget
# A tree whose branches spread too far leaves more hold misses than the budget covers, and the
# repair then stops with an error. The stage goes on with what is left, which the report shows.
# The shift mode's scan paths are timed in functional mode too, since the flip-flops' scan
# input checks hold whatever the scan enable, so one repair covers both modes.
# The margin here is 5 ps, below the stage's own 15 ps. On the frozen RTL's stitched tree (run
# r08) most endpoints short of 15 ps were scan links within one leaf, from a flip-flop's output
# to its neighbour's scan input a few microns away, with some 12 ps of slack after the 8 ps
# uncertainty. Both clock pins share the whole tree, and routing can only make such a link
# slower, so the wider margin bought buffers that routing does not need. The 5 ps left covers
# the routed clock wires, which the placement estimate does not see.
set hold_margin 5
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $cts(hold_buffer_percent)} message]} {
    puts "cts: hold repair stopped: $message"
}
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1 >> $reports/cts.skew.rpt

write_db $run_dir/cts/cts.odb
puts "cts: wrote $run_dir/cts/cts.odb"
