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
set floorplan(utilization) 0.46
set floorplan(aspect) 1.25
set floorplan(macro_halo) 2.0
set floorplan(channel) 14.0
set floorplan(channel_density) 50
set floorplan(payload_height) 100.0
set floorplan(pin_layer_west) M4
set floorplan(pin_layer_east) M6
set floorplan(pin_layers_bus) {M5 M7}

# Placement
# The setup margin is the one fixed margin of the placement stages, in ps, and is held to at
# most 8% of the clk period.
set place(setup_margin) 40
set place(density) 0.62
set place(corners) {SS FF}
set place(repair_vt) {LVT SLVT}
