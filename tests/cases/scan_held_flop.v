// Scan chains with one flop held out of shift

module fetlar_qfp (clk, ring_clk, rst_n, ring_rst_n, scan_en, scan_in, scan_out);
  input clk;
  input ring_clk;
  input rst_n;
  input ring_rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0, a1, a2, b0, b1, b2, b3, tie;

  // Chain 0, three clk flops through a hold buffer
  SDFHx1_ASAP7_75t_L a_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L a_1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
  BUFx2_ASAP7_75t_L a_hold (.A(a1), .Y(a2));
  SDFHx1_ASAP7_75t_L a_2 (.CLK(clk), .D(a1), .SE(scan_en), .SI(a2), .QN(scan_out[0]));

  // Chain 1, four ring_clk flops, the third with its scan enable tied low
  SDFHx1_ASAP7_75t_L b_0 (.CLK(ring_clk), .D(ring_rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L b_1 (.CLK(ring_clk), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
  TIELOx1_ASAP7_75t_L b_tie (.L(tie));
  SDFHx1_ASAP7_75t_L b_2 (.CLK(ring_clk), .D(tie), .SE(tie), .SI(b1), .QN(b2));
  SDFHx1_ASAP7_75t_L b_3 (.CLK(ring_clk), .D(b2), .SE(scan_en), .SI(b2), .QN(b3));
  INVx1_ASAP7_75t_L b_out (.A(b3), .Y(scan_out[1]));
endmodule
