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
  output logic        snapshot_blocked,
  output logic [31:0] snapshot_value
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
  logic [31:0] counter [COUNTERS];
  logic [31:0] selected;

  logic        request_seen;
  logic        capture;
  logic        snapshot_clk;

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
  // Each counter's clock runs only when it adds or resets.
  for (genvar i = 0; i < COUNTERS; i++) begin : gen_counter
    logic        load;
    logic        gated_clk;
    logic [31:0] count;

    assign load = rst_logic | (amount[i] != 14'd0);

    qfp_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst_logic) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'(amount[i]);
      end
    end

    assign counter[i] = count;
  end

  // Synchronize the snapshot request
  // It reads high from a clk reset until seen low, and snapshot_blocked stays up
  // until then, so a request that met the reset is failed on the ring side and is
  // never answered with a counter cleared by the reset.
  qfp_sync #(
    .RESET_VALUE(1'b1)
  ) u_request_sync (
    .clk     (clk),
    .rst     (rst_logic),
    .async_in(snapshot_request),
    .sync_out(request_seen)
  );

  assign capture = request_seen & ~snapshot_acknowledge & ~snapshot_blocked;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      snapshot_acknowledge <= 1'b0;
      snapshot_blocked     <= 1'b1;
    end else begin
      if (capture) begin
        snapshot_acknowledge <= 1'b1;
      end else if (!request_seen) begin
        snapshot_acknowledge <= 1'b0;
      end

      if (!request_seen) begin
        snapshot_blocked <= 1'b0;
      end
    end
  end

  // Select the counter
  always_comb begin
    selected = 32'd0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (snapshot_address == 5'(i)) begin
        selected = counter[i];
      end
    end
  end

  // Snapshot register
  qfp_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_value <= selected;
  end

endmodule
