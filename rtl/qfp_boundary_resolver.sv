// Boundary resolver

module qfp_boundary_resolver #(
  parameter int SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_logic,
  input  logic                  scan_en,

  // Decoded beat from the position decoder
  input  logic                  decode_valid,
  input  logic [383:0]          decode_data,
  input  logic                  decode_last,
  input  logic [13:0]           decode_offset,
  input  logic [1:0]            decode_space,
  input  logic [15:0]           decode_tag,
  input  logic [31:0]           decode_start,
  input  logic [32*4-1:0]       decode_outcome,
  input  logic [32*5-1:0]       decode_header,
  input  logic [32*14-1:0]      decode_length,
  input  logic [32*6-1:0]       decode_queue,
  input  logic [32*6-1:0]       decode_queue_successor,
  input  logic [32*6-1:0]       decode_queue_second,
  input  logic [32*24-1:0]      decode_successor,
  input  logic [32*24-1:0]      decode_second,
  output logic                  advance,

  // Queue room, ordered sd, sp, dd, dp, ack, ctl
  input  logic [5:0]            room,

  // Issue bundle
  output logic                  issue_valid,
  output logic [383:0]          issue_data,
  output logic [15:0]           issue_tag,
  output logic [1:0]            issue_space,
  output logic [13:0]           issue_offset,
  output logic [SLOTS-1:0]      start_valid,
  output logic [SLOTS*5-1:0]    start_position,
  output logic [SLOTS*4-1:0]    start_outcome,
  output logic [SLOTS*14-1:0]   start_length,
  output logic [SLOTS*5-1:0]    start_header,
  output logic                  stream_segment_valid,
  output logic [5:0]            stream_segment_low,
  output logic [5:0]            stream_segment_high,
  output logic                  stream_segment_first,
  output logic                  stream_segment_last,
  output logic                  datagram_segment_valid,
  output logic [5:0]            datagram_segment_low,
  output logic [5:0]            datagram_segment_high,
  output logic                  datagram_segment_first,
  output logic                  datagram_segment_last,
  output logic                  datagram_segment_header,

  // Counter events
  output logic                  event_stall_slots,
  output logic                  event_stall_conflict,
  output logic                  event_stall_full
);

  // Outcomes whose payload starts at the type byte
  localparam logic [3:0] OUTCOME_LONG      = 4'd6;
  localparam logic [3:0] OUTCOME_EXCEPTION = 4'd7;

  // Queue mask bits
  localparam logic [5:0] DESCRIPTOR_QUEUES = 6'b110101;

  // Record fields: [13:0] value, [14] leaves the beat, [15] skips the next
  // beat, [17:16] payload queue of the rest, [22:18] data start, [23] first
  // segment still to come

  // Skid register

  logic                 use_skid;
  logic                 skid_load;
  logic                 skid_clock;
  logic [383:0]         skid_data;
  logic                 skid_last;
  logic [13:0]          skid_offset;
  logic [1:0]           skid_space;
  logic [15:0]          skid_tag;
  logic [31:0]          skid_start;
  logic [32*4-1:0]      skid_outcome;
  logic [32*5-1:0]      skid_header;
  logic [32*14-1:0]     skid_length;
  logic [32*6-1:0]      skid_queue;
  logic [32*6-1:0]      skid_queue_successor;
  logic [32*6-1:0]      skid_queue_second;
  logic [32*24-1:0]     skid_successor;
  logic [32*24-1:0]     skid_second;

  // Gate the skid bank, which loads only when a beat from the decoder is held
  qfp_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .test_enable(scan_en),
    .gated_clk  (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_data            <= decode_data;
    skid_last            <= decode_last;
    skid_offset          <= decode_offset;
    skid_space           <= decode_space;
    skid_tag             <= decode_tag;
    skid_start           <= decode_start;
    skid_outcome         <= decode_outcome;
    skid_header          <= decode_header;
    skid_length          <= decode_length;
    skid_queue           <= decode_queue;
    skid_queue_successor <= decode_queue_successor;
    skid_queue_second    <= decode_queue_second;
    skid_successor       <= decode_successor;
    skid_second          <= decode_second;
  end

  // Select the beat in work
  logic                 current_valid;
  logic [383:0]         current_data;
  logic                 current_last;
  logic [13:0]          current_offset;
  logic [1:0]           current_space;
  logic [15:0]          current_tag;
  logic [31:0]          current_start;
  logic [3:0]           outcome         [32];
  logic [4:0]           header          [32];
  logic [13:0]          length          [32];
  logic [5:0]           queue           [32];
  logic [5:0]           queue_successor [32];
  logic [5:0]           queue_second    [32];
  logic [23:0]          successor       [32];
  logic [23:0]          second          [32];

  assign current_valid  = use_skid | decode_valid;
  assign current_data   = use_skid ? skid_data   : decode_data;
  assign current_last   = use_skid ? skid_last   : decode_last;
  assign current_offset = use_skid ? skid_offset : decode_offset;
  assign current_space  = use_skid ? skid_space  : decode_space;
  assign current_tag    = use_skid ? skid_tag    : decode_tag;
  assign current_start  = use_skid ? skid_start  : decode_start;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      outcome[p]         = use_skid ? skid_outcome[4*p +: 4]          : decode_outcome[4*p +: 4];
      header[p]          = use_skid ? skid_header[5*p +: 5]           : decode_header[5*p +: 5];
      length[p]          = use_skid ? skid_length[14*p +: 14]         : decode_length[14*p +: 14];
      queue[p]           = use_skid ? skid_queue[6*p +: 6]            : decode_queue[6*p +: 6];
      queue_successor[p] = use_skid ? skid_queue_successor[6*p +: 6]  : decode_queue_successor[6*p +: 6];
      queue_second[p]    = use_skid ? skid_queue_second[6*p +: 6]     : decode_queue_second[6*p +: 6];
      successor[p]       = use_skid ? skid_successor[24*p +: 24]      : decode_successor[24*p +: 24];
      second[p]          = use_skid ? skid_second[24*p +: 24]         : decode_second[24*p +: 24];
    end
  end

  // Carried state

  logic [31:0] state_position;
  logic [23:0] state_record;
  logic        last_stream;
  logic        last_datagram;

  // Read the tail of the frame carried into this beat
  logic        entry_leaves;
  logic [1:0]  tail_queue;
  logic [5:0]  tail_low;
  logic [5:0]  tail_high;
  logic        tail_first;
  logic        tail_last;
  logic        tail_active;
  logic        tail_conflict;
  logic        tail_full;
  logic        tail_blocked;

  assign entry_leaves  = state_record[14];
  assign tail_queue    = state_record[17:16];
  assign tail_low      = {1'b0, state_record[22:18]};
  assign tail_high     = entry_leaves ? 6'd32 : {1'b0, state_record[4:0]};
  assign tail_first    = state_record[23];
  assign tail_last     = ~entry_leaves;
  assign tail_active   = (tail_queue != 2'd0);
  assign tail_conflict = tail_first & ((tail_queue == 2'd1) ? last_stream : last_datagram);
  assign tail_full     = (tail_queue == 2'd1) ? ~room[1] : ~room[3];
  assign tail_blocked  = tail_active & (tail_conflict | tail_full);

  // Start chain: record, position and queues of starts 0 to SLOTS

  logic [23:0] chain_record   [SLOTS+1];
  logic [31:0] chain_position [SLOTS+1];
  logic [31:0] chain_decoded  [SLOTS+1];
  logic [5:0]  chain_queue    [SLOTS+1];
  logic        chain_active   [SLOTS+1];

  always_comb begin
    logic [23:0] record   [SLOTS+1];
    logic [31:0] position [SLOTS+1];
    logic [31:0] decoded  [SLOTS+1];
    logic [5:0]  queues   [SLOTS+1];

    // Take the first start from the carried state
    record[0]   = state_record;
    decoded[0]  = 32'd1 << state_record[4:0];
    position[0] = state_position & current_start;
    queues[0]   = '0;
    for (int p = 0; p < 32; p++) begin
      if (position[0][p]) begin
        queues[0] = queues[0] | queue[p];
      end
    end

    // Follow the successor for odd starts and the second successor for even ones
    for (int i = 1; i <= SLOTS; i++) begin
      record[i] = (|position[(i % 2 == 1) ? i - 1 : i - 2]) ? 24'd0 : record[(i % 2 == 1) ? i - 1 : i - 2];
      queues[i] = '0;
      for (int p = 0; p < 32; p++) begin
        if (position[(i % 2 == 1) ? i - 1 : i - 2][p]) begin
          record[i] = record[i] | ((i % 2 == 1) ? successor[p] : second[p]);
          queues[i] = queues[i] | ((i % 2 == 1) ? queue_successor[p] : queue_second[p]);
        end
      end
      decoded[i]  = 32'd1 << record[i][4:0];
      position[i] = record[i][14] ? 32'd0 : decoded[i];
    end

    for (int i = 0; i <= SLOTS; i++) begin
      chain_record[i]   = record[i];
      chain_position[i] = position[i];
      chain_decoded[i]  = decoded[i];
      chain_queue[i]    = queues[i];
      chain_active[i]   = |position[i];
    end
  end

  // Issue size: the first start that can't go with the ones before it

  logic [SLOTS:0] stop;
  logic [SLOTS:0] conflict;
  logic [SLOTS:0] full;
  logic           stream_last_now;
  logic           datagram_last_now;

  assign stream_last_now   = tail_active & (tail_queue == 2'd1) & tail_last;
  assign datagram_last_now = tail_active & (tail_queue == 2'd2) & tail_last;

  always_comb begin
    logic [5:0] used;
    used = '0;
    for (int i = 0; i <= SLOTS; i++) begin
      conflict[i] = (|(chain_queue[i] & used & DESCRIPTOR_QUEUES))
                  | (chain_queue[i][1] & (stream_last_now | last_stream))
                  | (chain_queue[i][3] & (datagram_last_now | last_datagram));
      full[i]     = |(chain_queue[i] & ~room);
      stop[i]     = (i == SLOTS) | ~chain_active[i] | conflict[i] | full[i];
      used        = used | chain_queue[i];
    end
  end

  logic [SLOTS:0] take;
  logic [SLOTS:0] cut;
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i <= SLOTS; i++) begin
      cut[i]  = stop[i] & ~seen;
      take[i] = ~seen & ~stop[i];
      seen    = seen | stop[i];
    end
  end

  // Pick the state at the cut
  logic [23:0] cut_record;
  logic [31:0] cut_decoded;
  logic        cut_active;
  logic        cut_conflict;
  logic        cut_slots;
  always_comb begin
    cut_record   = '0;
    cut_decoded  = '0;
    cut_active   = 1'b0;
    cut_conflict = 1'b0;
    cut_slots    = 1'b0;
    for (int i = 0; i <= SLOTS; i++) begin
      if (cut[i]) begin
        cut_record   = cut_record | chain_record[i];
        cut_decoded  = cut_decoded | chain_decoded[i];
        cut_active   = cut_active | chain_active[i];
        cut_conflict = cut_conflict | (chain_active[i] & conflict[i]);
        cut_slots    = cut_slots | ((i == SLOTS) & chain_active[i]);
      end
    end
  end

  // Decide between finishing the beat and holding it
  logic work;
  logic hold;
  logic finish;
  logic skip_beat;

  assign work      = current_valid & ~tail_blocked;
  assign finish    = work & ~cut_active;
  assign hold      = current_valid & (tail_blocked | cut_active);
  assign skip_beat = entry_leaves;

  // Compute the next carried state
  logic [31:0] next_position;
  logic [23:0] next_record;
  logic [13:0] skipped_value;
  always_comb begin
    next_position = state_position;
    next_record   = state_record;
    skipped_value = state_record[13:0] - 14'd32;
    if (work) begin
      if (finish && current_last) begin
        next_position = 32'd1;
        next_record   = '0;
      end else if (finish && skip_beat) begin
        next_record[13:0]  = skipped_value;
        next_record[14]    = state_record[15];
        next_record[15]    = (state_record[13:0] >= 14'd96);
        next_record[22:18] = 5'd0;
        next_record[23]    = state_record[23] & ~tail_active;
        next_position      = state_record[15] ? 32'd0 : (32'd1 << skipped_value[4:0]);
      end else if (finish) begin
        next_record[13:0]  = cut_record[13:0];
        next_record[14]    = cut_record[15];
        next_record[15]    = (cut_record[13:0] >= 14'd64);
        next_record[23:16] = cut_record[23:16];
        next_position      = cut_record[15] ? 32'd0 : cut_decoded;
      end else begin
        next_record       = '0;
        next_record[4:0]  = cut_record[4:0];
        next_position     = cut_decoded;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      state_position <= 32'd1;
      state_record   <= '0;
      use_skid       <= 1'b0;
    end else begin
      state_position <= next_position;
      state_record   <= next_record;
      use_skid       <= hold;
    end
  end

  assign skid_load = ~use_skid & hold;
  assign advance   = ~use_skid;

  // Issue bundle

  // Locate the payload of every position in this beat
  logic [5:0] segment_low  [32];
  logic [5:0] segment_high [32];
  logic       segment_last [32];
  logic       segment_whole[32];
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [14:0] frame_end;
      frame_end        = 15'(p) + 15'(length[p]);
      segment_whole[p] = (outcome[p] == OUTCOME_LONG) | (outcome[p] == OUTCOME_EXCEPTION);
      segment_low[p]   = segment_whole[p] ? 6'(p) : 6'(p) + 6'(header[p]);
      segment_high[p]  = (frame_end >= 15'd32) ? 6'd32 : frame_end[5:0];
      segment_last[p]  = (frame_end <= 15'd32);
    end
  end

  // Gather the starts and segments of this issue
  logic [31:0]  issued;
  logic         stream_here;
  logic         datagram_here;
  logic [5:0]   stream_low;
  logic [5:0]   stream_high;
  logic         stream_first;
  logic         stream_last;
  logic [5:0]   datagram_low;
  logic [5:0]   datagram_high;
  logic         datagram_first;
  logic         datagram_last;
  logic         datagram_header;
  logic [SLOTS*4-1:0]  slot_outcome;
  logic [SLOTS*14-1:0] slot_length;
  logic [SLOTS*5-1:0]  slot_header;
  logic [SLOTS*5-1:0]  slot_position;

  always_comb begin
    issued = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (take[i]) begin
        issued = issued | chain_position[i];
      end
      slot_position[5*i +: 5] = chain_record[i][4:0];
      slot_outcome[4*i +: 4]  = '0;
      slot_length[14*i +: 14] = '0;
      slot_header[5*i +: 5]   = '0;
      for (int p = 0; p < 32; p++) begin
        if (chain_position[i][p]) begin
          slot_outcome[4*i +: 4]  = slot_outcome[4*i +: 4] | outcome[p];
          slot_length[14*i +: 14] = slot_length[14*i +: 14] | length[p];
          slot_header[5*i +: 5]   = slot_header[5*i +: 5] | header[p];
        end
      end
    end

    stream_here     = tail_active & (tail_queue == 2'd1);
    stream_low      = stream_here ? tail_low : 6'd0;
    stream_high     = stream_here ? tail_high : 6'd0;
    stream_first    = stream_here & tail_first;
    stream_last     = stream_here & tail_last;
    datagram_here   = tail_active & (tail_queue == 2'd2);
    datagram_low    = datagram_here ? tail_low : 6'd0;
    datagram_high   = datagram_here ? tail_high : 6'd0;
    datagram_first  = datagram_here & tail_first;
    datagram_last   = datagram_here & tail_last;
    datagram_header = 1'b0;
    for (int p = 0; p < 32; p++) begin
      if (issued[p] && queue[p][1]) begin
        stream_here  = 1'b1;
        stream_low   = stream_low | segment_low[p];
        stream_high  = stream_high | segment_high[p];
        stream_first = 1'b1;
        stream_last  = stream_last | segment_last[p];
      end
      if (issued[p] && queue[p][3]) begin
        datagram_here   = 1'b1;
        datagram_low    = datagram_low | segment_low[p];
        datagram_high   = datagram_high | segment_high[p];
        datagram_first  = 1'b1;
        datagram_last   = datagram_last | segment_last[p];
        datagram_header = datagram_header | segment_whole[p];
      end
    end
  end

  // Register the bundle
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      issue_valid            <= 1'b0;
      start_valid            <= '0;
      stream_segment_valid   <= 1'b0;
      datagram_segment_valid <= 1'b0;
      last_stream            <= 1'b0;
      last_datagram          <= 1'b0;
      event_stall_slots      <= 1'b0;
      event_stall_conflict   <= 1'b0;
      event_stall_full       <= 1'b0;
    end else begin
      issue_valid            <= work & ((|take[SLOTS-1:0]) | tail_active);
      start_valid            <= work ? take[SLOTS-1:0] : '0;
      stream_segment_valid   <= work & stream_here;
      datagram_segment_valid <= work & datagram_here;
      last_stream            <= work & stream_here & stream_last;
      last_datagram          <= work & datagram_here & datagram_last;
      event_stall_slots      <= hold & ~tail_blocked & cut_slots;
      event_stall_conflict   <= hold & (tail_blocked ? tail_conflict : (~cut_slots & cut_conflict));
      event_stall_full       <= hold & (tail_blocked ? ~tail_conflict : (~cut_slots & ~cut_conflict));
    end
  end

  always_ff @(posedge clk) begin
    if (current_valid) begin
      issue_data              <= current_data;
      issue_tag               <= current_tag;
      issue_space             <= current_space;
      issue_offset            <= current_offset;
      start_position          <= slot_position;
      start_outcome           <= slot_outcome;
      start_length            <= slot_length;
      start_header            <= slot_header;
      stream_segment_low      <= stream_low;
      stream_segment_high     <= stream_high;
      stream_segment_first    <= stream_first;
      stream_segment_last     <= stream_last;
      datagram_segment_low    <= datagram_low;
      datagram_segment_high   <= datagram_high;
      datagram_segment_first  <= datagram_first;
      datagram_segment_last   <= datagram_last;
      datagram_segment_header <= datagram_header;
    end
  end

endmodule
