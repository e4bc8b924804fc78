// Queue dispatcher

module qfp_dispatcher #(
  parameter int SLOTS = 4
) (
  input  logic                 clk,
  input  logic                 rst_logic,
  input  logic                 scan_en,

  input  logic                 issue_valid,
  input  logic [255:0]         issue_data,
  input  logic [1:0]           issue_space,
  input  logic [13:0]          issue_offset,
  input  logic                 stream_segment_valid,
  input  logic [5:0]           stream_segment_low,
  input  logic [5:0]           stream_segment_high,
  input  logic                 stream_segment_first,
  input  logic                 stream_segment_last,
  input  logic                 datagram_segment_valid,
  input  logic [5:0]           datagram_segment_low,
  input  logic [5:0]           datagram_segment_high,
  input  logic                 datagram_segment_first,
  input  logic                 datagram_segment_last,
  input  logic                 datagram_segment_header,

  input  logic [SLOTS*4-1:0]   slot_write,
  input  logic [SLOTS*128-1:0] slot_data,
  input  logic [SLOTS*5-1:0]   slot_padding,
  input  logic [SLOTS-1:0]     slot_drop,

  output logic                 sd_write,
  output logic [127:0]         sd_data,
  output logic                 sp_write,
  output logic [255:0]         sp_data,
  output logic                 dd_write,
  output logic [31:0]          dd_data,
  output logic                 dp_write,
  output logic [255:0]         dp_data,
  output logic                 ack_write,
  output logic [127:0]         ack_data,
  output logic                 ctl_write,
  output logic [127:0]         ctl_data,
  output logic [5:0]           dispatcher_room,

  output logic                 event_stream,
  output logic                 event_crypto,
  output logic                 event_datagram,
  output logic                 event_ack,
  output logic                 event_control,
  output logic                 event_error,
  output logic                 event_exception,
  output logic                 event_long,
  output logic [2:0]           event_dropped,
  output logic [6:0]           event_padding_bytes,
  output logic [13:0]          event_stream_bytes,
  output logic [13:0]          event_datagram_bytes
);

  // Route slot results by queue
  logic [3:0]   route_any;
  logic [127:0] route_sd_next;
  logic [31:0]  route_dd_next;
  logic [127:0] route_ack_next;
  logic [127:0] route_ctl_next;
  logic [6:0]   padding_next;
  logic [2:0]   dropped_next;

  always_comb begin
    route_any = 4'b0000;
    route_sd_next = '0;
    route_dd_next = '0;
    route_ack_next = '0;
    route_ctl_next = '0;
    padding_next = '0;
    dropped_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      route_any = route_any | slot_write[4*s +: 4];
      route_sd_next = route_sd_next | (slot_data[128*s +: 128] & {128{slot_write[4*s]}});
      route_dd_next = route_dd_next | (slot_data[128*s +: 32] & {32{slot_write[4*s+1]}});
      route_ack_next = route_ack_next | (slot_data[128*s +: 128] & {128{slot_write[4*s+2]}});
      route_ctl_next = route_ctl_next | (slot_data[128*s +: 128] & {128{slot_write[4*s+3]}});
      padding_next = padding_next + {2'd0, slot_padding[5*s +: 5]};
      dropped_next = dropped_next + {2'd0, slot_drop[s]};
    end
  end

  // Register the routed results
  logic [3:0]   route_write;
  logic [127:0] route_sd;
  logic [31:0]  route_dd;
  logic [127:0] route_ack;
  logic [127:0] route_ctl;
  logic [6:0]   route_padding;
  logic [2:0]   route_dropped;
  logic [3:0]   route_clk;

  for (genvar q = 0; q < 4; q++) begin : g_route_gate
    qfp_clock_gate u_gate (
      .clk        (clk),
      .enable     (route_any[q]),
      .test_enable(scan_en),
      .gated_clk  (route_clk[q])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      route_write <= 4'b0000;
      route_padding <= 7'd0;
      route_dropped <= 3'd0;
    end else begin
      route_write <= route_any;
      route_padding <= padding_next;
      route_dropped <= dropped_next;
    end
  end

  always_ff @(posedge route_clk[0]) begin
    route_sd <= route_sd_next;
  end

  always_ff @(posedge route_clk[1]) begin
    route_dd <= route_dd_next;
  end

  always_ff @(posedge route_clk[2]) begin
    route_ack <= route_ack_next;
  end

  always_ff @(posedge route_clk[3]) begin
    route_ctl <= route_ctl_next;
  end

  // Register the queue writes
  logic [3:0] write_clk;

  for (genvar q = 0; q < 4; q++) begin : g_write_gate
    qfp_clock_gate u_gate (
      .clk        (clk),
      .enable     (route_write[q]),
      .test_enable(scan_en),
      .gated_clk  (write_clk[q])
    );
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      sd_write <= 1'b0;
      dd_write <= 1'b0;
      ack_write <= 1'b0;
      ctl_write <= 1'b0;
    end else begin
      sd_write <= route_write[0];
      dd_write <= route_write[1];
      ack_write <= route_write[2];
      ctl_write <= route_write[3];
    end
  end

  always_ff @(posedge write_clk[0]) begin
    sd_data <= route_sd;
  end

  always_ff @(posedge write_clk[1]) begin
    dd_data <= route_dd;
  end

  always_ff @(posedge write_clk[2]) begin
    ack_data <= route_ack;
  end

  always_ff @(posedge write_clk[3]) begin
    ctl_data <= route_ctl;
  end

  // Count events with their writes
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      event_stream <= 1'b0;
      event_crypto <= 1'b0;
      event_datagram <= 1'b0;
      event_ack <= 1'b0;
      event_control <= 1'b0;
      event_error <= 1'b0;
      event_exception <= 1'b0;
      event_long <= 1'b0;
      event_dropped <= 3'd0;
      event_padding_bytes <= 7'd0;
      event_stream_bytes <= 14'd0;
      event_datagram_bytes <= 14'd0;
    end else begin
      event_stream <= route_write[0] & ~route_sd[18] & ~route_sd[17];
      event_crypto <= route_write[0] & (route_sd[18] | route_sd[17]);
      event_datagram <= route_write[1] & ~route_dd[17];
      event_ack <= route_write[2];
      event_control <= route_write[3] & ~route_ctl[18];
      event_error <= route_write[3] & route_ctl[18];
      event_exception <= route_write[1] & route_dd[17] & ~route_dd[16];
      event_long <= route_write[1] & route_dd[17] & route_dd[16];
      event_dropped <= route_dropped;
      event_padding_bytes <= route_padding;
      event_stream_bytes <= route_sd[33:20] & {14{route_write[0]}};
      event_datagram_bytes <= route_dd[31:18] & {14{route_write[1]}};
    end
  end

  // Realign stream and datagram payload
  qfp_payload_realigner #(
    .HEADER(1'b0)
  ) u_stream_realigner (
    .clk           (clk),
    .rst_logic     (rst_logic),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_data    (issue_data),
    .issue_space   (issue_space),
    .issue_offset  (issue_offset),
    .segment_valid (stream_segment_valid),
    .segment_low   (stream_segment_low),
    .segment_high  (stream_segment_high),
    .segment_first (stream_segment_first),
    .segment_last  (stream_segment_last),
    .segment_header(1'b0),
    .payload_write (sp_write),
    .payload_data  (sp_data)
  );

  qfp_payload_realigner #(
    .HEADER(1'b1)
  ) u_datagram_realigner (
    .clk           (clk),
    .rst_logic     (rst_logic),
    .scan_en       (scan_en),
    .issue_valid   (issue_valid),
    .issue_data    (issue_data),
    .issue_space   (issue_space),
    .issue_offset  (issue_offset),
    .segment_valid (datagram_segment_valid),
    .segment_low   (datagram_segment_low),
    .segment_high  (datagram_segment_high),
    .segment_first (datagram_segment_first),
    .segment_last  (datagram_segment_last),
    .segment_header(datagram_segment_header),
    .payload_write (dp_write),
    .payload_data  (dp_data)
  );

  // Open the room after reset. A realigner holds at most one beat while the
  // segment rules are kept, so its staging never has to stop the resolver.
  logic room;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      room <= 1'b0;
    end else begin
      room <= 1'b1;
    end
  end

  assign dispatcher_room = {6{room}};

endmodule
