// Fetlar-QFP top

module fetlar_qfp #(
  parameter int SLOTS       = 3,
  parameter int SCAN_CHAINS = 70
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,

  // Payload input
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [255:0]           in_data,
  input  logic                   in_sop,
  input  logic [13:0]            in_len,
  input  logic [1:0]             in_space,
  input  logic [15:0]            in_tag,

  // Stream descriptors
  output logic                   q_sd_valid,
  input  logic                   q_sd_ready,
  output logic [127:0]           q_sd_data,

  // Stream payload
  output logic                   q_sp_valid,
  input  logic                   q_sp_ready,
  output logic [255:0]           q_sp_data,

  // Datagram descriptors
  output logic                   q_dd_valid,
  input  logic                   q_dd_ready,
  output logic [31:0]            q_dd_data,

  // Datagram payload
  output logic                   q_dp_valid,
  input  logic                   q_dp_ready,
  output logic [255:0]           q_dp_data,

  // ACK entries
  output logic                   q_ack_valid,
  input  logic                   q_ack_ready,
  output logic [127:0]           q_ack_data,

  // Control entries
  output logic                   q_ctl_valid,
  input  logic                   q_ctl_ready,
  output logic [127:0]           q_ctl_data,

  // Transmit bus
  input  logic [575:0]           tx_in,
  output logic [575:0]           tx_out,

  // Register ring
  input  logic                   ring_in_valid,
  input  logic [47:0]            ring_in_data,
  output logic                   ring_out_valid,
  output logic [47:0]            ring_out_data,

  // Scan
  input  logic                   scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // Resets
  logic                 rst_ports;
  logic                 rst_logic;

  // Configuration
  logic                 config_role;
  logic [4:0]           config_enable;
  logic                 config_loaded;
  logic                 config_request;
  logic                 config_hold_role;
  logic [4:0]           config_hold_enable;
  logic                 config_acknowledge;

  // Snapshot
  logic                 snapshot_request;
  logic [4:0]           snapshot_address;
  logic                 snapshot_acknowledge;
  logic [31:0]          snapshot_value;

  // Stage enables and room, from the resolver back to the input
  logic                 skid_free;
  logic                 skid_free_next;
  logic                 view_advance;
  logic                 view_room_next;
  logic                 beat_advance;
  logic                 beat_room_next;

  // Reset status
  logic                 reset_status;
  logic                 reset_acknowledge;
  logic                 reset_reporting;

  // Input to look-ahead
  logic                 beat_valid;
  logic [255:0]         beat_data;
  logic                 beat_last;
  logic [13:0]          beat_offset;
  logic [13:0]          beat_remaining;
  logic [1:0]           beat_space;
  logic [15:0]          beat_tag;
  logic                 beat_role;
  logic [4:0]           beat_enable;

  // Look-ahead to decoder
  logic                 view_valid;
  logic [383:0]         view_data;
  logic                 view_last;
  logic [13:0]          view_offset;
  logic [13:0]          view_remaining;
  logic [1:0]           view_space;
  logic [15:0]          view_tag;
  logic                 view_role;
  logic [4:0]           view_enable;

  // Decoder to resolver
  logic                 decode_valid;
  logic [383:0]         decode_data;
  logic                 decode_last;
  logic [13:0]          decode_offset;
  logic [1:0]           decode_space;
  logic [15:0]          decode_tag;
  logic [31:0]          decode_start;
  logic [32*4-1:0]      decode_outcome;
  logic [32*5-1:0]      decode_header;
  logic [32*14-1:0]     decode_length;
  logic [32*6-1:0]      decode_data_start;
  logic [32*2-1:0]      decode_payload;
  logic [32*6-1:0]      decode_queue;
  logic [32*6-1:0]      decode_queue_successor;
  logic [32*7-1:0]      decode_successor;
  logic [32*7-1:0]      decode_second;

  // Issue bundle
  logic                 issue_valid;
  logic [383:0]         issue_data;
  logic [15:0]          issue_tag;
  logic [1:0]           issue_space;
  logic [13:0]          issue_offset;
  logic [SLOTS-1:0]     start_valid;
  logic [SLOTS*5-1:0]   start_position;
  logic [SLOTS*4-1:0]   start_outcome;
  logic [SLOTS*14-1:0]  start_length;
  logic [SLOTS*5-1:0]   start_header;
  logic                 stream_segment_valid;
  logic [5:0]           stream_segment_low;
  logic [5:0]           stream_segment_high;
  logic                 stream_segment_first;
  logic                 stream_segment_last;
  logic                 datagram_segment_valid;
  logic [5:0]           datagram_segment_low;
  logic [5:0]           datagram_segment_high;
  logic                 datagram_segment_first;
  logic                 datagram_segment_last;
  logic                 datagram_segment_header;

  // Slot results
  logic [SLOTS*4-1:0]   slot_write;
  logic [SLOTS*128-1:0] slot_data;
  logic [SLOTS*5-1:0]   slot_padding;
  logic [SLOTS-1:0]     slot_drop;

  // Queue writes
  logic                 sd_write;
  logic [127:0]         sd_data;
  logic                 sp_write;
  logic [255:0]         sp_data;
  logic                 dd_write;
  logic [31:0]          dd_data;
  logic                 dp_write;
  logic [255:0]         dp_data;
  logic                 ack_write;
  logic [127:0]         ack_data;
  logic                 ctl_write;
  logic [127:0]         ctl_data;

  // Room, ordered sd, sp, dd, dp, ack, ctl
  logic [5:0]           queue_room;
  logic [5:0]           dispatcher_room;
  logic [5:0]           room;

  // Counter events
  logic                 event_packet;
  logic                 event_framing;
  logic                 event_stall_slots;
  logic                 event_stall_conflict;
  logic                 event_stall_full;
  logic                 event_stream;
  logic                 event_crypto;
  logic                 event_datagram;
  logic                 event_ack;
  logic                 event_control;
  logic                 event_error;
  logic                 event_exception;
  logic                 event_long;
  logic [2:0]           event_dropped;
  logic [6:0]           event_padding_bytes;
  logic [13:0]          event_stream_bytes;
  logic [13:0]          event_datagram_bytes;

  // Reset synchronizer
  qfp_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_ports(rst_ports),
    .rst_logic(rst_logic)
  );

  // Input port
  qfp_input u_input (
    .clk           (clk),
    .rst_logic     (rst_logic),
    .rst_ports     (rst_ports),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sop        (in_sop),
    .in_len        (in_len),
    .in_space      (in_space),
    .in_tag        (in_tag),
    .config_role   (config_role),
    .config_enable (config_enable),
    .config_loaded (config_loaded),
    .beat_advance  (beat_advance),
    .beat_room_next(beat_room_next),
    .skid_free_next(skid_free_next),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_offset   (beat_offset),
    .beat_remaining(beat_remaining),
    .beat_space    (beat_space),
    .beat_tag      (beat_tag),
    .beat_role     (beat_role),
    .beat_enable   (beat_enable),
    .event_packet  (event_packet),
    .event_framing (event_framing)
  );

  // Look-ahead
  qfp_lookahead u_lookahead (
    .clk           (clk),
    .rst_logic     (rst_logic),
    .scan_en       (scan_en),
    .view_advance  (view_advance),
    .view_room_next(view_room_next),
    .beat_advance  (beat_advance),
    .beat_room_next(beat_room_next),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_last     (beat_last),
    .beat_offset   (beat_offset),
    .beat_remaining(beat_remaining),
    .beat_space    (beat_space),
    .beat_tag      (beat_tag),
    .beat_role     (beat_role),
    .beat_enable   (beat_enable),
    .view_valid    (view_valid),
    .view_data     (view_data),
    .view_last     (view_last),
    .view_offset   (view_offset),
    .view_remaining(view_remaining),
    .view_space    (view_space),
    .view_tag      (view_tag),
    .view_role     (view_role),
    .view_enable   (view_enable)
  );

  // Position decoder
  qfp_position_decoder u_decoder (
    .clk                   (clk),
    .rst_logic             (rst_logic),
    .scan_en               (scan_en),
    .skid_free             (skid_free),
    .view_advance          (view_advance),
    .view_room_next        (view_room_next),
    .view_valid            (view_valid),
    .view_data             (view_data),
    .view_last             (view_last),
    .view_offset           (view_offset),
    .view_remaining        (view_remaining),
    .view_space            (view_space),
    .view_tag              (view_tag),
    .view_role             (view_role),
    .view_enable           (view_enable),
    .decode_valid          (decode_valid),
    .decode_data           (decode_data),
    .decode_last           (decode_last),
    .decode_offset         (decode_offset),
    .decode_space          (decode_space),
    .decode_tag            (decode_tag),
    .decode_start          (decode_start),
    .decode_outcome        (decode_outcome),
    .decode_header         (decode_header),
    .decode_length         (decode_length),
    .decode_data_start     (decode_data_start),
    .decode_payload        (decode_payload),
    .decode_queue          (decode_queue),
    .decode_queue_successor(decode_queue_successor),
    .decode_successor      (decode_successor),
    .decode_second         (decode_second)
  );

  // Boundary resolver
  assign room = queue_room & dispatcher_room;

  qfp_boundary_resolver #(
    .SLOTS(SLOTS)
  ) u_resolver (
    .clk                    (clk),
    .rst_logic              (rst_logic),
    .scan_en                (scan_en),
    .decode_valid           (decode_valid),
    .decode_data            (decode_data),
    .decode_last            (decode_last),
    .decode_offset          (decode_offset),
    .decode_space           (decode_space),
    .decode_tag             (decode_tag),
    .decode_start           (decode_start),
    .decode_outcome         (decode_outcome),
    .decode_header          (decode_header),
    .decode_length          (decode_length),
    .decode_data_start      (decode_data_start),
    .decode_payload         (decode_payload),
    .decode_queue           (decode_queue),
    .decode_queue_successor (decode_queue_successor),
    .decode_successor       (decode_successor),
    .decode_second          (decode_second),
    .skid_free              (skid_free),
    .skid_free_next         (skid_free_next),
    .room                   (room),
    .issue_valid            (issue_valid),
    .issue_data             (issue_data),
    .issue_tag              (issue_tag),
    .issue_space            (issue_space),
    .issue_offset           (issue_offset),
    .start_valid            (start_valid),
    .start_position         (start_position),
    .start_outcome          (start_outcome),
    .start_length           (start_length),
    .start_header           (start_header),
    .stream_segment_valid   (stream_segment_valid),
    .stream_segment_low     (stream_segment_low),
    .stream_segment_high    (stream_segment_high),
    .stream_segment_first   (stream_segment_first),
    .stream_segment_last    (stream_segment_last),
    .datagram_segment_valid (datagram_segment_valid),
    .datagram_segment_low   (datagram_segment_low),
    .datagram_segment_high  (datagram_segment_high),
    .datagram_segment_first (datagram_segment_first),
    .datagram_segment_last  (datagram_segment_last),
    .datagram_segment_header(datagram_segment_header),
    .event_stall_slots      (event_stall_slots),
    .event_stall_conflict   (event_stall_conflict),
    .event_stall_full       (event_stall_full)
  );

  // Extraction slots
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    qfp_extract_slot u_slot (
      .clk           (clk),
      .rst_logic     (rst_logic),
      .scan_en       (scan_en),
      .issue_valid   (issue_valid),
      .issue_data    (issue_data),
      .issue_tag     (issue_tag),
      .issue_space   (issue_space),
      .issue_offset  (issue_offset),
      .start_valid   (start_valid[i]),
      .start_position(start_position[i*5 +: 5]),
      .start_outcome (start_outcome[i*4 +: 4]),
      .start_length  (start_length[i*14 +: 14]),
      .start_header  (start_header[i*5 +: 5]),
      .result_write  (slot_write[i*4 +: 4]),
      .result_data   (slot_data[i*128 +: 128]),
      .result_padding(slot_padding[i*5 +: 5]),
      .result_drop   (slot_drop[i])
    );
  end

  // Dispatcher
  qfp_dispatcher #(
    .SLOTS(SLOTS)
  ) u_dispatcher (
    .clk                    (clk),
    .rst_logic              (rst_logic),
    .scan_en                (scan_en),
    .issue_valid            (issue_valid),
    .issue_data             (issue_data[255:0]),
    .issue_space            (issue_space),
    .issue_offset           (issue_offset),
    .stream_segment_valid   (stream_segment_valid),
    .stream_segment_low     (stream_segment_low),
    .stream_segment_high    (stream_segment_high),
    .stream_segment_first   (stream_segment_first),
    .stream_segment_last    (stream_segment_last),
    .datagram_segment_valid (datagram_segment_valid),
    .datagram_segment_low   (datagram_segment_low),
    .datagram_segment_high  (datagram_segment_high),
    .datagram_segment_first (datagram_segment_first),
    .datagram_segment_last  (datagram_segment_last),
    .datagram_segment_header(datagram_segment_header),
    .slot_write             (slot_write),
    .slot_data              (slot_data),
    .slot_padding           (slot_padding),
    .slot_drop              (slot_drop),
    .sd_write               (sd_write),
    .sd_data                (sd_data),
    .sp_write               (sp_write),
    .sp_data                (sp_data),
    .dd_write               (dd_write),
    .dd_data                (dd_data),
    .dp_write               (dp_write),
    .dp_data                (dp_data),
    .ack_write              (ack_write),
    .ack_data               (ack_data),
    .ctl_write              (ctl_write),
    .ctl_data               (ctl_data),
    .dispatcher_room        (dispatcher_room),
    .event_stream           (event_stream),
    .event_crypto           (event_crypto),
    .event_datagram         (event_datagram),
    .event_ack              (event_ack),
    .event_control          (event_control),
    .event_error            (event_error),
    .event_exception        (event_exception),
    .event_long             (event_long),
    .event_dropped          (event_dropped),
    .event_padding_bytes    (event_padding_bytes),
    .event_stream_bytes     (event_stream_bytes),
    .event_datagram_bytes   (event_datagram_bytes)
  );

  // Stream descriptor queue
  qfp_queue_entry #(
    .WIDTH      (128),
    .MACRO_WIDTH(64)
  ) u_queue_sd (
    .clk       (clk),
    .rst_logic (rst_logic),
    .rst_ports (rst_ports),
    .scan_en   (scan_en),
    .write     (sd_write),
    .write_data(sd_data),
    .room      (queue_room[0]),
    .out_valid (q_sd_valid),
    .out_ready (q_sd_ready),
    .out_data  (q_sd_data)
  );

  // Stream payload queue
  qfp_queue_payload #(
    .WIDTH(256)
  ) u_queue_sp (
    .clk       (clk),
    .rst_logic (rst_logic),
    .rst_ports (rst_ports),
    .scan_en   (scan_en),
    .write     (sp_write),
    .write_data(sp_data),
    .room      (queue_room[1]),
    .out_valid (q_sp_valid),
    .out_ready (q_sp_ready),
    .out_data  (q_sp_data)
  );

  // Datagram descriptor queue
  qfp_queue_entry #(
    .WIDTH      (32),
    .MACRO_WIDTH(32)
  ) u_queue_dd (
    .clk       (clk),
    .rst_logic (rst_logic),
    .rst_ports (rst_ports),
    .scan_en   (scan_en),
    .write     (dd_write),
    .write_data(dd_data),
    .room      (queue_room[2]),
    .out_valid (q_dd_valid),
    .out_ready (q_dd_ready),
    .out_data  (q_dd_data)
  );

  // Datagram payload queue
  qfp_queue_payload #(
    .WIDTH(256)
  ) u_queue_dp (
    .clk       (clk),
    .rst_logic (rst_logic),
    .rst_ports (rst_ports),
    .scan_en   (scan_en),
    .write     (dp_write),
    .write_data(dp_data),
    .room      (queue_room[3]),
    .out_valid (q_dp_valid),
    .out_ready (q_dp_ready),
    .out_data  (q_dp_data)
  );

  // ACK queue
  qfp_queue_entry #(
    .WIDTH      (128),
    .MACRO_WIDTH(128)
  ) u_queue_ack (
    .clk       (clk),
    .rst_logic (rst_logic),
    .rst_ports (rst_ports),
    .scan_en   (scan_en),
    .write     (ack_write),
    .write_data(ack_data),
    .room      (queue_room[4]),
    .out_valid (q_ack_valid),
    .out_ready (q_ack_ready),
    .out_data  (q_ack_data)
  );

  // Control queue
  qfp_queue_entry #(
    .WIDTH      (128),
    .MACRO_WIDTH(128)
  ) u_queue_ctl (
    .clk       (clk),
    .rst_logic (rst_logic),
    .rst_ports (rst_ports),
    .scan_en   (scan_en),
    .write     (ctl_write),
    .write_data(ctl_data),
    .room      (queue_room[5]),
    .out_valid (q_ctl_valid),
    .out_ready (q_ctl_ready),
    .out_data  (q_ctl_data)
  );

  // Configuration, clk side
  qfp_config_sync u_config_sync (
    .clk               (clk),
    .rst_logic         (rst_logic),
    .ring_rst_n        (ring_rst_n),
    .config_request    (config_request),
    .config_hold_role  (config_hold_role),
    .config_hold_enable(config_hold_enable),
    .config_acknowledge(config_acknowledge),
    .reset_status      (reset_status),
    .reset_acknowledge (reset_acknowledge),
    .reset_reporting   (reset_reporting),
    .config_role       (config_role),
    .config_enable     (config_enable),
    .config_loaded     (config_loaded)
  );

  // Counters
  qfp_counters u_counters (
    .clk                 (clk),
    .rst_logic           (rst_logic),
    .scan_en             (scan_en),
    .event_packet        (event_packet),
    .event_framing       (event_framing),
    .event_stall_slots   (event_stall_slots),
    .event_stall_conflict(event_stall_conflict),
    .event_stall_full    (event_stall_full),
    .event_stream        (event_stream),
    .event_crypto        (event_crypto),
    .event_datagram      (event_datagram),
    .event_ack           (event_ack),
    .event_control       (event_control),
    .event_error         (event_error),
    .event_exception     (event_exception),
    .event_long          (event_long),
    .event_dropped       (event_dropped),
    .event_padding_bytes (event_padding_bytes),
    .event_stream_bytes  (event_stream_bytes),
    .event_datagram_bytes(event_datagram_bytes),
    .snapshot_request    (snapshot_request),
    .snapshot_address    (snapshot_address),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_value      (snapshot_value),
    .reset_reporting     (reset_reporting)
  );

  // Register ring node
  qfp_ring_node u_ring (
    .ring_clk            (ring_clk),
    .ring_rst_n          (ring_rst_n),
    .rst_n               (rst_n),
    .ring_in_valid       (ring_in_valid),
    .ring_in_data        (ring_in_data),
    .ring_out_valid      (ring_out_valid),
    .ring_out_data       (ring_out_data),
    .config_request      (config_request),
    .config_hold_role    (config_hold_role),
    .config_hold_enable  (config_hold_enable),
    .config_acknowledge  (config_acknowledge),
    .snapshot_request    (snapshot_request),
    .snapshot_address    (snapshot_address),
    .snapshot_acknowledge(snapshot_acknowledge),
    .snapshot_value      (snapshot_value),
    .reset_status        (reset_status),
    .reset_acknowledge   (reset_acknowledge)
  );

  // Transmit bus
  qfp_tx_pipe #(
    .WIDTH(576)
  ) u_tx (
    .clk   (clk),
    .tx_in (tx_in),
    .tx_out(tx_out)
  );

  // Tie off the scan outputs
  // The flow stitches the chains after placement and rewires these ports.
  assign scan_out = '0;

endmodule
