# Fetlar-QFP flow settings

set design(top) fetlar_qfp
set design(func_sdc) constraints/func.sdc
set design(shift_sdc) constraints/shift.sdc

# Synthesis
# ABC maps for delay against the logic left in a 1000 ps cycle at SS after clock-to-output,
# setup and uncertainty.
set synth(corner) SS
set synth(vt) LVT
set synth(abc_delay) 780

# Floorplan
# The core is fixed at RTL freeze: 5,227 sites by 837 rows, derived in the plan.
set floorplan(core_width) 282.258
set floorplan(core_height) 225.990
set floorplan(macro_halo) 2.0
set floorplan(channel) 14.0
set floorplan(channel_density) 50
set floorplan(payload_height) 100.0
set floorplan(pin_layer_west) M4
set floorplan(pin_layer_east) M6
set floorplan(pin_layers_bus) {M5 M7}

# Scan flip-flops
set scan(strong_flop) SDFHx4_ASAP7_75t_L
set scan(strong_pattern) {u_tx.stage_1*}

# Placement
# The setup margin is the one fixed margin of the placement stages, in ps, and is held to at
# most 8% of the clk period.
set place(setup_margin) 40
set place(density) 0.62
set place(pin_density) 12
set place(corners) {SS FF}
set place(repair_vt) {LVT SLVT}
set place(repair_passes) 200
set place(repair_tns) 20

# Scan chains
# A chain's order runs through radial bands of this width, seen from the scan pins.
set scan(max_length) 400
set scan(band) 4.0

# Clock tree
# Every register hangs on a leaf driver, a copy of its clock gate or a leaf buffer, that clocks
# one compact cluster, and the builder balances the tree above the leaf drivers. An SRAM clock
# pin takes 25 fF, so its leaf buffer is the stronger one.
set cts(leaf_size) 16
set cts(leaf_span) 20.0
set cts(gate_cell) ICGx4_ASAP7_75t_L
set cts(leaf_buffer) BUFx6f_ASAP7_75t_L
set cts(sram_buffer) BUFx12f_ASAP7_75t_L
set cts(enable_fanout) 12
set cts(enable_buffer) BUFx6f_ASAP7_75t_L
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(trunk_spacing) 45.0
set cts(trunk_layers) {M6 M7}
set cts(setup_margin) 40
set cts(hold_margin) 15
set cts(hold_buffer_percent) 20

# A port register's leaf is corrected when it lies on the same side of the mean at SS and FF and
# beyond this share of the 5% limit at one of them, in rounds, with leaf buffers of about this
# many ps at the fast corner. The stage stops on a register beyond the plan's figure.
set cts(port_aim_share) 0.4
set cts(port_limit) 30.0
set cts(port_delay_step) 20
set cts(port_rounds) 3

# Repair after the tree
# Slew and capacitance are repaired on signal wires scaled by these factors (resistance fitted to
# run r22's extraction, capacitance from run r23's trial; see flow/cts_repair.tcl).
set cts(repair_passes) 100
set cts(design_resistance_scale) 1.6
set cts(design_capacitance_scale) 1.5

# Routing
# M2 and M3 carry the cells' pin access, so global routing leaves more of them free. The other
# horizontal layers, M4 and M6, keep 10% free: at 20%, run r28's first global route sent resolver
# nets over routes three to five times their pin box through horizontal congestion (-215.8 ps);
# at 10% the same tree read -30.2 ps (probe D in run r28's record), and run r31 routed it in detail, clean
# after fourteen passes.
set route(adjustment) {M2 0.5 M3 0.4 M4 0.1 M5 0.2 M6 0.1 M7 0.2}
set route(setup_margin) 20
set route(repair_passes) 100
# Hold is repaired at global route only where it misses. The repair there takes one endpoint per
# iteration, and each iteration reroutes its nets: with a 5 ps margin run r28's first round took 832
# endpoints (293 short) in about 80 minutes, and its second round mended about one endpoint a minute
# and had not ended after nearly three hours. Without a margin, trial t31 on the same tree took 166
# endpoints in under ten minutes. The routed repair takes the rest to its own margin.
set route(hold_margin) 0
set route(hold_buffer_percent) 4
set route(congestion_iterations) 100
set route(drc_iterations) 64

# Repair on the routed design
# Short paths are slowed in rounds of at most this many paths, to a small margin, by cells that
# keep this much setup slack.
set eco(repair_passes) 50
set eco(hold_rounds) 30
set eco(hold_paths) 2000
set eco(hold_margin) 2
set eco(hold_setup_margin) 25
# Registers that launch the paths below this slack, at most this many paths, may move to SLVT
# where the slack through them gains this much.
set eco(launch_margin) 5
set eco(launch_paths) 200
set eco(launch_gain) 1

# Patch on the routed design
# After the swaps, slew and capacitance are repaired to 10% inside their limits, setup to a 5 ps
# margin and hold to the swap stage's 2 ps, with at most 1% of the cells in buffers; new and
# changed nets are estimated on signal wires scaled as in the buffered repair below. On run r31's
# database a 4 ps hold margin took 1,225 buffers, where 2 ps was reached after 11 (trial t35).
set patch(slew_margin) 10
set patch(cap_margin) 10
set patch(setup_margin) 5
set patch(repair_passes) 50
set patch(hold_margin) 2
set patch(hold_buffer_percent) 1
set patch(wire_resistance_scale) 1.6
set patch(wire_capacitance_scale) 1.05
# The patch is routed in detail from the kept wires; an attempt that stops on a pin without an
# access point is followed by another with that pin's net cleared as well, and attempt number
# route_attempts routes the whole block along its guides (run r32: 2 h 8 min).
set patch(route_attempts) 4

# Repeaters on long wires of the patched design
# Endpoints below a 10 ps margin may get a repeater on each wire of their worst path with at least
# 8 ps of extracted delay, driving the sinks within 10 um of the path's sink, at least 20 um from
# the driver, at most 20 in all; a wire with sinks beyond those only if it has at most 8 sinks, so
# that no wide fan-out net is routed again (the patches' routes of the resolver's state fan-out
# nets cost run r36 its setup). Each is tried as a BUFx6f, BUFx12f and BUFx16f at 10%, 20% and
# 35% of the way from the driver, and kept if the endpoint gains 3 ps on the estimate and the
# total negative slack falls by no more than 1 ps.
set mend(margin) 10
set mend(wire_delay) 8
set mend(group_radius) 10
set mend(distance) 20
set mend(max_repeaters) 20
set mend(buffer_cells) {BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set mend(fractions) {0.1 0.2 0.35}
set mend(min_gain) 3
set mend(max_sinks) 8
set mend(tns_loss) 1

# Buffered repair on the routed design
# Slew and capacitance to 10% inside their limits, setup to zero, hold to a small margin with at
# most 1% of the cells in buffers (run r24: 56 endpoints short of hold before it).
set rebuffer(slew_margin) 10
set rebuffer(cap_margin) 10
set rebuffer(setup_margin) 0
set rebuffer(repair_passes) 50
set rebuffer(hold_margin) 5
set rebuffer(hold_buffer_percent) 1
# New and changed nets are estimated on signal wires scaled to run r22's extraction (see
# flow/route_buffer.tcl).
set rebuffer(wire_resistance_scale) 1.6
set rebuffer(wire_capacitance_scale) 1.05
