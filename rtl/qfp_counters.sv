// Event counters

module qfp_counters (
  input  logic        clk,
  input  logic        rst_logic,
  input  logic        scan_en,

  // Input port events
  input  logic        event_packet,
  input  logic        event_framing,

  // Resolver events
  input  logic        event_stall_slots,
  input  logic        event_stall_conflict,
  input  logic        event_stall_full,

  // Dispatcher events
  input  logic        event_stream,
  input  logic        event_crypto,
  input  logic        event_datagram,
  input  logic        event_ack,
  input  logic        event_control,
  input  logic        event_error,
  input  logic        event_exception,
  input  logic        event_long,
  input  logic [2:0]  event_dropped,
  input  logic [6:0]  event_padding_bytes,
  input  logic [13:0] event_stream_bytes,
  input  logic [13:0] event_datagram_bytes,

  // Snapshot crossing
  input  logic        snapshot_request,
  input  logic [4:0]  snapshot_address,
  output logic        snapshot_acknowledge,
  output logic [31:0] snapshot_value,

  // Reset still being reported to the ring domain
  input  logic        reset_reporting
);

  localparam int COUNTERS = 17;

  logic        packet;
  logic        framing;
  logic        stall_slots;
  logic        stall_conflict;
  logic        stall_full;
  logic        stream;
  logic        crypto;
  logic        datagram;
  logic        ack;
  logic        control;
  logic        error;
  logic        exception;
  logic        long_frame;
  logic [2:0]  dropped;
  logic [6:0]  padding_bytes;
  logic [13:0] stream_bytes;
  logic [13:0] datagram_bytes;

  logic [13:0] amount [COUNTERS];
  logic [COUNTERS-1:0] load;
  logic        clear;
  logic [15:0] counter_low [COUNTERS];
  logic [15:0] counter_high [COUNTERS];
  logic [15:0] selected_low;
  logic [15:0] selected_high;

  logic        request_seen;
  logic        snapshot_blocked;
  logic        capture;
  logic        capture_high;
  logic        snapshot_low_clk;
  logic        snapshot_high_clk;

  // Register the events
  // The units report from all over the block, so the counters add one cycle later.
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      packet         <= 1'b0;
      framing        <= 1'b0;
      stall_slots    <= 1'b0;
      stall_conflict <= 1'b0;
      stall_full     <= 1'b0;
      stream         <= 1'b0;
      crypto         <= 1'b0;
      datagram       <= 1'b0;
      ack            <= 1'b0;
      control        <= 1'b0;
      error          <= 1'b0;
      exception      <= 1'b0;
      long_frame     <= 1'b0;
      dropped        <= 3'd0;
      padding_bytes  <= 7'd0;
      stream_bytes   <= 14'd0;
      datagram_bytes <= 14'd0;
    end else begin
      packet         <= event_packet;
      framing        <= event_framing;
      stall_slots    <= event_stall_slots;
      stall_conflict <= event_stall_conflict;
      stall_full     <= event_stall_full;
      stream         <= event_stream;
      crypto         <= event_crypto;
      datagram       <= event_datagram;
      ack            <= event_ack;
      control        <= event_control;
      error          <= event_error;
      exception      <= event_exception;
      long_frame     <= event_long;
      dropped        <= event_dropped;
      padding_bytes  <= event_padding_bytes;
      stream_bytes   <= event_stream_bytes;
      datagram_bytes <= event_datagram_bytes;
    end
  end

  // Register the clock enables with the events
  // The counters clear one cycle after the logic, which is safe because the
  // event registers hold zero in that cycle.
  always_ff @(posedge clk) begin
    clear <= rst_logic;
    load  <= {COUNTERS{rst_logic}} | {
      event_stall_full,
      event_stall_conflict,
      event_stall_slots,
      event_framing,
      event_dropped != 3'd0,
      event_long,
      event_exception,
      event_error,
      event_datagram_bytes != 14'd0,
      event_stream_bytes != 14'd0,
      event_padding_bytes != 7'd0,
      event_control,
      event_ack,
      event_datagram,
      event_crypto,
      event_stream,
      event_packet
    };
  end

  // Map the events to counter addresses
  assign amount[0]  = 14'(packet);
  assign amount[1]  = 14'(stream);
  assign amount[2]  = 14'(crypto);
  assign amount[3]  = 14'(datagram);
  assign amount[4]  = 14'(ack);
  assign amount[5]  = 14'(control);
  assign amount[6]  = 14'(padding_bytes);
  assign amount[7]  = stream_bytes;
  assign amount[8]  = datagram_bytes;
  assign amount[9]  = 14'(error);
  assign amount[10] = 14'(exception);
  assign amount[11] = 14'(long_frame);
  assign amount[12] = 14'(dropped);
  assign amount[13] = 14'(framing);
  assign amount[14] = 14'(stall_slots);
  assign amount[15] = 14'(stall_conflict);
  assign amount[16] = 14'(stall_full);

  // Counters
  // Each counter is a low and a high half with the carry between them registered.
  // Its value is the high half plus the pending carry, then the low half, which
  // the snapshot reads by taking the high half one cycle after the low half.
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic        low_clk;
    logic        high_clk;
    logic [16:0] low_sum;
    logic [15:0] count_low;
    logic [15:0] count_high;
    logic        carry;

    assign low_sum = {1'b0, count_low} + 17'(amount[i]);

    // Add the events to the low half
    qfp_clock_gate u_low_gate (
      .clk        (clk),
      .enable     (load[i]),
      .test_enable(scan_en),
      .gated_clk  (low_clk)
    );

    always_ff @(posedge low_clk) begin
      if (clear) begin
        count_low <= 16'd0;
      end else begin
        count_low <= low_sum[15:0];
      end
    end

    // Pass the carry on the free clock, since it must fall again
    always_ff @(posedge clk) begin
      if (clear) begin
        carry <= 1'b0;
      end else begin
        carry <= low_sum[16];
      end
    end

    // Add the carry to the high half
    qfp_clock_gate u_high_gate (
      .clk        (clk),
      .enable     (clear | carry),
      .test_enable(scan_en),
      .gated_clk  (high_clk)
    );

    always_ff @(posedge high_clk) begin
      if (clear) begin
        count_high <= 16'd0;
      end else begin
        count_high <= count_high + 16'd1;
      end
    end

    assign counter_low[i]  = count_low;
    assign counter_high[i] = count_high;
  end

  // Synchronize the snapshot request
  // Snapshots stay blocked from a clk reset until the ring node has seen the
  // reset and the request has been seen low after that. A request that met the
  // reset is then failed on the ring side and is never answered with a counter
  // cleared by the reset.
  qfp_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk     (clk),
    .rst     (rst_logic),
    .async_in(snapshot_request),
    .sync_out(request_seen)
  );

  assign capture = request_seen & ~capture_high & ~snapshot_acknowledge & ~snapshot_blocked;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      capture_high         <= 1'b0;
      snapshot_acknowledge <= 1'b0;
      snapshot_blocked     <= 1'b1;
    end else begin
      capture_high <= capture;

      if (capture_high) begin
        snapshot_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        snapshot_acknowledge <= 1'b0;
      end

      if (reset_reporting) begin
        snapshot_blocked <= 1'b1;
      end else if (!request_seen) begin
        snapshot_blocked <= 1'b0;
      end
    end
  end

  // Select the counter
  always_comb begin
    selected_low  = 16'd0;
    selected_high = 16'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (snapshot_address == 5'(i)) begin
        selected_low  = counter_low[i];
        selected_high = counter_high[i];
      end
    end
  end

  // Snapshot register
  // The high half is taken one cycle late, once it holds the carry pending at
  // the low half's capture.
  qfp_clock_gate u_snapshot_low_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (snapshot_low_clk)
  );

  qfp_clock_gate u_snapshot_high_gate (
    .clk        (clk),
    .enable     (capture_high),
    .test_enable(scan_en),
    .gated_clk  (snapshot_high_clk)
  );

  always_ff @(posedge snapshot_low_clk) begin
    snapshot_value[15:0] <= selected_low;
  end

  always_ff @(posedge snapshot_high_clk) begin
    snapshot_value[31:16] <= selected_high;
  end

endmodule
