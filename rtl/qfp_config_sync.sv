// Configuration capture

module qfp_config_sync (
  input  logic       clk,
  input  logic       rst_logic,

  // From the ring node
  input  logic       config_request,
  input  logic       config_hold_role,
  input  logic [4:0] config_hold_enable,
  output logic       config_acknowledge,

  // Configuration in force
  output logic       config_role,
  output logic [4:0] config_enable,
  output logic       config_loaded
);

  logic request_seen;
  logic capture;

  // Synchronize the request
  // It reads low from a clk reset until seen high, so a capture always finds the
  // ring side's hold register settled.
  qfp_sync #(
    .RESET_VALUE(1'b0)
  ) u_request_sync (
    .clk     (clk),
    .rst     (rst_logic),
    .async_in(config_request),
    .sync_out(request_seen)
  );

  assign capture = request_seen & ~config_acknowledge;

  // Acknowledge and mark loaded
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      config_acknowledge <= 1'b0;
      config_loaded      <= 1'b0;
    end else if (capture) begin
      config_acknowledge <= 1'b1;
      config_loaded      <= 1'b1;
    end else if (!request_seen) begin
      config_acknowledge <= 1'b0;
    end
  end

  // Capture the held configuration
  always_ff @(posedge clk) begin
    if (capture) begin
      config_role   <= config_hold_role;
      config_enable <= config_hold_enable;
    end
  end

endmodule
