// Configuration capture

module qfp_config_sync (
  input  logic       clk,
  input  logic       rst_logic,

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
      if (reset_acknowledge_seen) begin
        reset_status <= 1'b0;
        if (acknowledge_cleared) begin
          reset_pending <= 1'b0;
        end
      end
    end else if (reset_pending && !reset_acknowledge_seen) begin
      reset_status <= 1'b1;
    end
  end

  // Note a low acknowledge sampled after the status rose
  always_ff @(posedge clk) begin
    status_delayed <= reset_status;

    if (!reset_status) begin
      acknowledge_cleared <= 1'b0;
    end else if (status_delayed && !reset_acknowledge_seen) begin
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
