# Fetlar-QFP functional mode

# Units are ps and fF, from the cell libraries

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold scan off
# Functional mode keeps scan_en low, which idles the scan muxes and the clock gates' test enables.
set_case_analysis 0 [get_ports scan_en]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further
# The macros have a typical view only, so their arcs take 10% each way at every corner.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x64 */fakeram7_256x32 */fakeram_256x128}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drive and load every port
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the registers' mean clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# Payload input, west
set payload_inputs [get_ports {in_valid in_data[*] in_sop in_len[*] in_space[*] in_tag[*]}]
set_input_delay {*}$clk_outside -max 380 $payload_inputs
set_input_delay {*}$clk_outside -min 0 $payload_inputs
set_output_delay {*}$clk_outside -max 380 [get_ports in_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports in_ready]

# Scan ports, west
# They keep their budget in this mode too, with scan_en held by the case analysis above. Chain 0
# is the ring_clk chain, so its two ports are timed against ring_clk.
set clk_scan_names {}
for {set index 1} {$index < [llength [get_ports {scan_in[*]}]]} {incr index} {
    lappend clk_scan_names "scan_in\[$index\]"
}
set clk_scan_inputs [get_ports [concat scan_en $clk_scan_names]]
set clk_scan_outputs [get_ports [string map {scan_in scan_out} $clk_scan_names]]
set ring_scan_inputs [get_ports {scan_in[0]}]
set ring_scan_outputs [get_ports {scan_out[0]}]
set_input_delay {*}$clk_outside -max 380 $clk_scan_inputs
set_input_delay {*}$clk_outside -min 0 $clk_scan_inputs
set_output_delay {*}$clk_outside -max 380 $clk_scan_outputs
set_output_delay {*}$clk_outside -min 0 $clk_scan_outputs
set_input_delay {*}$ring_outside -max 380 $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max 380 $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs

# Queue ports, east
set queue_inputs [get_ports {q_*_ready}]
set queue_outputs [get_ports {q_*_valid q_*_data[*]}]
set_input_delay {*}$clk_outside -max 450 $queue_inputs
set_input_delay {*}$clk_outside -min 0 $queue_inputs
set_output_delay {*}$clk_outside -max 450 $queue_outputs
set_output_delay {*}$clk_outside -min 0 $queue_outputs

# Transmit bus, south to north
set_input_delay {*}$clk_outside -max 550 [get_ports {tx_in[*]}]
set_input_delay {*}$clk_outside -min 0 [get_ports {tx_in[*]}]
set_output_delay {*}$clk_outside -max 550 [get_ports {tx_out[*]}]
set_output_delay {*}$clk_outside -min 0 [get_ports {tx_out[*]}]

# Register ring, west
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Bound the reset input
# rst_n is asynchronous and enters a two-flop synchronizer only. Its zero input delay only names
# the clock; the bound of one clk period keeps its arrival ahead of the next edge there, and hold
# has no meaning for an asynchronous input.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay -ignore_clock_latency 1000 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Bound ring_rst_n into the clk domain
# ring_rst_n also enters a two-flop synchronizer on clk, which must read the pin even while
# ring_clk is stopped. Its arrival counts the ring budget's outside share, so the bound is that
# share plus one clk period.
set_max_delay -ignore_clock_latency 3000 -from [get_ports ring_rst_n] -to [get_clocks clk]

# Bound the clock domain crossings
# Every path between clk and ring_clk is a four-phase handshake through two-flop synchronizers
# with its data held while the request is up. One clk period keeps the held data settled before
# the synchronized request can be seen on either side; hold has no meaning between these clocks.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
