# Clocks of the two-block top

# Units are ps and fF, from the cell libraries

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# Time the clocks as built
# The clock ports get no driving cell: a top's tree reaches each block, and a buffer driving both
# blocks' clock pins would only time that buffer.
set_propagated_clock [all_clocks]

# Top ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {rst_n ring_rst_n ring_in_valid ring_in_data[*] tx_in[*]}]
set_load 5 [all_outputs]
set_input_delay -clock clk -max 550 [get_ports {tx_in[*]}]
set_input_delay -clock clk -min 0 [get_ports {tx_in[*]}]
set_output_delay -clock clk -max 550 [get_ports {tx_out[*]}]
set_output_delay -clock clk -min 0 [get_ports {tx_out[*]}]
set_input_delay -clock ring_clk -max 2000 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_input_delay -clock ring_clk -min 0 [get_ports {ring_in_valid ring_in_data[*] ring_rst_n}]
set_output_delay -clock ring_clk -max 2000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay -clock ring_clk -min 0 [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay -clock clk 0 [get_ports rst_n]
set_false_path -from [get_ports rst_n]
