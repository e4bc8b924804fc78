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

# Slew and capacitance are repaired on scaled signal wires
# Repaired on the placement estimate alone, run r22 reached sign-off with 2,122 pins over the slew
# limit at SS. Its extraction gave the nets of 4 fF and more 1.6 times the estimate's resistance
# (scripts/wire_scale_fit.py), and the nets over the limit are those whose routes run longer than
# the estimate: scaled by the fitted 1.05 in capacitance, the repair left 2,386 pins over the
# limit on the first global route (run r27), scaled by 1.5 it left 693 (run r23). So the repair
# sees the fitted resistance and run r23's capacitance factor, a trial value that is not fitted.
# Setup and hold below are repaired on the unscaled estimate, as in run r22, since the repair
# of setup on scaled wires took 84 minutes at three threads (runs r23 and r27).
scale_signal_wires $cts(design_resistance_scale) $cts(design_capacitance_scale)
estimate_parasitics -placement
repair_design
puts [format "cts: scan enable and other nets repaired for slew, capacitance and fanout on scaled wires, %d pins over the slew limit and %d over the capacitance limit left" \
          [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
scale_signal_wires 1 1

# Time the stitched design
# The port budgets count from the registers' mean arrival, so the constraints are read again.
read_constraints $design(func_sdc)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage cts_stitched
report_clock_skew -digits 1 >> $reports/cts.skew.rpt

# Repair setup, then hold
# Both run to the end: a stage that leaves misses says so in its log and report, and one whose
# hold repair runs out of buffers fails, since the misses then belong to the tree.
allow_vt $place(repair_vt)
repair_timing -setup -setup_margin $cts(setup_margin) -max_passes $cts(repair_passes) \
    -repair_tns $place(repair_tns) -skip_buffer_removal -verbose
puts [format "cts: setup repair left WNS %.1f ps on %d endpoints" \
          [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::endpoint_violation_count max]]

# The shift mode's scan paths are timed in functional mode too, since the flip-flops' scan
# input checks hold whatever the scan enable, so one repair covers both modes.
# The margin here is 5 ps, below the stage's own 15 ps. On the frozen RTL's stitched tree (run
# r08) most endpoints short of 15 ps were scan links within one leaf, from a flip-flop's output
# to its neighbour's scan input a few microns away, with some 12 ps of slack after the 8 ps
# uncertainty. Both clock pins share the whole tree, and routing can only make such a link
# slower, so the wider margin bought buffers that routing does not need. The 5 ps left covers
# the routed clock wires, which the placement estimate does not see.
set hold_margin 5
puts "cts: [sta::endpoint_violation_count min] endpoints short of hold before repair"
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $cts(hold_buffer_percent) -verbose} message]} {
    write_db $run_dir/cts/cts-failed.odb
    error "hold repair stopped with [sta::endpoint_violation_count min] endpoints short: $message"
}
puts [format "cts: hold repair left WNS %.1f ps on %d endpoints" \
          [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::endpoint_violation_count min]]
detailed_placement
check_placement

estimate_parasitics -placement
report_stage cts
report_clock_skew -digits 1 >> $reports/cts.skew.rpt

write_db $run_dir/cts/cts.odb
puts "cts: wrote $run_dir/cts/cts.odb"
