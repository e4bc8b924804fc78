// Two blocks in a column, joined by the register ring and the transmit bus

module views_top (clk, ring_clk, rst_n, ring_rst_n, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data,
                  tx_in, tx_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input ring_in_valid;
  input [47:0] ring_in_data;
  output ring_out_valid;
  output [47:0] ring_out_data;
  input [575:0] tx_in;
  output [575:0] tx_out;

  wire ring_middle_valid;
  wire [47:0] ring_middle_data;
  wire [575:0] tx_middle;

  fetlar_qfp u_south (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_middle_valid),
    .ring_out_data(ring_middle_data),
    .tx_in(tx_in),
    .tx_out(tx_middle)
  );

  fetlar_qfp u_north (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .ring_in_valid(ring_middle_valid),
    .ring_in_data(ring_middle_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .tx_in(tx_middle),
    .tx_out(tx_out)
  );
endmodule
