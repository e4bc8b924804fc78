// Reset synchronizer

module qfp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_ports,
  output logic rst_logic
);

  logic request;
  logic logic_reset;

  // Synchronize both edges of rst_n, so that every reset action starts at a
  // clk edge and the port registers are timed paths.
  qfp_sync #(
    .RESET_VALUE(1'b1)
  ) u_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(~rst_n),
    .sync_out(request)
  );

  always_ff @(posedge clk) begin
    logic_reset <= request;
  end

  // Ports close one cycle before the logic resets and open after it
  assign rst_ports = request | logic_reset;
  assign rst_logic = logic_reset;

endmodule
