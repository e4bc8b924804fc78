# Clocks of the late port register case

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_input_delay -clock clk 100 [get_ports in_data]
set_output_delay -clock clk 100 [get_ports out_data]
set_input_delay -clock ring_clk 100 [get_ports ring_in]
set_output_delay -clock ring_clk 100 [get_ports ring_out]
