// Transmit bus pipeline

module qfp_tx_pipe #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] tx_in,
  output logic [WIDTH-1:0] tx_out
);

  logic [WIDTH-1:0] stage_1;

  // Pass the bus through two stages
  // Both stages load in every cycle and have no reset, because the bus belongs to the host path.
  always_ff @(posedge clk) begin
    stage_1 <= tx_in;
    tx_out  <= stage_1;
  end

endmodule
