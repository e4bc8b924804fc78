// Configuration capture

module qfp_config_sync (
  input  logic       clk,
  input  logic       rst_logic,
  input  logic       ring_rst_n,

  // From the ring node
  input  logic       config_request,
  input  logic       config_hold_role,
  input  logic [4:0] config_hold_enable,
  output logic       config_acknowledge,

  // Reset status for the ring node
  output logic       reset_status,
  input  logic       reset_acknowledge,
  output logic       reset_reporting,

  // Configuration in force
  output logic       config_role,
  output logic [4:0] config_enable,
  output logic       config_loaded
);

  logic reset_acknowledge_seen;
  logic ring_reset_seen;
  logic ring_reset_held;
  logic acknowledge_high;
  logic reset_pending;
  logic status_delayed;
  logic acknowledge_cleared;
  logic request_seen;
  logic request_armed;
  logic capture;

  // Synchronize the acknowledge of the reset status
  // It has no reset, so that an acknowledge left over from the previous report
  // is still seen after a clk reset.
  qfp_sync u_reset_acknowledge_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(reset_acknowledge),
    .sync_out(reset_acknowledge_seen)
  );

  // Take the acknowledge as low while the ring domain is in reset
  // A ring node that has not been clocked since power-up holds an unknown
  // acknowledge, and a ring reset clears it. The extra cycle covers the
  // acknowledge falling at the same ring_clk edge as ring_rst_n rises.
  qfp_sync u_ring_reset_sync (
    .clk     (clk),
    .rst     (1'b0),
    .async_in(~ring_rst_n),
    .sync_out(ring_reset_seen)
  );

  always_ff @(posedge clk) begin
    ring_reset_held <= ring_reset_seen;
  end

  assign acknowledge_high = reset_acknowledge_seen & ~ring_reset_seen & ~ring_reset_held;

  // Report every reset to the ring domain
  // The status rises with the reset and stays up until the ring node has
  // acknowledged it after the reset. An acknowledge not seen low since the
  // status rose may be left over from the previous report, so the status then
  // drops without clearing the report and rises again once the acknowledge is low.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      reset_status  <= 1'b1;
      reset_pending <= 1'b1;
    end else if (reset_status) begin
      if (acknowledge_high) begin
        reset_status <= 1'b0;
        if (acknowledge_cleared) begin
          reset_pending <= 1'b0;
        end
      end
    end else if (reset_pending && !acknowledge_high) begin
      reset_status <= 1'b1;
    end
  end

  // Note a low acknowledge sampled after the status rose
  always_ff @(posedge clk) begin
    status_delayed <= reset_status;

    if (!reset_status) begin
      acknowledge_cleared <= 1'b0;
    end else if (status_delayed && !acknowledge_high) begin
      acknowledge_cleared <= 1'b1;
    end
  end

  assign reset_reporting = reset_status | reset_pending;

  // Synchronize the request
  qfp_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk     (clk),
    .rst     (rst_logic),
    .async_in(config_request),
    .sync_out(request_seen)
  );

  // Arm on a low request once the reset is reported
  // A request found high then may have been raised before the reset, or never
  // clocked since power-up, so only one that rises later is taken.
  always_ff @(posedge clk) begin
    if (rst_logic || reset_reporting) begin
      request_armed <= 1'b0;
    end else if (!request_seen) begin
      request_armed <= 1'b1;
    end
  end

  assign capture = request_seen & request_armed & ~config_acknowledge;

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
