# Fetlar-QFP scan shift mode

# Units are ps and fF, from the cell libraries

# clk
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
# The tester drives both shift clocks from one source at the same rate.
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Hold shift
# Shift selects the scan inputs and opens every clock gate, with both resets released.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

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

# Ports of the clk domain
# Chain 0 is the ring_clk chain, so its ports belong to the ring domain.
set clk_scan_names {}
for {set index 1} {$index < [llength [get_ports {scan_in[*]}]]} {incr index} {
    lappend clk_scan_names "scan_in\[$index\]"
}
set clk_inputs [get_ports [concat {in_valid in_data[*] in_sop in_len[*] in_space[*] in_tag[*] scan_en rst_n q_*_ready tx_in[*]} $clk_scan_names]]
set clk_outputs [get_ports [concat {in_ready q_*_valid q_*_data[*] tx_out[*]} [string map {scan_in scan_out} $clk_scan_names]]]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# Ports of the ring domain
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_rst_n scan_in[0]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[0]}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Bound the paths between the two clocks
# No scan chain crosses between clk and ring_clk, and every flip-flop takes its scan input while
# scan_en is held at 1, so the functional data paths between the two domains carry nothing during
# shift, and their hold is not checked. One shift period bounds them, as for any crossing. Every
# path within each clock stays timed, the scan links among them.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
