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
  input  logic [32*6-1:0]       decode_data_start,
  input  logic [31:0]           decode_end_out,
  input  logic [32*2-1:0]       decode_payload,
  input  logic [32*6-1:0]       decode_queue,
  input  logic [32*6-1:0]       decode_queue_successor,
  input  logic [32*7-1:0]       decode_successor,
  input  logic [32*7-1:0]       decode_second,
  output logic                  advance,
  output logic                  advance_next,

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

  // Record fields: [4:0] next start, [5] leaves the beat, [6] skips the next beat

  // Skid register

  // Copy the decoder output while it is fresh, so the skid enable comes from
  // registers only and the hold never gates a clock in the cycle it is found
  logic             use_skid;
  logic             skid_clock;
  logic             skid_last;
  logic [31:0]      skid_start;
  logic [32*4-1:0]  skid_outcome;
  logic [32*5-1:0]  skid_header;
  logic [32*14-1:0] skid_length;
  logic [32*6-1:0]  skid_data_start;
  logic [31:0]      skid_end_out;
  logic [32*2-1:0]  skid_payload;
  logic [32*6-1:0]  skid_queue;
  logic [32*6-1:0]  skid_queue_successor;
  logic [32*7-1:0]  skid_successor;
  logic [32*7-1:0]  skid_second;

  qfp_clock_gate u_skid_gate (
    .clk        (clk),
    .enable     (~use_skid & decode_valid),
    .test_enable(scan_en),
    .gated_clk  (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_last            <= decode_last;
    skid_start           <= decode_start;
    skid_outcome         <= decode_outcome;
    skid_header          <= decode_header;
    skid_length          <= decode_length;
    skid_data_start      <= decode_data_start;
    skid_end_out         <= decode_end_out;
    skid_payload         <= decode_payload;
    skid_queue           <= decode_queue;
    skid_queue_successor <= decode_queue_successor;
    skid_successor       <= decode_successor;
    skid_second          <= decode_second;
  end

  // Select the beat in work
  logic        current_valid;
  logic        current_last;
  logic [3:0]  outcome         [32];
  logic [4:0]  header          [32];
  logic [13:0] length          [32];
  logic [5:0]  data_start      [32];
  logic        end_out         [32];
  logic [1:0]  payload         [32];
  logic [5:0]  queue           [32];
  logic [5:0]  queue_successor [32];
  logic [6:0]  successor       [32];
  logic [6:0]  second          [32];

  assign current_valid = use_skid | decode_valid;
  assign current_last  = use_skid ? skid_last : decode_last;

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      outcome[p]         = use_skid ? skid_outcome[4*p +: 4]           : decode_outcome[4*p +: 4];
      header[p]          = use_skid ? skid_header[5*p +: 5]            : decode_header[5*p +: 5];
      length[p]          = use_skid ? skid_length[14*p +: 14]          : decode_length[14*p +: 14];
      data_start[p]      = use_skid ? skid_data_start[6*p +: 6]        : decode_data_start[6*p +: 6];
      end_out[p]         = use_skid ? skid_end_out[p]                  : decode_end_out[p];
      payload[p]         = use_skid ? skid_payload[2*p +: 2]           : decode_payload[2*p +: 2];
      queue[p]           = use_skid ? skid_queue[6*p +: 6]             : decode_queue[6*p +: 6];
      queue_successor[p] = use_skid ? skid_queue_successor[6*p +: 6]   : decode_queue_successor[6*p +: 6];
      successor[p]       = use_skid ? skid_successor[7*p +: 7]         : decode_successor[7*p +: 7];
      second[p]          = use_skid ? skid_second[7*p +: 7]            : decode_second[7*p +: 7];
    end
  end

  // Carried state

  // The frame carried into this beat is kept as its start, length and data
  // start in the beat where it began; the tail fields are worked out from
  // them here, outside the loop.
  logic [31:0] state_position;
  logic [4:0]  state_index;
  logic        state_leaves;
  logic [4:0]  state_base;
  logic [13:0] state_length;
  logic [5:0]  state_data_start;
  logic [1:0]  state_payload;
  logic        last_datagram;

  // Read the tail of the frame carried into this beat
  logic [14:0] tail_end;
  logic        tail_beyond;
  logic [1:0]  tail_queue;
  logic [5:0]  tail_low;
  logic [5:0]  tail_high;
  logic        tail_first;
  logic        tail_last;
  logic        tail_active;
  logic        tail_conflict;
  logic        tail_full;
  logic        tail_blocked;

  assign tail_end      = 15'(state_base) + 15'(state_length);
  assign tail_beyond   = (tail_end >= 15'd96);
  assign tail_queue    = state_payload;
  assign tail_low      = state_data_start[5] ? {1'b0, state_data_start[4:0]} : 6'd0;
  assign tail_high     = state_leaves ? 6'd32 : {1'b0, state_index};
  assign tail_first    = state_data_start[5];
  assign tail_last     = ~state_leaves | (tail_end == 15'd64);
  assign tail_active   = (tail_queue != 2'd0);
  assign tail_conflict = tail_first & (tail_queue == 2'd2) & last_datagram;
  assign tail_full     = (tail_queue == 2'd1) ? ~room[1] : ~room[3];
  assign tail_blocked  = tail_active & (tail_conflict | tail_full);

  // Start chain: successor for odd starts, second successor for even ones

  logic [6:0]  chain_record   [SLOTS+1];
  logic [31:0] chain_position [SLOTS+1];
  logic [31:0] chain_decoded  [SLOTS+1];
  logic [5:0]  chain_queue    [SLOTS+1];
  logic        chain_active   [SLOTS+1];

  // Read the first start's records from the decoder and the skid side by
  // side and choose afterwards, so the wide use_skid select stays off the loop
  logic [31:0] entry_fresh;
  logic [31:0] entry_held;
  logic [6:0]  first_successor;
  logic [6:0]  first_second;
  logic [5:0]  first_queue;
  logic [5:0]  first_queue_successor;
  always_comb begin
    logic [6:0] fresh_successor;
    logic [6:0] fresh_second;
    logic [5:0] fresh_queue;
    logic [5:0] fresh_queue_successor;
    logic [6:0] held_successor;
    logic [6:0] held_second;
    logic [5:0] held_queue;
    logic [5:0] held_queue_successor;
    entry_fresh           = state_position & decode_start;
    entry_held            = state_position & skid_start;
    fresh_successor       = '0;
    fresh_second          = '0;
    fresh_queue           = '0;
    fresh_queue_successor = '0;
    held_successor        = '0;
    held_second           = '0;
    held_queue            = '0;
    held_queue_successor  = '0;
    for (int p = 0; p < 32; p++) begin
      if (entry_fresh[p]) begin
        fresh_successor       = fresh_successor | decode_successor[7*p +: 7];
        fresh_second          = fresh_second | decode_second[7*p +: 7];
        fresh_queue           = fresh_queue | decode_queue[6*p +: 6];
        fresh_queue_successor = fresh_queue_successor | decode_queue_successor[6*p +: 6];
      end
      if (entry_held[p]) begin
        held_successor       = held_successor | skid_successor[7*p +: 7];
        held_second          = held_second | skid_second[7*p +: 7];
        held_queue           = held_queue | skid_queue[6*p +: 6];
        held_queue_successor = held_queue_successor | skid_queue_successor[6*p +: 6];
      end
    end
    first_successor       = use_skid ? held_successor : fresh_successor;
    first_second          = use_skid ? held_second : fresh_second;
    first_queue           = use_skid ? held_queue : fresh_queue;
    first_queue_successor = use_skid ? held_queue_successor : fresh_queue_successor;
  end

  always_comb begin
    chain_record[0]   = {2'b00, state_index};
    chain_decoded[0]  = 32'd1 << state_index;
    chain_position[0] = use_skid ? entry_held : entry_fresh;
    chain_active[0]   = use_skid ? (|entry_held) : (|entry_fresh);

    for (int i = 1; i <= SLOTS; i++) begin
      logic [6:0] picked;
      picked = '0;
      if (i <= 2) begin
        picked = (i == 1) ? first_successor : first_second;
      end else begin
        for (int p = 0; p < 32; p++) begin
          if (chain_position[i - 1 - (i + 1) % 2][p]) begin
            picked = picked | ((i % 2 == 1) ? successor[p] : second[p]);
          end
        end
      end
      chain_record[i]   = chain_active[i - 1 - (i + 1) % 2] ? picked : chain_record[i - 1 - (i + 1) % 2];
      chain_decoded[i]  = 32'd1 << chain_record[i][4:0];
      chain_position[i] = (chain_active[i - 1 - (i + 1) % 2] & ~picked[5]) ? chain_decoded[i] : 32'd0;
      chain_active[i]   = |chain_position[i];
    end

    // Take the queues of even starts from their own position
    chain_queue[0] = first_queue;
    chain_queue[1] = first_queue_successor;
    for (int i = 2; i <= SLOTS; i++) begin
      chain_queue[i] = '0;
      for (int p = 0; p < 32; p++) begin
        if ((i % 2 == 0) && chain_position[i][p]) begin
          chain_queue[i] = chain_queue[i] | queue[p];
        end
        if ((i % 2 == 1) && chain_position[i - (i % 2)][p]) begin
          chain_queue[i] = chain_queue[i] | queue_successor[p];
        end
      end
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
                  | (chain_queue[i][1] & stream_last_now)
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
  logic [6:0]  cut_record;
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

  // Count a hold as a slot stall while more starts remain than slots
  logic crowded;

  assign crowded = cut_slots | chain_active[SLOTS];

  // Decide between finishing the beat and holding it
  logic work;
  logic hold;
  logic finish;

  assign work   = current_valid & ~tail_blocked;
  assign finish = work & ~cut_active;
  assign hold   = current_valid & (tail_blocked | cut_active);

  // Compute the next carried state
  logic [4:0]  exit_base;
  logic [13:0] exit_length;
  logic [5:0]  exit_data_start;
  logic [1:0]  exit_payload;
  logic [31:0] next_position;
  logic [4:0]  next_index;
  logic        next_leaves;
  logic [4:0]  next_base;
  logic [13:0] next_length;
  logic [5:0]  next_data_start;
  logic [1:0]  next_payload;
  always_comb begin
    next_position   = state_position;
    next_index      = state_index;
    next_leaves     = state_leaves;
    next_base       = state_base;
    next_length     = state_length;
    next_data_start = state_data_start;
    next_payload    = state_payload;
    if (work) begin
      if (finish && current_last) begin
        next_position = 32'd1;
        next_index    = '0;
        next_leaves   = 1'b0;
        next_payload  = '0;
      end else if (finish && state_leaves) begin
        next_length     = state_length - 14'd32;
        next_data_start = '0;
        next_leaves     = tail_beyond;
        next_position   = tail_beyond ? 32'd0 : (32'd1 << state_index);
        next_payload    = (tail_end == 15'd64) ? 2'd0 : state_payload;
      end else if (finish) begin
        next_position   = cut_record[6] ? 32'd0 : cut_decoded;
        next_index      = cut_record[4:0];
        next_leaves     = cut_record[6];
        next_base       = exit_base;
        next_length     = exit_length;
        next_data_start = exit_data_start;
        next_payload    = exit_payload;
      end else begin
        next_position   = cut_decoded;
        next_index      = cut_record[4:0];
        next_leaves     = 1'b0;
        next_payload    = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      state_position <= 32'd1;
      state_index    <= '0;
      state_leaves   <= 1'b0;
      state_payload  <= '0;
      use_skid       <= 1'b0;
    end else begin
      state_position <= next_position;
      state_index    <= next_index;
      state_leaves   <= next_leaves;
      state_payload  <= next_payload;
      use_skid       <= hold;
    end
  end

  always_ff @(posedge clk) begin
    state_base       <= next_base;
    state_length     <= next_length;
    state_data_start <= next_data_start;
  end

  assign advance      = ~use_skid;
  assign advance_next = ~hold;

  // Issue bundle

  // Gather the fields and payload of every start
  logic [SLOTS*4-1:0]  slot_outcome;
  logic [SLOTS*14-1:0] slot_length;
  logic [SLOTS*5-1:0]  slot_header;
  logic [SLOTS*5-1:0]  slot_position;
  logic [5:0]          slot_low   [SLOTS];
  logic [5:0]          slot_high  [SLOTS];
  logic                slot_last  [SLOTS];
  logic                slot_whole [SLOTS];
  logic [1:0]          slot_payload [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [5:0] low;
      logic       beyond;
      logic [1:0] rest;
      low    = '0;
      beyond = 1'b0;
      rest   = '0;
      slot_position[5*i +: 5] = chain_record[i][4:0];
      slot_outcome[4*i +: 4]  = '0;
      slot_length[14*i +: 14] = '0;
      slot_header[5*i +: 5]   = '0;
      for (int p = 0; p < 32; p++) begin
        if (chain_position[i][p]) begin
          slot_outcome[4*i +: 4]  = slot_outcome[4*i +: 4] | outcome[p];
          slot_length[14*i +: 14] = slot_length[14*i +: 14] | length[p];
          slot_header[5*i +: 5]   = slot_header[5*i +: 5] | header[p];
          low                     = low | data_start[p];
          beyond                  = beyond | end_out[p];
          rest                    = rest | payload[p];
        end
      end
      slot_low[i]     = low;
      slot_payload[i] = rest;
      slot_high[i]  = beyond ? 6'd32 : {1'b0, chain_record[i+1][4:0]};
      slot_last[i]  = ~beyond | (~chain_record[i+1][6] & (chain_record[i+1][4:0] == 5'd0));
      slot_whole[i] = (slot_outcome[4*i +: 4] == OUTCOME_LONG) | (slot_outcome[4*i +: 4] == OUTCOME_EXCEPTION);
    end
  end

  // Take the frame that leaves the beat from the slot fields, beside the loop
  always_comb begin
    exit_base       = '0;
    exit_length     = '0;
    exit_data_start = '0;
    exit_payload    = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (chain_active[i] && !chain_active[i+1]) begin
        exit_base       = exit_base | chain_record[i][4:0];
        exit_length     = exit_length | slot_length[14*i +: 14];
        exit_data_start = exit_data_start | slot_low[i];
        exit_payload    = exit_payload | slot_payload[i];
      end
    end
  end

  // Merge the carried tail with the segment of the start that has one
  logic       stream_here;
  logic       datagram_here;
  logic [5:0] stream_low;
  logic [5:0] stream_high;
  logic       stream_first;
  logic       stream_last;
  logic [5:0] datagram_low;
  logic [5:0] datagram_high;
  logic       datagram_first;
  logic       datagram_last;
  logic       datagram_header;

  always_comb begin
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
    for (int i = 0; i < SLOTS; i++) begin
      if (take[i] && chain_queue[i][1]) begin
        stream_here  = 1'b1;
        stream_low   = stream_low | slot_low[i];
        stream_high  = stream_high | slot_high[i];
        stream_first = 1'b1;
        stream_last  = stream_last | slot_last[i];
      end
      if (take[i] && chain_queue[i][3]) begin
        datagram_here   = 1'b1;
        datagram_low    = datagram_low | slot_low[i];
        datagram_high   = datagram_high | slot_high[i];
        datagram_first  = 1'b1;
        datagram_last   = datagram_last | slot_last[i];
        datagram_header = datagram_header | slot_whole[i];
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
      last_datagram          <= 1'b0;
      event_stall_slots      <= 1'b0;
      event_stall_conflict   <= 1'b0;
      event_stall_full       <= 1'b0;
    end else begin
      issue_valid            <= work & ((|take[SLOTS-1:0]) | tail_active);
      start_valid            <= work ? take[SLOTS-1:0] : '0;
      stream_segment_valid   <= work & stream_here;
      datagram_segment_valid <= work & datagram_here;
      last_datagram          <= work & datagram_here & datagram_last;
      event_stall_slots      <= hold & ~tail_blocked & crowded;
      event_stall_conflict   <= hold & (tail_blocked ? tail_conflict : (~crowded & cut_conflict));
      event_stall_full       <= hold & (tail_blocked ? ~tail_conflict : (~crowded & ~cut_conflict));
    end
  end

  always_ff @(posedge clk) begin
    if (current_valid) begin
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

  // Keep the beat itself in the bundle register while the skid is in use,
  // since the skid holds no copy of it
  logic bundle_clock;
  qfp_clock_gate u_bundle_gate (
    .clk        (clk),
    .enable     (~use_skid & decode_valid),
    .test_enable(scan_en),
    .gated_clk  (bundle_clock)
  );

  always_ff @(posedge bundle_clock) begin
    issue_data   <= decode_data;
    issue_tag    <= decode_tag;
    issue_space  <= decode_space;
    issue_offset <= decode_offset;
  end

endmodule
