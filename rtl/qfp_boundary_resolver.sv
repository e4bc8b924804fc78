// Boundary resolver

module qfp_boundary_resolver #(
  parameter int SLOTS = 4
) (
  input  logic                  clk,
  input  logic                  rst_logic,
  input  logic                  scan_en,

  // Beat and records from the position decoder, registered there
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
  input  logic [32*2-1:0]       decode_payload,
  input  logic [32*6-1:0]       decode_queue,
  input  logic [32*6-1:0]       decode_queue_successor,
  input  logic [32*7-1:0]       decode_successor,
  input  logic [32*7-1:0]       decode_second,
  output logic                  skid_free,
  output logic                  skid_free_next,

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

  // Record layout: the decoder's fields of one position
  localparam int RECORD_BITS = 58;

  // Entry layout: the position's own fields, its chain records and queues,
  // the active and open marks of its chain, the queues and stuck mark of
  // the whole chain, the start that leaves the beat, then the whole mark of
  // chain starts 1 to SLOTS-1
  localparam int ENTRY_RECORD = 32;
  localparam int ENTRY_QUEUE  = ENTRY_RECORD + 7 * SLOTS;
  localparam int ENTRY_ACTIVE = ENTRY_QUEUE + 6 * SLOTS;
  localparam int ENTRY_OPEN   = ENTRY_ACTIVE + SLOTS + 1;
  localparam int ENTRY_NEEDS  = ENTRY_OPEN + SLOTS;
  localparam int ENTRY_EXIT   = ENTRY_NEEDS + 7;
  localparam int ENTRY_LATE   = ENTRY_EXIT + 5;
  localparam int ENTRY_BITS   = ENTRY_LATE + SLOTS - 1;

  // Positions per clock gate
  localparam int GATE_POSITIONS = 2;

  // Skid select copies per position
  localparam int SELECT_COPIES = 3;
  localparam int SELECT_BITS   = 20;

  // Chain field bits: [4:0] next start, [5] leaves the beat, [6] skips the next beat

  // Chain stage

  // Pack the decoder's records per position
  logic [31:0][RECORD_BITS-1:0] decode_record;
  for (genvar p = 0; p < 32; p++) begin : gen_record
    always_comb begin
      decode_record[p] = {decode_second[7*p +: 7], decode_successor[7*p +: 7],
                          decode_queue_successor[6*p +: 6], decode_queue[6*p +: 6],
                          decode_payload[2*p +: 2], decode_data_start[6*p +: 6],
                          decode_length[14*p +: 14], decode_header[5*p +: 5],
                          decode_outcome[4*p +: 4], decode_start[p]};
    end
  end

  // The skid takes the records of a beat that arrives while a beat is held,
  // and the working register is the only set that the loop reads. The late
  // hold reaches only the clock gates of the two and the skid's next state.
  // use_skid marks a beat in the skid and carries the keep attribute too, or
  // synthesis folds one of the select copies into it. held marks a working
  // register that kept its beat.
  (* keep *)
  logic                         use_skid;
  logic                         skid_next;
  logic                         held;
  logic                         hold;
  logic [31:0][RECORD_BITS-1:0] chain_input;
  logic [31:0][ENTRY_BITS-1:0]  fresh_entry;
  logic [31:0][ENTRY_BITS-1:0]  work_entry;

  for (genvar g = 0; g < 32 / GATE_POSITIONS; g++) begin : gen_group
    logic skid_clock;
    logic work_clock;
    (* keep *) logic [GATE_POSITIONS*SELECT_COPIES-1:0] skid_select;

    // Load the skid in every cycle in which it holds no beat. Only a cycle
    // that finds the hold needs the load, and use_skid is early where the
    // hold is not.
    qfp_clock_gate u_skid_gate (
      .clk        (clk),
      .enable     (~use_skid | rst_logic),
      .test_enable(scan_en),
      .gated_clk  (skid_clock)
    );

    qfp_clock_gate u_work_gate (
      .clk        (clk),
      .enable     (~hold),
      .test_enable(scan_en),
      .gated_clk  (work_clock)
    );

    // Keep six copies of use_skid in every group, one for each third of a
    // position's record. A single copy drives over 200 loads, which repair
    // buffers as a chain. Each copy is written in a process of its own,
    // because synthesis folds equal bits of one register into one flip-flop.
    for (genvar c = 0; c < GATE_POSITIONS * SELECT_COPIES; c++) begin : gen_select
      always_ff @(posedge clk) begin
        if (rst_logic) begin
          skid_select[c] <= 1'b0;
        end else begin
          skid_select[c] <= skid_next;
        end
      end
    end

    for (genvar j = 0; j < GATE_POSITIONS; j++) begin : gen_position
      logic [RECORD_BITS-1:0] skid_bits;
      logic [ENTRY_BITS-1:0]  work_bits;

      always_ff @(posedge skid_clock) begin
        skid_bits <= decode_record[GATE_POSITIONS*g + j];
      end

      // Select the skid or the decoder bit by bit
      localparam int POSITION = GATE_POSITIONS*g + j;
      logic [RECORD_BITS-1:0] chosen_bits;

      always_comb begin
        for (int b = 0; b < RECORD_BITS; b++) begin
          chosen_bits[b] = skid_select[SELECT_COPIES*j + b / SELECT_BITS] ? skid_bits[b] : decode_record[POSITION][b];
        end
      end

      assign chain_input[POSITION] = chosen_bits;

      always_ff @(posedge work_clock) begin
        work_bits <= fresh_entry[GATE_POSITIONS*g + j];
      end

      assign work_entry[GATE_POSITIONS*g + j] = work_bits;
    end
  end

  // Split the chain input into fields
  logic       input_start      [32];
  logic [3:0] input_outcome    [32];
  logic [5:0] input_queue      [32];
  logic [5:0] input_queue_next [32];
  logic [6:0] input_successor  [32];
  logic [6:0] input_second     [32];
  logic       input_whole      [32];

  for (genvar p = 0; p < 32; p++) begin : gen_field
    always_comb begin
      input_start[p]      = chain_input[p][0];
      input_outcome[p]    = chain_input[p][4:1];
      input_queue[p]      = chain_input[p][37:32];
      input_queue_next[p] = chain_input[p][43:38];
      input_successor[p]  = chain_input[p][50:44];
      input_second[p]     = chain_input[p][57:51];
      input_whole[p]      = (input_outcome[p] == OUTCOME_LONG) | (input_outcome[p] == OUTCOME_EXCEPTION);
    end
  end

  // Follow the chain from each position ahead of the working register, so the
  // loop needs one select by the carried position. Start 1 is the successor
  // and every later start the second successor of the start two before it,
  // which keeps each select on an index that comes from a register. Once the
  // chain has left the beat, a start keeps the record of the one before it.
  for (genvar p = 0; p < 32; p++) begin : gen_chain
    always_comb begin
      logic [6:0] record [SLOTS+1];
      logic [4:0] index  [SLOTS+1];
      logic       active [SLOTS+1];
      logic [5:0] queue  [SLOTS];
      logic       open   [SLOTS];
      logic       whole  [SLOTS];
      logic [5:0] used;
      logic       stuck;
      logic [4:0] leaving;

      // Start at the position itself
      record[0] = {2'b00, 5'(p)};
      index[0]  = 5'(p);
      active[0] = input_start[p];
      queue[0]  = input_start[p] ? input_queue[p] : 6'd0;
      whole[0]  = 1'b0;

      // Follow the chain
      for (int k = 1; k <= SLOTS; k++) begin
        logic [6:0] picked;
        logic [5:0] mask;
        logic       picked_whole;
        picked       = '0;
        mask         = '0;
        picked_whole = 1'b0;
        for (int q = p; q < 32; q++) begin
          if (k >= 2 && index[k-2] == 5'(q)) begin
            picked = picked | input_second[q];
          end
          if (index[k-1] == 5'(q)) begin
            mask = mask | input_queue_next[q];
          end
        end
        if (k == 1) begin
          picked = input_successor[p];
        end
        index[k]  = picked[4:0];
        active[k] = active[k-1] & ~picked[5];
        record[k] = active[k-1] ? picked : record[k-1];

        // Take the whole mark of the start itself
        if (k < SLOTS) begin
          for (int q = p + 1; q < 32; q++) begin
            if (index[k] == 5'(q)) begin
              picked_whole = picked_whole | input_whole[q];
            end
          end
          queue[k] = active[k-1] ? mask : 6'd0;
          whole[k] = picked_whole;
        end
      end

      // Close starts that meet an earlier one's descriptor queue
      used  = '0;
      stuck = active[SLOTS];
      for (int k = 0; k < SLOTS; k++) begin
        open[k] = active[k] & ~(|(queue[k] & used & DESCRIPTOR_QUEUES));
        used    = used | queue[k];
        stuck   = stuck | (active[k] & ~open[k]);
      end
      fresh_entry[p][ENTRY_NEEDS +: 7] = {stuck, used};

      // Note the last start before the chain leaves the beat
      leaving = 5'(p);
      for (int k = 1; k < SLOTS; k++) begin
        if (active[k]) begin
          leaving = index[k];
        end
      end
      fresh_entry[p][ENTRY_EXIT +: 5] = leaving;

      // Pack the entry
      fresh_entry[p][31:0] = chain_input[p][31:0];
      for (int k = 0; k <= SLOTS; k++) begin
        fresh_entry[p][ENTRY_ACTIVE + k] = active[k];
      end
      for (int k = 0; k < SLOTS; k++) begin
        fresh_entry[p][ENTRY_OPEN + k] = open[k];
      end
      for (int k = 1; k <= SLOTS; k++) begin
        fresh_entry[p][ENTRY_RECORD + 7*(k-1) +: 7] = record[k];
      end
      for (int k = 0; k < SLOTS; k++) begin
        fresh_entry[p][ENTRY_QUEUE + 6*k +: 6] = queue[k];
      end
      for (int k = 1; k < SLOTS; k++) begin
        fresh_entry[p][ENTRY_LATE + k - 1] = whole[k];
      end
    end
  end

  // Delay the beat by the chain stage, or keep it beside the skid
  logic         ready_valid;
  logic         ready_last;
  logic [13:0]  ready_offset;
  logic [1:0]   ready_space;
  logic [15:0]  ready_tag;
  logic [383:0] ready_data;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      ready_valid <= 1'b0;
    end else if (!use_skid) begin
      ready_valid <= decode_valid;
    end
  end

  logic ready_clock;
  qfp_clock_gate u_ready_gate (
    .clk        (clk),
    .enable     (~use_skid & decode_valid),
    .test_enable(scan_en),
    .gated_clk  (ready_clock)
  );

  always_ff @(posedge ready_clock) begin
    ready_last   <= decode_last;
    ready_offset <= decode_offset;
    ready_space  <= decode_space;
    ready_tag    <= decode_tag;
    ready_data   <= decode_data;
  end

  // Working stage

  // Keep the last mark of the held beat, which the chain stage replaces
  logic skid_last;
  always_ff @(posedge clk) begin
    if (!held && ready_valid) begin
      skid_last <= ready_last;
    end
  end

  logic current_valid;
  logic current_last;

  assign current_valid = held | ready_valid;
  assign current_last  = held ? skid_last : ready_last;

  // Unpack the working register
  logic        start           [32];
  logic [3:0]  outcome         [32];
  logic [4:0]  header          [32];
  logic [13:0] length          [32];
  logic [5:0]  data_start      [32];
  logic [1:0]  payload         [32];
  logic [6:0]  record          [32][SLOTS+1];
  logic        active          [32][SLOTS+1];
  logic [5:0]  queue           [32][SLOTS];
  logic        open            [32][SLOTS];
  logic        late_whole      [32][SLOTS];
  logic [4:0]  leaving         [32];
  logic [5:0]  needs           [32];
  logic        stuck           [32];

  for (genvar p = 0; p < 32; p++) begin : gen_entry
    always_comb begin
      start[p]      = work_entry[p][0];
      outcome[p]    = work_entry[p][4:1];
      header[p]     = work_entry[p][9:5];
      length[p]     = work_entry[p][23:10];
      data_start[p] = work_entry[p][29:24];
      payload[p]    = work_entry[p][31:30];

      record[p][0] = {2'b00, 5'(p)};
      for (int k = 1; k <= SLOTS; k++) begin
        record[p][k] = work_entry[p][ENTRY_RECORD + 7*(k-1) +: 7];
      end
      for (int k = 0; k <= SLOTS; k++) begin
        active[p][k] = work_entry[p][ENTRY_ACTIVE + k];
      end
      for (int k = 0; k < SLOTS; k++) begin
        queue[p][k] = work_entry[p][ENTRY_QUEUE + 6*k +: 6];
        open[p][k]  = work_entry[p][ENTRY_OPEN + k];
      end
      needs[p]   = work_entry[p][ENTRY_NEEDS +: 6];
      leaving[p] = work_entry[p][ENTRY_EXIT +: 5];
      stuck[p] = work_entry[p][ENTRY_NEEDS + 6];

      late_whole[p][0]   = start[p] & ((outcome[p] == OUTCOME_LONG) | (outcome[p] == OUTCOME_EXCEPTION));
      for (int k = 1; k < SLOTS; k++) begin
        late_whole[p][k]   = work_entry[p][ENTRY_LATE + k - 1];
      end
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

  // Select the chain of the carried start
  logic [6:0]  chain_record   [SLOTS+1];
  logic        chain_active   [SLOTS+1];
  logic [5:0]  chain_queue    [SLOTS];
  logic        chain_open     [SLOTS];
  logic        chain_whole    [SLOTS];
  logic [4:0]  chain_leaving;
  logic [5:0]  chain_needs;
  logic        chain_stuck;
  logic [31:0] chain_decoded  [SLOTS+1];
  logic [31:0] chain_position [SLOTS+1];

  always_comb begin
    for (int k = 0; k <= SLOTS; k++) begin
      chain_record[k] = '0;
      chain_active[k] = 1'b0;
    end
    chain_needs   = '0;
    chain_stuck   = 1'b0;
    chain_leaving = '0;
    for (int k = 0; k < SLOTS; k++) begin
      chain_queue[k]   = '0;
      chain_open[k]    = 1'b0;
      chain_whole[k]   = 1'b0;
    end
    for (int p = 0; p < 32; p++) begin
      if (state_position[p]) begin
        chain_needs = chain_needs | needs[p];
        chain_stuck   = chain_stuck | stuck[p];
        chain_leaving = chain_leaving | leaving[p];
        for (int k = 1; k <= SLOTS; k++) begin
          chain_record[k] = chain_record[k] | record[p][k];
        end
        for (int k = 0; k <= SLOTS; k++) begin
          chain_active[k] = chain_active[k] | active[p][k];
        end
        for (int k = 0; k < SLOTS; k++) begin
          chain_queue[k]   = chain_queue[k] | queue[p][k];
          chain_open[k]    = chain_open[k] | open[p][k];
          chain_whole[k]   = chain_whole[k] | late_whole[p][k];
        end
      end
    end
    chain_record[0] = {2'b00, state_index};

    for (int k = 0; k <= SLOTS; k++) begin
      chain_decoded[k]  = 32'd1 << chain_record[k][4:0];
      chain_position[k] = chain_active[k] ? chain_decoded[k] : 32'd0;
    end
  end

  // Issue size: the first start that can't go with the ones before it

  logic [SLOTS:0] stop;
  logic [SLOTS:0] conflict;
  logic           stream_last_now;
  logic           datagram_last_now;
  logic [5:0]     blocked;

  assign stream_last_now   = tail_active & (tail_queue == 2'd1) & tail_last;
  assign datagram_last_now = tail_active & (tail_queue == 2'd2) & tail_last;

  // Mark the queues that can't take a write in this issue
  assign blocked = ~room | {2'b00, datagram_last_now | last_datagram, 1'b0, stream_last_now, 1'b0};

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      conflict[i] = (chain_active[i] & ~chain_open[i])
                  | (chain_queue[i][1] & stream_last_now)
                  | (chain_queue[i][3] & (datagram_last_now | last_datagram));
      stop[i]     = ~chain_open[i] | (|(chain_queue[i] & blocked));
    end
    conflict[SLOTS] = 1'b0;
    stop[SLOTS]     = 1'b1;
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
  logic        cut_conflict;
  logic        cut_slots;
  always_comb begin
    cut_record   = '0;
    cut_decoded  = '0;
    cut_conflict = 1'b0;
    cut_slots    = 1'b0;
    for (int i = 0; i <= SLOTS; i++) begin
      if (cut[i]) begin
        cut_record   = cut_record | chain_record[i];
        cut_decoded  = cut_decoded | (chain_record[i][6] ? 32'd0 : chain_decoded[i]);
        cut_conflict = cut_conflict | (chain_active[i] & conflict[i]);
        cut_slots    = cut_slots | ((i == SLOTS) & chain_active[i]);
      end
    end
  end

  // Count a hold as a slot stall while more starts remain than slots
  logic crowded;

  assign crowded = cut_slots | chain_active[SLOTS];

  // Decide between finishing the beat and holding it. The start at the cut
  // is active exactly when some active start stops, so the decision needs
  // only the chain's own queues and stuck mark, not the cut.
  logic work;
  logic finish;
  logic held_start;

  assign held_start = chain_stuck | (|(chain_needs & blocked));
  assign work       = current_valid & ~tail_blocked;
  assign finish     = work & ~held_start;
  assign hold       = current_valid & (tail_blocked | held_start);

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
    next_index      = state_index;
    next_leaves     = state_leaves;
    next_base       = state_base;
    next_length     = state_length;
    next_data_start = state_data_start;
    next_payload    = state_payload;
    if (work) begin
      if (finish && current_last) begin
        next_index    = '0;
        next_leaves   = 1'b0;
        next_payload  = '0;
      end else if (finish && state_leaves) begin
        next_length     = state_length - 14'd32;
        next_data_start = '0;
        next_leaves     = tail_beyond;
        next_payload    = (tail_end == 15'd64) ? 2'd0 : state_payload;
      end else if (finish) begin
        next_index      = cut_record[4:0];
        next_leaves     = cut_record[6];
        next_base       = exit_base;
        next_length     = exit_length;
        next_data_start = exit_data_start;
        next_payload    = exit_payload;
      end else begin
        next_index      = cut_record[4:0];
        next_leaves     = 1'b0;
        next_payload    = '0;
      end
    end
  end

  // Choose the next position with the late cut last. A start at the cut
  // that is still in the beat never skips the next beat, so the same masked
  // vector serves a hold and a finish.
  logic [31:0] leave_position;

  assign leave_position = current_last ? 32'd1 : (tail_beyond ? 32'd0 : (32'd1 << state_index));

  always_comb begin
    if (!work) begin
      next_position = state_position;
    end else if (state_leaves) begin
      next_position = leave_position;
    end else if (current_last && !held_start) begin
      next_position = 32'd1;
    end else begin
      next_position = cut_decoded;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      state_position <= 32'd1;
      state_index    <= '0;
      state_leaves   <= 1'b0;
      state_payload  <= '0;
      use_skid       <= 1'b0;
      held           <= 1'b0;
    end else begin
      state_position <= next_position;
      state_index    <= next_index;
      state_leaves   <= next_leaves;
      state_payload  <= next_payload;
      use_skid       <= skid_next;
      held           <= hold;
    end
  end

  always_ff @(posedge clk) begin
    state_base       <= next_base;
    state_length     <= next_length;
    state_data_start <= next_data_start;
  end

  // Fill the skid from the decoder while the working register holds. An
  // empty beat leaves the skid free, so idle cycles close up behind a held
  // beat. The decoder moves on whenever the skid is free.
  assign skid_next      = hold & (use_skid | decode_valid);
  assign skid_free      = ~use_skid;
  assign skid_free_next = ~skid_next;

  // Issue bundle

  // Gather the fields of every start
  logic [SLOTS*4-1:0]  slot_outcome;
  logic [SLOTS*14-1:0] slot_length;
  logic [SLOTS*5-1:0]  slot_header;
  logic [SLOTS*5-1:0]  slot_position;
  logic [5:0]          slot_low     [SLOTS];
  logic [5:0]          slot_high    [SLOTS];
  logic                slot_last    [SLOTS];
  logic                slot_whole   [SLOTS];

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      logic [31:0] here;
      logic [5:0]  low;
      logic        beyond;
      here = (i == 0) ? state_position : chain_position[i];
      low  = '0;
      slot_position[5*i +: 5] = chain_record[i][4:0];
      slot_outcome[4*i +: 4]  = '0;
      slot_length[14*i +: 14] = '0;
      slot_header[5*i +: 5]   = '0;
      for (int p = 0; p < 32; p++) begin
        if (here[p] && (i != 0 || start[p])) begin
          slot_outcome[4*i +: 4]  = slot_outcome[4*i +: 4] | outcome[p];
          slot_length[14*i +: 14] = slot_length[14*i +: 14] | length[p];
          slot_header[5*i +: 5]   = slot_header[5*i +: 5] | header[p];
          low                     = low | data_start[p];
        end
      end

      // Read the end from the successor record. Every end lies within the
      // packet, so on the last beat a successor that leaves ends the beat only
      // at byte 32, and elsewhere leaving means ending past byte 31.
      beyond = chain_record[i+1][5] & (~current_last | (chain_record[i+1][4:0] == 5'd0));

      slot_low[i]     = low;
      slot_high[i]    = beyond ? 6'd32 : {1'b0, chain_record[i+1][4:0]};
      slot_last[i]    = ~beyond | (~chain_record[i+1][6] & (chain_record[i+1][4:0] == 5'd0));
      slot_whole[i]   = chain_whole[i];
    end
  end

  // Take the frame that leaves the beat, beside the loop
  logic [31:0] exit_position;

  assign exit_position = chain_active[0] ? (32'd1 << chain_leaving) : 32'd0;
  assign exit_base     = chain_leaving;

  always_comb begin
    exit_length     = '0;
    exit_data_start = '0;
    exit_payload    = '0;
    for (int p = 0; p < 32; p++) begin
      if (exit_position[p]) begin
        exit_length     = exit_length | length[p];
        exit_data_start = exit_data_start | data_start[p];
        exit_payload    = exit_payload | payload[p];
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

  // Keep the beat itself in the bundle register while it is held, since the
  // chain stage's registers may take the next beat
  logic bundle_clock;
  qfp_clock_gate u_bundle_gate (
    .clk        (clk),
    .enable     (~held & ready_valid),
    .test_enable(scan_en),
    .gated_clk  (bundle_clock)
  );

  always_ff @(posedge bundle_clock) begin
    issue_data   <= ready_data;
    issue_tag    <= ready_tag;
    issue_space  <= ready_space;
    issue_offset <= ready_offset;
  end

endmodule
