// Register ring node

module qfp_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // Configuration crossing
  output logic        config_request,
  output logic        config_hold_role,
  output logic [4:0]  config_hold_enable,
  input  logic        config_acknowledge,

  // Snapshot crossing
  output logic        snapshot_request,
  output logic [4:0]  snapshot_address,
  input  logic        snapshot_acknowledge,
  input  logic [31:0] snapshot_value,

  // Reset status of the clk domain
  input  logic        reset_status,
  output logic        reset_acknowledge
);

  localparam logic [2:0] OPERATION_READ     = 3'd0;
  localparam logic [2:0] OPERATION_WRITE    = 3'd1;
  localparam logic [2:0] OPERATION_SNAPSHOT = 3'd2;
  localparam logic [2:0] OPERATION_FETCH    = 3'd3;
  localparam logic [2:0] OPERATION_OK       = 3'd4;
  localparam logic [2:0] OPERATION_BUSY     = 3'd5;
  localparam logic [2:0] OPERATION_ERROR    = 3'd6;

  localparam logic [6:0] ADDRESS_ROLE   = 7'h40;
  localparam logic [6:0] ADDRESS_ENABLE = 7'h41;
  localparam logic [6:0] ADDRESS_ID     = 7'h42;
  localparam logic [6:0] COUNTERS       = 7'h11;

  localparam logic [31:0] BLOCK_ID = 32'h0051_4650;

  logic        ring_reset;
  logic [5:0]  hop;
  logic [2:0]  operation;
  logic [6:0]  address;
  logic [4:0]  value;
  logic        request_slot;
  logic        take;

  logic        role;
  logic [4:0]  enable;
  logic        config_dirty;
  logic        config_start;
  logic        config_acknowledge_seen;

  logic        snapshot_busy;
  logic        snapshot_done;
  logic        snapshot_acknowledge_seen;
  logic        reset_status_seen;
  logic        clk_reset_seen;

  logic [2:0]  response_operation;
  logic [31:0] response_data;
  logic        role_write;
  logic        enable_write;
  logic        snapshot_start;

  assign ring_reset = ~ring_rst_n;

  // Synchronize the clk side's levels
  // Both acknowledges read as high from a ring reset until they are seen low, so a
  // transfer that the clk side still holds is never taken for a new one.
  qfp_sync #(
    .RESET_VALUE(1'b1)
  ) u_config_acknowledge_sync (
    .clk     (ring_clk),
    .rst     (ring_reset),
    .async_in(config_acknowledge),
    .sync_out(config_acknowledge_seen)
  );

  qfp_sync #(
    .RESET_VALUE(1'b1)
  ) u_snapshot_acknowledge_sync (
    .clk     (ring_clk),
    .rst     (ring_reset),
    .async_in(snapshot_acknowledge),
    .sync_out(snapshot_acknowledge_seen)
  );

  // Track the clk side's reset status through ring resets
  // It follows the clk side without a reset, so the first word after a ring
  // reset already sees whether the clk domain is reporting a reset.
  qfp_sync u_reset_status_sync (
    .clk     (ring_clk),
    .rst     (1'b0),
    .async_in(reset_status),
    .sync_out(reset_status_seen)
  );

  // Synchronize rst_n
  qfp_sync u_clk_reset_sync (
    .clk     (ring_clk),
    .rst     (1'b0),
    .async_in(~rst_n),
    .sync_out(clk_reset_seen)
  );

  // Acknowledge the reset status
  // The acknowledge rises no earlier than the edge that drops both requests, so
  // a request that the clk side sees low after the acknowledge is never one from
  // before its reset. It stays low while rst_n is low, which gives the clk side
  // a defined low to note during its reset even where the status was sampled
  // before clk ran, and a ring reset clears it too.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reset_acknowledge <= 1'b0;
    end else begin
      reset_acknowledge <= reset_status_seen & ~clk_reset_seen;
    end
  end

  // Split the word
  assign hop       = ring_in_data[47:42];
  assign operation = ring_in_data[41:39];
  assign address   = ring_in_data[38:32];
  assign value     = ring_in_data[4:0];

  assign request_slot = ~operation[2] & (hop == 6'd0);
  assign take         = ring_in_valid & request_slot;

  // Answer a request
  always_comb begin
    response_operation = OPERATION_ERROR;
    response_data      = 32'd0;
    role_write         = 1'b0;
    enable_write       = 1'b0;
    snapshot_start     = 1'b0;

    case (operation)
      OPERATION_READ: begin
        if (address == ADDRESS_ROLE) begin
          response_operation = OPERATION_OK;
          response_data      = {31'd0, role};
        end else if (address == ADDRESS_ENABLE) begin
          response_operation = OPERATION_OK;
          response_data      = {27'd0, enable};
        end else if (address == ADDRESS_ID) begin
          response_operation = OPERATION_OK;
          response_data      = BLOCK_ID;
        end
      end

      OPERATION_WRITE: begin
        if (address == ADDRESS_ROLE) begin
          response_operation = OPERATION_OK;
          response_data      = {31'd0, value[0]};
          role_write         = 1'b1;
        end else if (address == ADDRESS_ENABLE) begin
          response_operation = OPERATION_OK;
          response_data      = {27'd0, value};
          enable_write       = 1'b1;
        end
      end

      OPERATION_SNAPSHOT: begin
        if (address < COUNTERS) begin
          if (snapshot_busy) begin
            response_operation = OPERATION_BUSY;
          end else if (!reset_status_seen) begin
            response_operation = OPERATION_OK;
            snapshot_start     = 1'b1;
          end
        end
      end

      OPERATION_FETCH: begin
        if (snapshot_busy) begin
          response_operation = OPERATION_BUSY;
        end else if (snapshot_done) begin
          response_operation = OPERATION_OK;
          response_data      = snapshot_value;
        end
      end

      default: begin
      end
    endcase
  end

  // Forward or answer
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (request_slot) begin
      ring_out_data <= {6'd0, response_operation, address, response_data};
    end else if (!operation[2]) begin
      ring_out_data <= {hop - 6'd1, ring_in_data[41:0]};
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

  // Configuration registers
  // A ring reset marks the configuration as changed, so the reset values reach the
  // clk domain like a write. A clk reset drops the transfer and marks it again,
  // so the first load after the reset starts once the clk domain is out of it.
  assign config_start = config_dirty & ~config_request & ~config_acknowledge_seen & ~reset_status_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      role           <= 1'b0;
      enable         <= 5'h1f;
      config_dirty   <= 1'b1;
      config_request <= 1'b0;
    end else begin
      if (config_request && config_acknowledge_seen) begin
        config_request <= 1'b0;
      end

      if (config_start) begin
        config_request <= 1'b1;
        config_dirty   <= 1'b0;
      end

      if (take && role_write) begin
        role         <= value[0];
        config_dirty <= 1'b1;
      end

      if (take && enable_write) begin
        enable       <= value;
        config_dirty <= 1'b1;
      end

      if (reset_status_seen) begin
        config_request <= 1'b0;
        config_dirty   <= 1'b1;
      end
    end
  end

  // Hold the configuration for the clk side
  // The hold has no reset, because the clk side may still be capturing it when a
  // ring reset arrives.
  always_ff @(posedge ring_clk) begin
    if (config_start) begin
      config_hold_role   <= role;
      config_hold_enable <= enable;
    end
  end

  // Run the snapshot handshake
  // A clk reset seen while a snapshot is pending fails it, unless the acknowledge
  // came first, since the snapshot register has no reset and still holds the value.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      snapshot_busy    <= 1'b0;
      snapshot_done    <= 1'b0;
      snapshot_request <= 1'b0;
    end else if (take && snapshot_start) begin
      snapshot_busy    <= 1'b1;
      snapshot_done    <= 1'b0;
      snapshot_request <= ~snapshot_acknowledge_seen;
    end else if (snapshot_busy) begin
      if (snapshot_request && snapshot_acknowledge_seen) begin
        snapshot_busy    <= 1'b0;
        snapshot_done    <= 1'b1;
        snapshot_request <= 1'b0;
      end else if (reset_status_seen) begin
        snapshot_busy    <= 1'b0;
        snapshot_request <= 1'b0;
      end else if (!snapshot_request && !snapshot_acknowledge_seen) begin
        snapshot_request <= 1'b1;
      end
    end
  end

  // Hold the counter address
  always_ff @(posedge ring_clk) begin
    if (take && snapshot_start) begin
      snapshot_address <= address[4:0];
    end
  end

endmodule
