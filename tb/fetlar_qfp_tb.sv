// Fetlar-QFP top-level testbench

`timescale 1ns / 1ps

module fetlar_qfp_tb;

  import qfp_reference_model::*;
  import qfp_packet_builder::*;

  // Ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;

  // Ring operations and registers
  localparam int RING_READ = 0;
  localparam int RING_WRITE = 1;
  localparam int RING_SNAPSHOT = 2;
  localparam int RING_FETCH = 3;
  localparam int RING_OK = 4;
  localparam int RING_BUSY = 5;
  localparam int RING_ERROR = 6;
  localparam int RING_RESERVED = 7;
  localparam int ADDRESS_ROLE = 'h40;
  localparam int ADDRESS_ENABLE = 'h41;
  localparam int ADDRESS_ID = 'h42;
  localparam bit [31:0] ID_VALUE = 32'h0051_4650;

  // Run limits
  localparam int LATENCY_LIMIT = 16;
  localparam int MISMATCH_LIMIT = 20;
  localparam int STOP_LIMIT = 2000;
  localparam int WORKLOAD_PACKETS = 500;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real WATCHDOG_NS = 200000.0;
  localparam int CARRY_PACKETS = 66000;

  // Run selection
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.0;

  // Clocks and resets
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Ring clock control: a run can stop the clock low, or lengthen one of its
  // half periods once to move its edges against those of clk
  bit ring_clock_stopped = 0;
  real ring_stretch_ns = 0.0;

  // Start the ring clock off the main clock's edges
  initial begin
    real half;
    #1.37;
    forever begin
      half = RING_PERIOD_NS / 2.0 + ring_stretch_ns;
      ring_stretch_ns = 0.0;
      #(half);
      if (!ring_clock_stopped || ring_clk) ring_clk = ~ring_clk;
    end
  end

  // Payload input
  logic in_valid = 1'b0;
  logic in_ready;
  logic [255:0] in_data = '0;
  logic in_sop = 1'b0;
  logic [13:0] in_len = '0;
  logic [1:0] in_space = '0;
  logic [15:0] in_tag = '0;

  // Queues
  logic q_sd_valid;
  logic q_sd_ready;
  logic [127:0] q_sd_data;
  logic q_sp_valid;
  logic q_sp_ready;
  logic [255:0] q_sp_data;
  logic q_dd_valid;
  logic q_dd_ready;
  logic [31:0] q_dd_data;
  logic q_dp_valid;
  logic q_dp_ready;
  logic [255:0] q_dp_data;
  logic q_ack_valid;
  logic q_ack_ready;
  logic [127:0] q_ack_data;
  logic q_ctl_valid;
  logic q_ctl_ready;
  logic [127:0] q_ctl_data;

  // Transmit bus and ring
  logic [575:0] tx_in = '0;
  logic [575:0] tx_out;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;

  fetlar_qfp dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_sop         (in_sop),
    .in_len         (in_len),
    .in_space       (in_space),
    .in_tag         (in_tag),
    .q_sd_valid     (q_sd_valid),
    .q_sd_ready     (q_sd_ready),
    .q_sd_data      (q_sd_data),
    .q_sp_valid     (q_sp_valid),
    .q_sp_ready     (q_sp_ready),
    .q_sp_data      (q_sp_data),
    .q_dd_valid     (q_dd_valid),
    .q_dd_ready     (q_dd_ready),
    .q_dd_data      (q_dd_data),
    .q_dp_valid     (q_dp_valid),
    .q_dp_ready     (q_dp_ready),
    .q_dp_data      (q_dp_data),
    .q_ack_valid    (q_ack_valid),
    .q_ack_ready    (q_ack_ready),
    .q_ack_data     (q_ack_data),
    .q_ctl_valid    (q_ctl_valid),
    .q_ctl_ready    (q_ctl_ready),
    .q_ctl_data     (q_ctl_data),
    .tx_in          (tx_in),
    .tx_out         (tx_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       ()
  );

  // Queue ports as arrays
  logic [QUEUE_COUNT-1:0] queue_valid;
  logic [QUEUE_COUNT-1:0] queue_ready = '1;
  logic [255:0] queue_data [QUEUE_COUNT];

  assign queue_valid = {q_ctl_valid, q_ack_valid, q_dp_valid, q_dd_valid, q_sp_valid, q_sd_valid};
  assign queue_data[QUEUE_SD] = {128'b0, q_sd_data};
  assign queue_data[QUEUE_SP] = q_sp_data;
  assign queue_data[QUEUE_DD] = {224'b0, q_dd_data};
  assign queue_data[QUEUE_DP] = q_dp_data;
  assign queue_data[QUEUE_ACK] = {128'b0, q_ack_data};
  assign queue_data[QUEUE_CTL] = {128'b0, q_ctl_data};
  assign q_sd_ready = queue_ready[QUEUE_SD];
  assign q_sp_ready = queue_ready[QUEUE_SP];
  assign q_dd_ready = queue_ready[QUEUE_DD];
  assign q_dp_ready = queue_ready[QUEUE_DP];
  assign q_ack_ready = queue_ready[QUEUE_ACK];
  assign q_ctl_ready = queue_ready[QUEUE_CTL];

  // Random sources
  random_source stimulus;
  random_source ready_source;
  random_source bus_source;
  random_source ring_source;
  random_source junk_source;
  packet_builder builder;

  // Run state
  longint cycle = 0;
  longint ring_cycle = 0;
  int mismatches = 0;
  bit finished = 0;

  // Input driver
  tb_packet packets[$];
  tb_packet driver_queue[$];
  tb_packet driver_current;
  int driver_beat = 0;
  int driver_gap = 0;
  bit driver_offering = 0;
  bit driver_hold_request = 0;
  bit driver_held = 0;
  bit offer_after_ready = 0;
  bit driver_waiting_ready = 0;
  bit expect_taken = 0;
  logic next_in_valid = 1'b0;
  logic [255:0] next_in_data = '0;
  logic next_in_sop = 1'b0;
  logic [13:0] next_in_len = '0;
  logic [1:0] next_in_space = '0;
  logic [15:0] next_in_tag = '0;

  // Queue readiness
  int ready_mode [QUEUE_COUNT];
  int ready_percent [QUEUE_COUNT];
  logic [QUEUE_COUNT-1:0] next_queue_ready = '1;

  // Transmit bus history
  logic [575:0] tx_history [2];
  logic [575:0] next_tx_in = '0;

  // Configuration in force for new packets, and in the ring node
  bit clk_role_client = 0;
  bit [4:0] clk_enable = 5'h1f;
  bit ring_role_client = 0;
  bit [4:0] ring_enable = 5'h1f;

  // Configurations that the registers held, in the order of the writes
  typedef struct packed {
    bit role_client;
    bit [4:0] enable;
  } configuration_t;

  configuration_t ring_history[$];

  // A packet whose configuration is open, and the words it produced
  bit configuration_open = 0;
  tb_packet open_packet;
  item_t collected[$];

  // Expected queue contents and counters
  item_t expected_sd[$];
  item_t expected_sp[$];
  item_t expected_dd[$];
  item_t expected_dp[$];
  item_t expected_ack[$];
  item_t expected_ctl[$];
  longint head_valid_cycle [QUEUE_COUNT];
  logic [QUEUE_COUNT-1:0] previous_valid = '0;
  logic [QUEUE_COUNT-1:0] previous_ready = '0;
  logic [255:0] previous_data [QUEUE_COUNT];
  longint delivered [QUEUE_COUNT];
  int unsigned model_counter [COUNTER_COUNT];
  bit cause_full = 0;

  // Beats on their way to the resolver, and the resolver's last issue
  tb_packet issue_packets[$];
  int issue_beats[$];
  longint issue_end = -100;
  bit issue_datagram = 0;

  // Stall counts are exact while no queue has refused a word since the last
  // reset, and otherwise only bounded below
  bit stall_exact = 1;
  int unsigned floor_slots = 0;
  int unsigned floor_held = 0;

  // Reset and stall tracking
  bit outputs_judged = 0;
  int reset_edges = 0;
  int since_release = 1000;
  bit in_ready_seen = 0;
  int input_stall = 0;
  int longest_input_stall = 0;

  // Transfer cycles of descriptors and entries, kept while a run asks for them
  bit record_transfers = 0;
  int transfer_queue[$];
  longint transfer_cycle[$];

  // Run statistics
  int worst_latency = 0;
  string worst_latency_where = "none";
  longint total_frames = 0;
  longint total_beats = 0;
  int stray_beats = 0;
  int packets_started = 0;
  int ring_requests = 0;
  int counter_reads = 0;

  // Report a mismatch and go on
  function automatic void fail(string message);
    mismatches++;
    if (mismatches <= MISMATCH_LIMIT) $display("MISMATCH at %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (mismatches == MISMATCH_LIMIT) $display("MISMATCH reports stop here, the run goes on");
  endfunction

  function automatic void print_summary();
    $display("summary: test %s seed %0d: %0d packets, %0d beats, %0d frames, %0d stray beats; checked sd %0d, sp %0d, dd %0d, dp %0d, ack %0d, ctl %0d words; %0d ring requests, %0d counter reads",
             test_name, seed, packets_started, total_beats, total_frames, stray_beats, delivered[QUEUE_SD], delivered[QUEUE_SP], delivered[QUEUE_DD],
             delivered[QUEUE_DP], delivered[QUEUE_ACK], delivered[QUEUE_CTL], ring_requests, counter_reads);
    $display("latency: worst %0d cycles, %s", worst_latency, worst_latency_where);
  endfunction

  // End the run with its verdict
  function automatic void finish_run(string reason);
    if (finished) return;
    finished = 1;
    print_summary();
    if (reason != "") $display("run stopped: %s", reason);
    if (mismatches == 0 && reason == "") $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endfunction

  // Reach the expected queues by number
  function automatic void expect_push(item_t item);
    case (item.queue)
      QUEUE_SD: expected_sd.push_back(item);
      QUEUE_SP: expected_sp.push_back(item);
      QUEUE_DD: expected_dd.push_back(item);
      QUEUE_DP: expected_dp.push_back(item);
      QUEUE_ACK: expected_ack.push_back(item);
      default: expected_ctl.push_back(item);
    endcase
  endfunction

  function automatic int expect_size(int queue);
    case (queue)
      QUEUE_SD: return expected_sd.size();
      QUEUE_SP: return expected_sp.size();
      QUEUE_DD: return expected_dd.size();
      QUEUE_DP: return expected_dp.size();
      QUEUE_ACK: return expected_ack.size();
      default: return expected_ctl.size();
    endcase
  endfunction

  function automatic item_t expect_at(int queue, int index);
    case (queue)
      QUEUE_SD: return expected_sd[index];
      QUEUE_SP: return expected_sp[index];
      QUEUE_DD: return expected_dd[index];
      QUEUE_DP: return expected_dp[index];
      QUEUE_ACK: return expected_ack[index];
      default: return expected_ctl[index];
    endcase
  endfunction

  function automatic item_t expect_head(int queue);
    return expect_at(queue, 0);
  endfunction

  // Remove queue heads with delete statements, never with pop_front in an
  // assignment, because Verilator folds such branches into one expression that
  // calls every pop_front.
  function automatic item_t expect_pop(int queue);
    item_t item = expect_head(queue);
    case (queue)
      QUEUE_SD: expected_sd.delete(0);
      QUEUE_SP: expected_sp.delete(0);
      QUEUE_DD: expected_dd.delete(0);
      QUEUE_DP: expected_dp.delete(0);
      QUEUE_ACK: expected_ack.delete(0);
      default: expected_ctl.delete(0);
    endcase
    return item;
  endfunction

  function automatic void expect_clear();
    expected_sd.delete();
    expected_sp.delete();
    expected_dd.delete();
    expected_dp.delete();
    expected_ack.delete();
    expected_ctl.delete();
  endfunction

  function automatic int expected_items();
    int total = 0;
    for (int q = 0; q < QUEUE_COUNT; q++) total += expect_size(q);
    return total;
  endfunction

  function automatic bit [255:0] width_mask(int queue);
    return (queue_width(queue) == 256) ? '1 : ((256'd1 << queue_width(queue)) - 1);
  endfunction

  // Describe the frame behind an expected word
  function automatic string describe(item_t item);
    tb_packet packet;
    if (item.packet < 0 || item.packet >= packets.size()) return "no packet";
    packet = packets[item.packet];
    foreach (packet.result.frames[f]) begin
      if (packet.result.frames[f].offset == item.frame_offset) begin
        return $sformatf("%s of packet %0d (tag %h, space %0d, %0d bytes, first beat accepted at cycle %0d), frame type %h at offset %0d, %s, %0d bytes",
                         (item.offset >= 0) ? "descriptor or entry" : (item.beat < 0) ? "header beat" : $sformatf("payload beat %0d", item.beat),
                         item.packet, packet.tag, packet.space, packet.length, (packet.accept_cycle.size() > 0) ? packet.accept_cycle[0] : -1,
                         packet.result.frames[f].type_byte, item.frame_offset, outcome_name(packet.result.frames[f].outcome), packet.result.frames[f].length);
      end
    end
    return $sformatf("packet %0d offset %0d", item.packet, item.frame_offset);
  endfunction

  // Check that a directed case does what its record states
  function automatic void check_intent(tb_packet packet);
    packet_result result = packet.result;
    bit ended;
    bit good;
    if (packet.intent == 'hff) return;
    ended = result.ended_by_error || result.ended_by_exception;
    if (packet.intent == 'hfe) good = !ended;
    else good = ended && result.frames.size() > 0 && result.frames[result.frames.size() - 1].outcome == packet.intent;
    if (!good) fail($sformatf("case with tag %h does not end as its record states (%h)", packet.tag, packet.intent));
  endfunction

  // Take a parsed packet into the expected queues, counters and stall causes
  function automatic void account_packet(tb_packet packet, packet_result result, bit expect_words);
    item_t item;
    packet.result = result;
    if (expect_words) begin
      foreach (result.items[i]) begin
        item = result.items[i];
        item.packet = packet.index;
        expect_push(item);
      end
    end
    for (int c = 0; c < COUNTER_COUNT; c++) model_counter[c] += result.counter_delta[c];

    // Queue the packet's beats for the resolver
    for (int b = 0; b < packet.beats(); b++) begin
      issue_packets.push_back(packet);
      issue_beats.push_back(b);
    end

    total_frames += result.frames.size();
    check_intent(packet);
  endfunction

  // Parse an accepted packet and queue what it must produce. While the
  // configuration is open, the packet's words are collected and matched later.
  function automatic void start_packet(tb_packet packet);
    packet.index = packets.size();
    packets.push_back(packet);
    packet.role_client = clk_role_client;
    packet.enable = clk_enable;
    packets_started++;
    if (packets_started % 100 == 0) $display("progress: %0d packets accepted by cycle %0d", packets_started, cycle);
    if (configuration_open) begin
      open_packet = packet;
      return;
    end
    account_packet(packet, parse_packet(packet.bytes, packet.length, packet.space, packet.tag, clk_role_client, clk_enable), 1);
  endfunction

  // Compare the words collected for the open packet with a parse of it
  function automatic bit collected_match(packet_result result);
    bit [255:0] wanted[$];
    bit [255:0] seen[$];
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      wanted.delete();
      seen.delete();
      foreach (result.items[i]) if (result.items[i].queue == q) wanted.push_back(result.items[i].data);
      foreach (collected[i]) if (collected[i].queue == q) seen.push_back(collected[i].data);
      if (wanted.size() != seen.size()) return 0;
      foreach (wanted[i]) if (wanted[i] != seen[i]) return 0;
    end
    return 1;
  endfunction

  // Find which configuration that the registers held parsed the open packet
  function automatic void settle_open_packet(string phase);
    packet_result result;
    bit found = 0;
    if (open_packet == null) begin
      fail($sformatf("%s: no packet accepted while the configuration was open", phase));
      return;
    end
    foreach (ring_history[h]) begin
      if (!found) begin
        result = parse_packet(open_packet.bytes, open_packet.length, open_packet.space, open_packet.tag, ring_history[h].role_client, ring_history[h].enable);
        if (collected_match(result)) begin
          found = 1;
          open_packet.role_client = ring_history[h].role_client;
          open_packet.enable = ring_history[h].enable;
          account_packet(open_packet, result, 0);
          $display("%s: packet %0d parsed with role %0d, enable %b, configuration %0d of %0d held", phase, open_packet.index,
                   ring_history[h].role_client, ring_history[h].enable, h, ring_history.size());
        end
      end
    end
    if (!found) begin
      fail($sformatf("%s: the %0d words of packet %0d match no configuration that ROLE and ENABLE held", phase, collected.size(), open_packet.index));
      foreach (collected[i]) $display("%s: queue %s word %h", phase, queue_name(collected[i].queue), collected[i].data);
    end
    collected.delete();
    open_packet = null;
  endfunction

  // Count the reset edges and hold the ports closed from the fourth
  function automatic void track_reset();
    if (!rst_n) begin
      reset_edges++;
      since_release = 0;
      in_ready_seen = 0;
      if (reset_edges >= 4) begin
        outputs_judged = 1;
        if (in_ready !== 1'b0) fail($sformatf("in_ready is 1 at edge %0d with rst_n low", reset_edges));
        if (queue_valid !== '0) fail($sformatf("queue valid %b at edge %0d with rst_n low", queue_valid, reset_edges));
      end
      return;
    end
    if (reset_edges > 0) begin
      clk_role_client = ring_role_client;
      clk_enable = ring_enable;
      $display("reset: rst_n seen high at cycle %0d after %0d low edges", cycle, reset_edges);
    end
    reset_edges = 0;
    if (since_release < 1000) since_release++;
    if (in_ready === 1'b1) in_ready_seen = 1;
  endfunction

  // Drop everything that the reset discards
  function automatic void flush_after_reset();
    expect_clear();
    for (int q = 0; q < QUEUE_COUNT; q++) head_valid_cycle[q] = -1;
    foreach (model_counter[c]) model_counter[c] = 0;
    cause_full = 0;
    issue_packets.delete();
    issue_beats.delete();
    issue_end = -100;
    issue_datagram = 0;
    stall_exact = 1;
    floor_slots = 0;
    floor_held = 0;
    if (driver_current != null) driver_current.aborted = 1;
    driver_current = null;
    driver_offering = 0;
    driver_queue.delete();
    $display("reset: expected queues, counters and pending packets cleared at cycle %0d", cycle);
  endfunction

  // Check the timing of a descriptor or entry against its beats
  function automatic void check_timing(int queue, item_t item);
    tb_packet packet = packets[item.packet];
    int beat = item.offset / 32;
    int latency;
    if (packet.accept_cycle.size() <= beat) begin
      fail($sformatf("queue %s: word valid before its beat was accepted: %s", queue_name(queue), describe(item)));
      return;
    end
    latency = int'(head_valid_cycle[queue] - packet.accept_cycle[beat]);
    if (latency > worst_latency) begin
      worst_latency = latency;
      worst_latency_where = $sformatf("queue %s, %s", queue_name(queue), describe(item));
    end
    // Require the next beat of the packet first, since each beat is decoded with its look-ahead
    if (beat + 1 < packet.beats() && !packet.aborted) begin
      if (packet.accept_cycle.size() <= beat + 1 || head_valid_cycle[queue] <= packet.accept_cycle[beat + 1]) begin
        fail($sformatf("queue %s: word valid before the next beat of its packet was accepted: %s", queue_name(queue), describe(item)));
      end
    end
  endfunction

  // Report a wrong word, and skip expected words that were left out so that one
  // lost or extra word gives one report, not one for every later word
  function automatic void realign_queue(int queue, bit [255:0] data);
    item_t head = expect_head(queue);
    int found = -1;
    for (int k = 1; k < 8 && k < expect_size(queue); k++) begin
      if (found < 0 && expect_at(queue, k).data == data) found = k;
    end
    if (found < 0) begin
      fail($sformatf("queue %s: expected %h, got %h, %s", queue_name(queue), head.data & width_mask(queue), data, describe(head)));
      return;
    end
    fail($sformatf("queue %s: %0d words left out before %h, the first expected %h, %s", queue_name(queue), found, data, head.data & width_mask(queue), describe(head)));
    for (int k = 0; k <= found; k++) void'(expect_pop(queue));
    delivered[queue]++;
  endfunction

  // Compare every transfer with the head of its expected queue
  function automatic void monitor_queues();
    item_t item;
    bit [255:0] mask;
    bit armed = rst_n && reset_edges == 0 && since_release > 2;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      mask = width_mask(q);
      if (queue_valid[q] && head_valid_cycle[q] < 0 && expect_size(q) > 0) head_valid_cycle[q] = cycle;
      if (queue_valid[q] && !queue_ready[q] && stall_exact) begin
        stall_exact = 0;
        $display("stalls: queue %s refused a word at cycle %0d, stall counts bounded from here to the next reset", queue_name(q), cycle);
      end
      if (armed && previous_valid[q] && !previous_ready[q]) begin
        if (!queue_valid[q]) fail($sformatf("queue %s: valid dropped without a transfer", queue_name(q)));
        else if ((queue_data[q] & mask) != (previous_data[q] & mask)) fail($sformatf("queue %s: data changed while valid and not ready", queue_name(q)));
      end
      if (queue_valid[q] && queue_ready[q]) begin
        if (configuration_open) begin
          item = '0;
          item.queue = q;
          item.data = queue_data[q] & mask;
          collected.push_back(item);
          delivered[q]++;
        end else if (expect_size(q) == 0) begin
          fail($sformatf("queue %s: unexpected word %h", queue_name(q), queue_data[q] & mask));
        end else if ((queue_data[q] & mask) == expect_head(q).data) begin
          item = expect_pop(q);
          if (item.offset >= 0) check_timing(q, item);
          if (item.offset >= 0 && record_transfers) begin
            transfer_queue.push_back(q);
            transfer_cycle.push_back(cycle);
          end
          delivered[q]++;
        end else begin
          realign_queue(q, queue_data[q] & mask);
        end
        head_valid_cycle[q] = -1;
      end
      previous_valid[q] = queue_valid[q];
      previous_ready[q] = queue_ready[q];
      previous_data[q] = queue_data[q];
    end
  endfunction

  // Record a beat taken by the block
  function automatic void accept_beat();
    tb_packet packet = driver_current;
    if (packet.stray) begin
      model_counter[COUNTER_FRAMING]++;
      stray_beats++;
    end else begin
      if (driver_beat == 0) start_packet(packet);
      packet.accept_cycle.push_back(cycle);
      total_beats++;
    end
    driver_offering = 0;
    driver_beat++;
    if (driver_beat >= packet.beats()) begin
      driver_current = null;
    end else if (driver_beat < packet.gaps.size()) begin
      driver_gap = packet.gaps[driver_beat];
    end else begin
      driver_gap = 0;
    end
  endfunction

  // Take each beat through the resolver once the beat after it, or its own
  // packet end, has been accepted. A beat waits in the look-ahead for the next
  // beat of its packet, so a gap before that beat delays it by the gap.
  function automatic void follow_resolver();
    tb_packet packet;
    int beat;
    longint ready;
    longint start;
    issue_cost_t cost;
    issue_cost_t alone;
    while (issue_packets.size() > 0) begin
      packet = issue_packets[0];
      beat = issue_beats[0];
      if (packet.result == null) return;
      if (beat + 1 < packet.beats()) begin
        if (packet.accept_cycle.size() <= beat + 1) return;
        ready = packet.accept_cycle[beat + 1] - 1;
      end else begin
        if (packet.accept_cycle.size() <= beat) return;
        ready = packet.accept_cycle[beat];
      end
      start = (ready > issue_end) ? ready : issue_end + 1;
      cost = packet.result.beats[beat].cost(start == issue_end + 1 && issue_datagram);
      alone = packet.result.beats[beat].cost(0);
      model_counter[COUNTER_STALL_SLOTS] += cost.slots;
      model_counter[COUNTER_STALL_CONFLICT] += cost.conflict;
      floor_slots += (cost.slots < alone.slots) ? cost.slots : alone.slots;
      floor_held += (cost.cycles < alone.cycles) ? cost.cycles - 1 : alone.cycles - 1;
      packet.issue_start.push_back(start);
      issue_end = start + cost.cycles - 1;
      issue_datagram = cost.datagram_end;
      issue_packets.delete(0);
      issue_beats.delete(0);
    end
  endfunction

  function automatic void monitor_input();
    if (expect_taken) begin
      expect_taken = 0;
      if (in_ready !== 1'b1) fail("the first beat offered after in_ready rose was not taken at once");
    end
    if (driver_offering && in_valid && in_ready === 1'b1) begin
      accept_beat();
      input_stall = 0;
    end else if (driver_offering && in_valid && rst_n && in_ready_seen) begin
      input_stall++;
      if (input_stall > longest_input_stall) longest_input_stall = input_stall;
    end
  endfunction

  function automatic void check_transmit_bus();
    if (cycle >= 2 && tx_out !== tx_history[1]) fail($sformatf("tx_out differs from tx_in two cycles earlier: expected %h, got %h", tx_history[1], tx_out));
    tx_history[1] = tx_history[0];
    tx_history[0] = tx_in;
  endfunction

  function automatic void idle_input();
    next_in_valid = 1'b0;
    next_in_data = junk_source.beat_value();
    next_in_sop = junk_source.chance(50);
    next_in_len = 14'(junk_source.next());
    next_in_space = 2'(junk_source.next());
    next_in_tag = 16'(junk_source.next());
  endfunction

  // Put the driver's current beat on the port
  function automatic void offer_beat();
    tb_packet packet = driver_current;
    int index;
    next_in_valid = 1'b1;

    // Fill the bytes past the packet end with junk, which the block must ignore
    next_in_data = junk_source.beat_value();
    if (!packet.stray) begin
      for (int i = 0; i < 32; i++) begin
        index = 32 * driver_beat + i;
        if (index < packet.length) next_in_data[8 * i +: 8] = packet.bytes[index];
      end
    end
    next_in_len = 14'(junk_source.next());
    next_in_space = 2'(junk_source.next());
    next_in_tag = 16'(junk_source.next());
    if (packet.stray) begin
      next_in_sop = 1'b0;
    end else if (driver_beat == 0) begin
      next_in_sop = 1'b1;
      next_in_len = 14'(packet.length);
      next_in_space = 2'(packet.space);
      next_in_tag = 16'(packet.tag);
    end else begin
      next_in_sop = packet.sop_on_continuation;
    end
    driver_offering = 1;
  endfunction

  // Choose the input of the next cycle
  function automatic void drive_input();
    if (!rst_n) begin
      if (driver_current != null) driver_current.aborted = 1;
      driver_current = null;
      driver_offering = 0;
      driver_held = driver_hold_request;
      idle_input();
      return;
    end
    if (driver_offering) return;
    if (driver_current == null) begin
      if (driver_hold_request || driver_queue.size() == 0) begin
        driver_held = driver_hold_request;
        idle_input();
        return;
      end
      driver_current = driver_queue[0];
      driver_queue.delete(0);
      driver_beat = 0;
      driver_gap = (driver_current.gaps.size() > 0) ? driver_current.gaps[0] : 0;
      driver_waiting_ready = offer_after_ready;
    end
    driver_held = 0;
    if (driver_gap > 0) begin
      driver_gap--;
      idle_input();
      return;
    end
    if (driver_waiting_ready) begin
      if (in_ready !== 1'b1) begin
        idle_input();
        return;
      end
      driver_waiting_ready = 0;
      offer_after_ready = 0;
      expect_taken = 1;
    end
    offer_beat();
  endfunction

  function automatic void drive_ready();
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      case (ready_mode[q])
        READY_ALWAYS: next_queue_ready[q] = 1'b1;
        READY_RANDOM: next_queue_ready[q] = ready_source.chance(ready_percent[q]);
        default: next_queue_ready[q] = 1'b0;
      endcase
    end
  endfunction

  function automatic void drive_transmit_bus();
    for (int i = 0; i < 9; i++) next_tx_in[64 * i +: 64] = bus_source.next();
  endfunction

  // Main clock process
  always @(posedge clk) begin
    if (!finished) begin
      track_reset();
      if (outputs_judged) monitor_queues();
      if (outputs_judged) monitor_input();
      follow_resolver();
      check_transmit_bus();
      if (reset_edges == 3) flush_after_reset();
      drive_input();
      drive_ready();
      drive_transmit_bus();
      in_valid <= next_in_valid;
      in_data <= next_in_data;
      in_sop <= next_in_sop;
      in_len <= next_in_len;
      in_space <= next_in_space;
      in_tag <= next_in_tag;
      queue_ready <= next_queue_ready;
      tx_in <= next_tx_in;
      cycle++;
      if (mismatches > STOP_LIMIT) finish_run("too many mismatches");
    end
  end

  // Ring master and checker
  typedef struct packed {
    bit valid;
    bit [47:0] data;
    int id;
  } ring_slot_t;

  ring_slot_t ring_queue[$];
  ring_slot_t ring_driven = '0;
  bit ring_busy = 0;
  bit ring_reset_hold = 1;
  bit ring_known = 0;
  bit ring_expect_valid = 0;
  bit [47:0] ring_expect_data = '0;
  bit ring_expect_response = 0;
  bit [47:0] ring_request_word = '0;
  int ring_request_id = -1;
  bit [7:0] ring_allowed = '0;
  bit ring_exact_data = 0;
  bit [31:0] ring_response_data = '0;
  bit [47:0] ring_response [int];
  int ring_next_id = 0;
  bit ring_snapshot_taken = 0;
  longint ring_snapshot_cycle = -10;
  bit clk_reset_known = 0;

  function automatic bit [47:0] ring_word(int hop, int operation, int address, bit [31:0] data);
    return {6'(hop), 3'(operation), 7'(address), data};
  endfunction

  // Make a word for other nodes
  function automatic ring_slot_t filler_word();
    ring_slot_t slot;
    int choice = ring_source.range(0, 9);
    slot.id = -1;
    slot.valid = 1'b1;
    slot.data = ring_word(ring_source.range(1, 63), ring_source.range(0, 3), ring_source.range(0, 127), 32'(ring_source.next()));
    if (choice >= 4 && choice < 7) slot.data = ring_word(ring_source.range(0, 63), ring_source.range(4, 7), ring_source.range(0, 127), 32'(ring_source.next()));
    if (choice == 7) slot.data = ring_word(0, RING_RESERVED, ring_source.range(0, 127), 32'(ring_source.next()));
    if (choice >= 8 || !ring_busy) begin
      slot.valid = 1'b0;
      slot.data = 48'(ring_source.next());
    end
    return slot;
  endfunction

  function automatic void ring_check_response(bit [47:0] word);
    int operation = word[41:39];
    int request_operation = ring_request_word[41:39];
    if (word[47:42] != 0 || word[38:32] != ring_request_word[38:32]) fail($sformatf("ring: response %h to request %h has a wrong hop count or address", word, ring_request_word));
    if (!ring_allowed[operation]) fail($sformatf("ring: request %h answered %h, allowed operations %b", ring_request_word, word, ring_allowed));
    if (ring_exact_data) begin
      if (word[31:0] != ring_response_data) fail($sformatf("ring: request %h answered %h, expected data %h", ring_request_word, word, ring_response_data));
    end else if (!(operation == RING_OK && request_operation == RING_FETCH) && word[31:0] != 0) begin
      fail($sformatf("ring: request %h answered %h with nonzero data", ring_request_word, word));
    end
    if (request_operation == RING_SNAPSHOT && operation == RING_OK) begin
      ring_snapshot_taken = 1;
      ring_snapshot_cycle = ring_cycle - 1;
    end
    if (ring_request_id >= 0) ring_response[ring_request_id] = word;
  endfunction

  // Compare the ring output with the word expected from the previous cycle
  function automatic void ring_check_output();
    if (!ring_known) return;
    if (!ring_expect_valid) begin
      if (ring_out_valid !== 1'b0) fail($sformatf("ring: word %h out where none was expected", ring_out_data));
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      fail($sformatf("ring: no word out, expected %h", ring_expect_response ? ring_request_word : ring_expect_data));
      return;
    end
    if (ring_expect_response) ring_check_response(ring_out_data);
    else if (ring_out_data !== ring_expect_data) fail($sformatf("ring: expected %h passed on, got %h", ring_expect_data, ring_out_data));
  endfunction

  // Work out what the node must send for the word it takes now
  function automatic void ring_take_input();
    bit [47:0] word = ring_driven.data;
    int operation = word[41:39];
    int hop = word[47:42];
    int address = word[38:32];
    bit [31:0] data = word[31:0];
    ring_known = 1;
    ring_expect_response = 0;
    if (!ring_rst_n) begin
      ring_expect_valid = 0;
      ring_role_client = 0;
      ring_enable = 5'h1f;
      ring_snapshot_taken = 0;
      ring_snapshot_cycle = -10;
      return;
    end
    ring_expect_valid = ring_driven.valid;
    if (!ring_driven.valid) return;
    if (operation >= RING_OK) begin
      ring_expect_data = word;
      return;
    end
    if (hop != 0) begin
      ring_expect_data = {6'(hop - 1), word[41:0]};
      return;
    end

    // Answer a request for this node
    ring_expect_response = 1;
    ring_request_word = word;
    ring_request_id = ring_driven.id;
    ring_requests++;
    ring_allowed = 8'(1 << RING_ERROR);
    ring_exact_data = 1;
    ring_response_data = '0;
    case (operation)
      RING_READ: begin
        if (address == ADDRESS_ROLE || address == ADDRESS_ENABLE || address == ADDRESS_ID) ring_allowed = 8'(1 << RING_OK);
        if (address == ADDRESS_ROLE) ring_response_data = {31'b0, ring_role_client};
        if (address == ADDRESS_ENABLE) ring_response_data = {27'b0, ring_enable};
        if (address == ADDRESS_ID) ring_response_data = ID_VALUE;
      end
      RING_WRITE: begin
        if (address == ADDRESS_ROLE) begin
          ring_role_client = data[0];
          ring_allowed = 8'(1 << RING_OK);
          ring_response_data = {31'b0, ring_role_client};
        end
        if (address == ADDRESS_ENABLE) begin
          ring_enable = data[4:0];
          ring_allowed = 8'(1 << RING_OK);
          ring_response_data = {27'b0, ring_enable};
        end
        if (address == ADDRESS_ROLE || address == ADDRESS_ENABLE) ring_history.push_back(configuration_t'{ring_role_client, ring_enable});
      end
      // Require BUSY in the ring cycle after a SNAPSHOT was taken, since no
      // snapshot can cross to the clk domain and back within one ring cycle.
      RING_SNAPSHOT: begin
        if (address >= COUNTER_COUNT) ring_allowed = 8'(1 << RING_ERROR);
        else if (ring_cycle == ring_snapshot_cycle + 1) ring_allowed = 8'(1 << RING_BUSY);
        else if (clk_reset_known) ring_allowed = 8'(1 << RING_ERROR);
        else ring_allowed = 8'((1 << RING_OK) | (1 << RING_BUSY) | (1 << RING_ERROR));
      end
      default: begin
        ring_exact_data = 0;
        if (!ring_snapshot_taken) ring_allowed = 8'(1 << RING_ERROR);
        else if (ring_cycle == ring_snapshot_cycle + 1) ring_allowed = 8'(1 << RING_BUSY);
        else ring_allowed = 8'((1 << RING_OK) | (1 << RING_BUSY) | (1 << RING_ERROR));
      end
    endcase
  endfunction

  // Ring clock process
  always @(posedge ring_clk) begin
    if (!finished) begin
      ring_check_output();
      ring_take_input();
      if (ring_queue.size() > 0) begin
        ring_driven = ring_queue[0];
        ring_queue.delete(0);
      end else begin
        ring_driven = filler_word();
      end
      ring_in_valid <= ring_driven.valid;
      ring_in_data <= ring_driven.data;
      ring_rst_n <= !ring_reset_hold;
      ring_cycle++;
    end
  end

  // Sequence tasks
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  function automatic void send(tb_packet packet);
    driver_queue.push_back(packet);
  endfunction

  function automatic void set_ready(int queue, int mode, int percent = 50);
    ready_mode[queue] = mode;
    ready_percent[queue] = percent;
  endfunction

  function automatic void set_all_ready(int mode, int percent = 50);
    for (int q = 0; q < QUEUE_COUNT; q++) set_ready(q, mode, percent);
  endfunction

  task automatic wait_idle(int limit = 60000);
    int waited = 0;
    while ((driver_queue.size() > 0 || driver_current != null) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("input driver still busy after %0d cycles, in_ready %b", limit, in_ready));
  endtask

  // Let every queue empty and report what never came
  task automatic drain(string phase, int limit = 30000);
    int waited = 0;
    set_all_ready(READY_ALWAYS);
    wait_idle();
    while (expected_items() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    wait_cycles(40);
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      if (expect_size(q) > 0) fail($sformatf("queue %s: %0d words never delivered, first expected %h, %s", queue_name(q), expect_size(q),
                                             expect_head(q).data & width_mask(q), describe(expect_head(q))));
    end
    $display("drain (%s): done at cycle %0d, %0d packets so far", phase, cycle, packets_started);
  endtask

  task automatic wait_packets(int count, int limit = 100000);
    int waited = 0;
    while (packets_started < count && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  function automatic int ring_push(int operation, int address, bit [31:0] data, int hop = 0);
    ring_slot_t slot;
    slot.valid = 1'b1;
    slot.data = ring_word(hop, operation, address, data);
    slot.id = ring_next_id;
    ring_next_id++;
    ring_queue.push_back(slot);
    return slot.id;
  endfunction

  function automatic void ring_push_filler();
    ring_queue.push_back(filler_word());
  endfunction

  task automatic ring_wait(int id, output bit [47:0] response);
    int waited = 0;
    while (!ring_response.exists(id) && waited < 200) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_response.exists(id)) begin
      fail($sformatf("ring: no response to request %0d", id));
      response = '0;
    end else begin
      response = ring_response[id];
    end
  endtask

  task automatic ring_request(int operation, int address, bit [31:0] data, output bit [47:0] response);
    int id;
    @(negedge ring_clk);
    id = ring_push(operation, address, data);
    ring_wait(id, response);
  endtask

  // Take a snapshot and fetch it nine ring cycles later, one cycle after the
  // latest completion allowed
  task automatic read_counter(int address, output int status, output bit [31:0] value);
    bit [47:0] response;
    int snapshot_id;
    int fetch_id;
    @(negedge ring_clk);
    snapshot_id = ring_push(RING_SNAPSHOT, address, 0);
    repeat (8) ring_push_filler();
    fetch_id = ring_push(RING_FETCH, address, 0);
    ring_wait(snapshot_id, response);
    status = response[41:39];
    ring_wait(fetch_id, response);
    if (status == RING_OK) status = response[41:39];
    value = response[31:0];
    counter_reads++;
  endtask

  function automatic string counter_name(int address);
    case (address)
      COUNTER_PACKETS: return "packets";
      COUNTER_STREAM: return "STREAM descriptors";
      COUNTER_CRYPTO: return "CRYPTO descriptors";
      COUNTER_DATAGRAM: return "DATAGRAM descriptors";
      COUNTER_ACK: return "ACK entries";
      COUNTER_CONTROL: return "control entries";
      COUNTER_PADDING: return "PADDING bytes";
      COUNTER_STREAM_BYTES: return "stream payload bytes";
      COUNTER_DATAGRAM_BYTES: return "datagram payload bytes";
      COUNTER_ERRORS: return "error entries";
      COUNTER_EXCEPTIONS: return "exceptions";
      COUNTER_LONG: return "long frames";
      COUNTER_DROPPED: return "dropped frames";
      COUNTER_FRAMING: return "framing errors";
      COUNTER_STALL_SLOTS: return "slot stalls";
      COUNTER_STALL_CONFLICT: return "queue conflict stalls";
      default: return "full queue stalls";
    endcase
  endfunction

  // Read every counter and compare it with the model. The stall counters
  // must match exactly while no queue has refused a word since the last
  // reset; after that, only the cycles that the beats' own frames need are
  // certain, and a held queue must show as full-queue stalls.
  task automatic check_counters(string phase);
    int status;
    bit [31:0] value;
    int unsigned stalls [3];
    string line = "";
    wait_cycles(64);
    for (int address = 0; address < COUNTER_COUNT; address++) begin
      read_counter(address, status, value);
      if (status != RING_OK) begin
        fail($sformatf("counter %0d (%s): SNAPSHOT and FETCH gave operation %0d", address, counter_name(address), status));
        continue;
      end
      if (address < COUNTER_STALL_SLOTS || stall_exact) begin
        if (value != model_counter[address]) fail($sformatf("counter %0d (%s) in %s: expected %0d, got %0d", address, counter_name(address), phase, model_counter[address], value));
      end else begin
        stalls[address - COUNTER_STALL_SLOTS] = value;
      end
      line = {line, $sformatf(" %0d", value)};
    end
    if (stall_exact) begin
      $display("counters (%s):%s; stalls exact, model %0d %0d 0", phase, line, model_counter[COUNTER_STALL_SLOTS], model_counter[COUNTER_STALL_CONFLICT]);
    end else begin
      $display("counters (%s):%s; stalls bounded, at least %0d slot stalls and %0d held cycles", phase, line, floor_slots, floor_held);
      if (stalls[0] < floor_slots) fail($sformatf("counter 14 (slot stalls) in %s: expected at least %0d, got %0d", phase, floor_slots, stalls[0]));
      if (stalls[0] + stalls[1] + stalls[2] < floor_held) fail($sformatf("stall counters in %s: expected at least %0d held cycles, got %0d", phase, floor_held, stalls[0] + stalls[1] + stalls[2]));
      if (cause_full && stalls[2] == 0) fail($sformatf("counter 16 (full queue stalls) in %s: expected nonzero, got 0", phase));
    end
  endtask

  // Write a configuration register between packets and wait until it applies
  task automatic config_write(int address, bit [31:0] value);
    bit [47:0] response;
    wait_idle();
    driver_hold_request = 1;
    while (!driver_held) @(negedge clk);
    ring_request(RING_WRITE, address, value, response);
    wait_ring_cycles(11);
    wait_cycles(10);
    clk_role_client = ring_role_client;
    clk_enable = ring_enable;
    driver_hold_request = 0;
    $display("config: register %h written with %h at cycle %0d, role %0d, enable %b", address, value, cycle, clk_role_client, clk_enable);
  endtask

  // Load directed packets from a case file
  task automatic load_cases(string path, ref tb_packet cases[$]);
    bit [7:0] memory [0:16383];
    int position = 0;
    int length;
    tb_packet packet;
    foreach (memory[i]) memory[i] = 0;
    $readmemh(path, memory);
    forever begin
      length = {memory[position], memory[position + 1]};
      if (length == 0) break;
      packet = new();
      packet.space = memory[position + 2];
      packet.intent = memory[position + 3];
      packet.tag = {memory[position + 4], memory[position + 5]};
      position += 6;
      for (int i = 0; i < length; i++) packet.bytes.push_back(memory[position + i]);
      position += length;
      packet.finish();
      cases.push_back(packet);
    end
    if (cases.size() == 0) fail($sformatf("no cases read from %s", path));
    $display("cases: %0d packets read from %s", cases.size(), path);
  endtask

  // Check that a run of back-to-back packets kept about one beat per cycle
  function automatic void check_rate(string label, tb_packet group[$], real allowance, int slack);
    longint first;
    longint last;
    int beats = 0;
    longint cycles;
    real limit;
    foreach (group[i]) beats += group[i].beats();
    if (group[0].accept_cycle.size() == 0 || group[group.size() - 1].accept_cycle.size() == 0) begin
      fail($sformatf("rate %s: packets not accepted", label));
      return;
    end
    first = group[0].accept_cycle[0];
    last = group[group.size() - 1].accept_cycle[group[group.size() - 1].accept_cycle.size() - 1];
    cycles = last - first + 1;
    limit = beats * allowance + slack;
    $display("rate %s: %0d beats in %0d cycles (%0.3f cycles per beat, limit %0.0f)", label, beats, cycles, real'(cycles) / beats, limit);
    if (real'(cycles) > limit) fail($sformatf("rate %s: %0d beats took %0d cycles, more than %0.0f", label, beats, cycles, limit));
  endfunction

  // Pulse rst_n away from the clock edges
  task automatic assert_clk_reset();
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    $display("reset: rst_n asserted at cycle %0d", cycle);
  endtask

  task automatic release_clk_reset();
    @(negedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    $display("reset: rst_n released at cycle %0d", cycle);
  endtask

  // Pull rst_n low across one rising edge of clk only
  task automatic pulse_clk_reset();
    @(negedge clk);
    #(period_ns * 0.2);
    rst_n = 1'b0;
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    $display("reset: rst_n pulsed low across one edge at cycle %0d", cycle);
  endtask

  task automatic wait_in_ready(int limit = 5000);
    int waited = 0;
    while (in_ready !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (in_ready !== 1'b1) fail($sformatf("in_ready still 0 %0d cycles after reset", limit));
    else $display("reset: in_ready rose at cycle %0d", cycle);
  endtask

  // Bring both domains out of reset
  task automatic power_on_reset();
    rst_n = 1'b0;
    ring_reset_hold = 1;
    wait_ring_cycles(4);
    ring_reset_hold = 0;
    wait_ring_cycles(2);
    release_clk_reset();
    wait_in_ready();
  endtask

  // Copy a packet so that it can be sent again
  function automatic tb_packet copy_packet(tb_packet original);
    tb_packet packet = new();
    packet.bytes = original.bytes;
    packet.space = original.space;
    packet.tag = original.tag;
    packet.intent = original.intent;
    packet.gaps = original.gaps;
    packet.finish();
    return packet;
  endfunction

  function automatic tb_packet stray_beat();
    tb_packet packet = new();
    packet.stray = 1;
    return packet;
  endfunction

  // Add gaps before some beats of a packet
  function automatic void add_gaps(tb_packet packet, int percent);
    packet.gaps.delete();
    for (int b = 0; b < packet.beats(); b++) packet.gaps.push_back((b > 0 && stimulus.chance(percent)) ? stimulus.range(1, 6) : 0);
  endfunction

  // Beats of the latency stream at which each queue was last written
  int latency_entry_beat [QUEUE_COUNT];
  int latency_payload_beat [QUEUE_COUNT];
  int latency_beats = 0;

  // Tell whether a packet keeps the writes to each queue two beats apart, and
  // optionally take it into the stream
  function automatic bit latency_fits(packet_result result, int beats, bit commit);
    int base = latency_beats;
    int entry_beat [QUEUE_COUNT];
    int payload_beat [QUEUE_COUNT];
    int beat;
    bit fits = 1;
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      entry_beat[q] = latency_entry_beat[q];
      payload_beat[q] = latency_payload_beat[q];
    end
    foreach (result.events[i]) begin
      beat = base + result.events[i].first_beat;
      if (result.events[i].payload) begin
        if (beat - payload_beat[result.events[i].queue] <= 1) fits = 0;
        payload_beat[result.events[i].queue] = base + result.events[i].last_beat;
      end else begin
        if (beat - entry_beat[result.events[i].queue] <= 1) fits = 0;
        entry_beat[result.events[i].queue] = beat;
      end
    end
    if (commit) begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        latency_entry_beat[q] = entry_beat[q];
        latency_payload_beat[q] = payload_beat[q];
      end
      latency_beats += beats;
    end
    return fits;
  endfunction

  // Build a 1-RTT packet that meets no queue twice within two beats of the stream
  function automatic tb_packet latency_packet(int tag);
    tb_packet packet;
    packet_result result;
    int starts;
    int target;
    bit good;
    do begin
      packet = new();
      packet.space = SPACE_ONE_RTT;
      packet.tag = tag;
      target = stimulus.range(40, 300);
      while (packet.bytes.size() < target) begin
        case (stimulus.range(0, 5))
          0: builder.put_stream(packet, stimulus.chance(50), 1, stimulus.chance(30), longint'(stimulus.range(0, 99)) * 4, longint'(stimulus.range(0, 9999)), stimulus.range(20, 90));
          1: builder.put_small_ack(packet);
          2: builder.put_random_control(packet, 1);
          3: builder.put_datagram(packet, 1, stimulus.range(20, 90));
          4: builder.put_padding(packet, stimulus.range(1, 20));
          default: builder.put_path(packet, 0);
        endcase
      end
      packet.finish();
      result = parse_packet(packet.bytes, packet.length, packet.space, packet.tag, 0, 5'h1f);
      good = !result.ended_by_error && !result.ended_by_exception && packet.length <= 400;
      foreach (result.starts_per_beat[b]) if (result.starts_per_beat[b] > SLOT_COUNT) good = 0;
      if (good) good = latency_fits(result, packet.beats(), 0);
    end while (!good);
    void'(latency_fits(result, packet.beats(), 1));
    packet.intent = 'hfe;
    return packet;
  endfunction

  // Build a packet that writes mostly one queue
  function automatic tb_packet targeted_packet(int queue, int tag);
    tb_packet packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = tag;
    while (packet.bytes.size() < 1000) begin
      case (queue)
        QUEUE_SD: builder.put_stream(packet, 0, 1, 0, 4, 0, 1);
        QUEUE_SP: builder.put_stream(packet, 1, 1, 0, 8, 0, 32);
        QUEUE_DD: builder.put_datagram(packet, 1, 1);
        QUEUE_DP: builder.put_datagram(packet, 1, 32);
        QUEUE_ACK: builder.put_small_ack(packet);
        default: builder.put_random_control(packet, 1);
      endcase
    end
    packet.finish();
    return packet;
  endfunction

  // Build a 1-RTT packet of STREAM and CRYPTO frames without data
  function automatic tb_packet descriptor_packet(int tag, int first_id);
    tb_packet packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = tag;
    for (int i = 0; packet.bytes.size() < 200; i++) begin
      if (i % 5 == 4) builder.put_crypto(packet, first_id + i, 0);
      else builder.put_stream(packet, 0, 1, i % 2, first_id + i, 0, 0);
    end
    packet.finish();
    packet.intent = 'hfe;
    return packet;
  endfunction

  // Build a 1-RTT packet of short DATAGRAM frames
  function automatic tb_packet datagram_packet(int tag);
    tb_packet packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = tag;
    while (packet.bytes.size() < 160) builder.put_datagram(packet, 1, stimulus.range(1, 10));
    packet.finish();
    return packet;
  endfunction

  // Build a packet with a beat that ends a DATAGRAM frame and then a STREAM
  // header, so that the STREAM data starts with the next beat
  function automatic tb_packet header_at_beat_end(int tag, int beat);
    tb_packet packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = tag;
    if (beat > 0) begin
      builder.put_path(packet, 0);
      builder.put_padding(packet, 32 * beat - packet.bytes.size());
    end
    packet.bytes.push_back(8'h31);
    builder.put_varint(packet, 20, 1);
    builder.put_bytes(packet, 20);
    builder.put_padding(packet, 32 * beat + 28 - packet.bytes.size());
    packet.bytes.push_back(8'h0a);
    builder.put_varint(packet, 4, 1);
    builder.put_varint(packet, 10, 2);
    builder.put_bytes(packet, 10);
    packet.finish();
    packet.intent = 'hfe;
    return packet;
  endfunction

  // Append a sized frame of 13 to 30 bytes
  function automatic void put_long_frame(tb_packet packet);
    int reason;
    case (stimulus.range(0, 4))
      0: begin
        packet.bytes.push_back(8'h02);
        builder.put_varint(packet, 64'h100000, 4);
        builder.put_varint(packet, 32, 2);
        builder.put_varint(packet, 1, 1);
        builder.put_varint(packet, 5, 1);
        builder.put_varint(packet, 1, 2);
        builder.put_varint(packet, 2, 2);
      end
      1: builder.put_new_connection_id(packet, 4);
      2: begin
        reason = stimulus.range(10, 20);
        packet.bytes.push_back(8'h1c);
        builder.put_varint(packet, 0, 1);
        builder.put_varint(packet, 0, 1);
        builder.put_varint(packet, reason, 1);
        builder.put_bytes(packet, reason);
      end
      3: begin
        packet.bytes.push_back(8'h04);
        builder.put_varint(packet, 4, 2);
        builder.put_varint(packet, 0, 2);
        builder.put_varint(packet, 4096, 8);
      end
      default: begin
        packet.bytes.push_back(8'h11);
        builder.put_varint(packet, 4, 4);
        builder.put_varint(packet, 256, 8);
      end
    endcase
  endfunction

  // ACK layouts of the directed walk: frame type, range count, field sizes
  typedef struct {
    bit ecn;
    longint unsigned count;
    string sizes;
  } ack_shape_t;

  ack_shape_t ack_shapes[$] = '{
    '{0, 2, "11111111"},
    '{0, 2, "81111111"},
    '{0, 2, "11811111"},
    '{0, 2, "11111128"},
    '{0, 2, "21111128"},
    '{0, 2, "11411111"},
    '{0, 3, "1111111112"},
    '{0, 3, "1111111122"},
    '{0, 3, "4411111111"},
    '{0, 4, "114111111111"},
    '{0, 4, "111111111124"},
    '{0, 4, "111111111224"},
    '{0, 5, "11111111111112"},
    '{0, 5, "11111111111122"},
    '{0, 5, "11111111111114"},
    '{0, 6, "1111111111111111"},
    '{0, 6, "1111111111111112"},
    '{0, 6, "1121111111111111"},
    '{0, 7, "111111111111111111"},
    '{0, 64, "11211111"},
    '{0, 66, "11211111"},
    '{0, 16386, "11411111"},
    '{0, 64'h1_0000_0002, "11811111"},
    '{0, 64'h3fff_ffff_ffff_ffff, "11811111"},
    '{1, 2, "11111111111"},
    '{1, 2, "11111111114"},
    '{1, 2, "11111111118"},
    '{1, 1, "111111118"},
    '{1, 3, "1111111111122"},
    '{1, 3, "1111111111114"},
    '{1, 3, "2111111111114"},
    '{1, 4, "111111111111111"},
    '{1, 4, "111111111111112"},
    '{1, 4, "111111111111122"},
    '{1, 5, "11111111111111111"},
    '{1, 66, "11211111111"}
  };

  // Work out from the layout alone how the ACK must end
  function automatic int ack_expected(ack_shape_t shape, int length, int remaining);
    int fields = 4 + 2 * int'(shape.count) + (shape.ecn ? 3 : 0);
    bit sized = shape.count <= 6 && shape.sizes.len() == fields && length <= REACH;
    if (!sized) return (remaining < REACH) ? OUTCOME_ERROR_ENCODING : OUTCOME_EXCEPTION;
    if (length > remaining) return OUTCOME_ERROR_ENCODING;
    return (length <= ENTRY_BYTES) ? OUTCOME_ACK : OUTCOME_LONG;
  endfunction

  // Build a packet with the ACK at the given offset; a tail of -1 follows it
  // with frames up to a STREAM to the packet end, else the packet ends that
  // many bytes after the ACK's type byte
  function automatic tb_packet ack_walk_packet(ack_shape_t shape, int offset, int tail, int space, int tag);
    tb_packet packet = new();
    packet_result result;
    int ack_length;
    int length;
    int wanted;
    bit found = 0;
    packet.space = space;
    packet.tag = tag;

    // Place the type byte
    if (offset >= 3) begin
      packet.bytes.push_back(8'h06);
      builder.put_varint(packet, 0, 1);
      builder.put_varint(packet, offset - 3, 1);
      builder.put_bytes(packet, offset - 3);
    end else begin
      repeat (offset) builder.put_ping(packet);
    end
    builder.put_ack_layout(packet, shape.ecn, shape.count, shape.sizes);
    ack_length = packet.bytes.size() - offset;

    // Follow with frames that a wrong ACK length would break
    if (tail < 0) begin
      if (space == SPACE_ONE_RTT) begin
        packet.bytes.push_back(8'h0e);
        builder.put_varint(packet, 4 * offset, 2);
        builder.put_varint(packet, 7, 1);
        length = stimulus.range(1, 20);
        builder.put_varint(packet, length, 1);
        builder.put_bytes(packet, length);
      end else begin
        builder.put_crypto(packet, 100, stimulus.range(1, 20));
      end
      builder.put_ping(packet);
      builder.put_padding(packet, stimulus.range(1, 3));
      builder.put_small_ack(packet);
      if (space == SPACE_ONE_RTT) begin
        builder.put_datagram(packet, 1, stimulus.range(0, 9));
        builder.put_stream(packet, 0, 0, 1, 4 * offset + 1, 0, 0);
        builder.put_bytes(packet, stimulus.range(0, 40));
      end else begin
        builder.put_ping(packet);
      end
    end else begin
      while (packet.bytes.size() > offset + tail) packet.bytes.pop_back();
      while (packet.bytes.size() < offset + tail) builder.put_ping(packet);
    end
    packet.finish();

    // Hold the model to the outcome that the layout gives
    wanted = ack_expected(shape, ack_length, packet.length - offset);
    result = parse_packet(packet.bytes, packet.length, packet.space, packet.tag, 0, 5'h1f);
    foreach (result.frames[f]) begin
      if (result.frames[f].offset == offset) begin
        found = 1;
        if (result.frames[f].outcome != wanted || ((wanted == OUTCOME_ACK || wanted == OUTCOME_LONG) && result.frames[f].length != ack_length))
          fail($sformatf("ack walk: model gives %s of %0d bytes for ACK %s count %0d at offset %0d, %0d bytes left; expected %s of %0d bytes",
                         outcome_name(result.frames[f].outcome), result.frames[f].length, shape.sizes, shape.count, offset,
                         packet.length - offset, outcome_name(wanted), ack_length));
      end
    end
    if (!found) fail($sformatf("ack walk: model has no frame at offset %0d for ACK %s", offset, shape.sizes));
    if ((wanted == OUTCOME_ACK || wanted == OUTCOME_LONG) && (result.ended_by_error || result.ended_by_exception))
      fail($sformatf("ack walk: packet with ACK %s at offset %0d ends at frame type %h at offset %0d, %s", shape.sizes, offset,
                     result.frames[result.frames.size() - 1].type_byte, result.frames[result.frames.size() - 1].offset,
                     outcome_name(result.frames[result.frames.size() - 1].outcome)));
    packet.intent = (wanted == OUTCOME_ACK || wanted == OUTCOME_LONG) ? 'hfe : wanted;
    return packet;
  endfunction

  // ACK and ACK_ECN of every layout at each byte of a beat, then at the packet end
  task automatic test_ack_walk();
    tb_packet cases[$];
    int spaces [4] = '{SPACE_ONE_RTT, SPACE_HANDSHAKE, SPACE_ONE_RTT, SPACE_INITIAL};
    int length;
    int tails [5];
    int sent = 0;
    $display("ack walk: %0d ACK layouts at each byte of a beat, followed by other frames", ack_shapes.size());
    load_cases("tests/cases/ack_ranges.hex", cases);
    foreach (cases[i]) send(cases[i]);
    foreach (ack_shapes[s]) begin
      for (int position = 0; position < 32; position++) begin
        send(ack_walk_packet(ack_shapes[s], position + 32 * ((s + position / 2) % 2), -1, spaces[(s + position) % 4], 16'h4300 + s));
        sent++;
      end
    end
    wait_idle();
    $display("ack walk: %0d packets of layouts sent, now the ends at and around the packet end", sent);

    // End the packet one byte short of the ACK, at its end, one byte after,
    // and 16 or 17 bytes after its type byte
    foreach (ack_shapes[s]) begin
      length = 1;
      for (int i = 0; i < ack_shapes[s].sizes.len(); i++) length += ack_shapes[s].sizes.substr(i, i).atoi();
      tails = '{length - 1, length, length + 1, REACH - 1, REACH};
      foreach (tails[t]) begin
        if (t >= 3 && (tails[t] == length - 1 || tails[t] == length || tails[t] == length + 1)) continue;
        send(ack_walk_packet(ack_shapes[s], stimulus.range(0, 40), tails[t], spaces[(s + t) % 4], 16'h4380 + s));
        sent++;
      end
    end
    wait_idle();
    $display("ack walk: %0d packets sent", sent);
  endtask

  // Workload run
  task automatic test_workload();
    tb_packet packet;
    tb_packet first;
    tb_packet last;
    longint bytes = 0;
    longint cycles;
    real throughput;
    bit [47:0] response;
    $display("workload: %0d packets of 40 to 1450 bytes back to back, all queues ready", WORKLOAD_PACKETS);
    set_all_ready(READY_ALWAYS);
    for (int i = 0; i < WORKLOAD_PACKETS; i++) begin
      packet = builder.workload_packet(16'h1000 + stimulus.range(0, 7), 1);
      if (i == 0) first = packet;
      last = packet;
      bytes += packet.length;
      send(packet);
    end

    // Read the ring while the packets flow
    while (driver_queue.size() > 0 || driver_current != null) begin
      ring_request(RING_READ, ADDRESS_ID, 0, response);
      wait_ring_cycles(40);
    end
    wait_idle();
    cycles = last.accept_cycle[last.accept_cycle.size() - 1] - first.accept_cycle[0] + 1;
    throughput = real'(bytes) * 8.0 / (real'(cycles) * period_ns);
    $display("workload: %0d bytes accepted in %0d cycles", bytes, cycles);
    $display("FIGURE throughput_gbps %0.1f", throughput);
    drain("workload");
    check_counters("workload");
  endtask

  // Latency run without contention
  task automatic test_latency();
    tb_packet cases[$];
    $display("latency: directed beats, then back-to-back packets that meet no queue twice within two beats");
    load_cases("tests/cases/latency.hex", cases);
    set_all_ready(READY_ALWAYS);
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      latency_entry_beat[q] = -100;
      latency_payload_beat[q] = -100;
    end

    // Send each case alone, then followed by packets that fit after it
    foreach (cases[i]) begin
      send(copy_packet(cases[i]));
      wait_idle();
      wait_cycles(40);
    end
    foreach (cases[i]) begin
      packet_result result = parse_packet(cases[i].bytes, cases[i].length, cases[i].space, cases[i].tag, 0, 5'h1f);
      void'(latency_fits(result, cases[i].beats(), 1));
      send(copy_packet(cases[i]));
      for (int k = 0; k < 4; k++) send(latency_packet(16'h1100 + 4 * i + k));
      wait_idle();
      wait_cycles(40);
      latency_beats += 100;
    end

    // Send a long back-to-back stream
    for (int i = 0; i < 60; i++) send(latency_packet(16'h1200 + i));
    wait_idle();
    drain("latency");
    $display("latency: worst %0d cycles, %s", worst_latency, worst_latency_where);
    $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT) fail($sformatf("latency of %0d cycles is above %0d", worst_latency, LATENCY_LIMIT));
    check_counters("latency");
    behind_held_beat();
    check_counters("behind a held beat");
  endtask

  // Build a 1-RTT packet of PING frames, one control entry each
  function automatic tb_packet ping_packet(int count, int tag);
    tb_packet packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = tag;
    repeat (count) builder.put_ping(packet);
    packet.finish();
    packet.intent = 'hfe;
    return packet;
  endfunction

  // Cycles from the acceptance of a one-beat packet to its last control entry
  function automatic int last_control_latency(tb_packet packet);
    longint last = -1;
    foreach (transfer_queue[i]) if (transfer_queue[i] == QUEUE_CTL) last = transfer_cycle[i];
    if (last < 0 || packet.accept_cycle.size() == 0) return -1;
    return int'(last - packet.accept_cycle[0]);
  endfunction

  // Send a packet of count PINGs, then a packet of one PING after gap cycles,
  // the first of them a beat without in_sop when stray is set. Check the
  // second PING's latency against the issue timeline of Throughput and
  // latency: its beat is issued from the later of its acceptance and the
  // cycle after the first beat's last issue, and the parser sees it a fixed
  // number of cycles after that, so the latency is that of a PING alone plus
  // the cycles by which the timeline delays its beat. A dropped beat takes no
  // place in the timeline.
  task automatic behind_held_case(int count, int gap, bit stray, int base_latency, int tag, output int measured, output int expected);
    tb_packet first = ping_packet(count, tag);
    tb_packet second = ping_packet(1, tag + 1);
    transfer_queue.delete();
    transfer_cycle.delete();
    send(first);
    if (stray) begin
      send(stray_beat());
      second.gaps.push_back(gap - 1);
    end else begin
      second.gaps.push_back(gap);
    end
    send(second);
    wait_idle();
    wait_cycles(40);
    measured = last_control_latency(second);
    expected = -1;
    if (second.issue_start.size() > 0) expected = base_latency + int'(second.issue_start[0] - second.accept_cycle[0]);
  endtask

  // Read counters 0x0e and 0x0f and compare what they gained with the model
  task automatic check_stall_gain(string label, int unsigned slots_before, int unsigned conflict_before, int unsigned model_slots, int unsigned model_conflict);
    int status;
    bit [31:0] slots;
    bit [31:0] conflict;
    read_counter(COUNTER_STALL_SLOTS, status, slots);
    if (status != RING_OK) fail($sformatf("%s: counter 0x0e read gave operation %0d", label, status));
    read_counter(COUNTER_STALL_CONFLICT, status, conflict);
    if (status != RING_OK) fail($sformatf("%s: counter 0x0f read gave operation %0d", label, status));
    $display("%s: counters 0x0e and 0x0f gained %0d and %0d, the issue rules give %0d and %0d", label, slots - slots_before, conflict - conflict_before, model_slots, model_conflict);
    if (slots - slots_before != model_slots || conflict - conflict_before != model_conflict) begin
      fail($sformatf("%s: counters 0x0e and 0x0f gained %0d and %0d, the issue rules give %0d and %0d", label, slots - slots_before, conflict - conflict_before, model_slots, model_conflict));
    end
  endtask

  // Idle input cycles and dropped beats behind a held beat (Throughput and
  // latency, Counters). With every queue ready and empty, the beats behind a
  // held beat are placed by the issue timeline alone, in_ready stays 1 while
  // one beat waits behind the held beat, since the stages ahead of the parser
  // are then not full, and counters 0x0e and 0x0f follow from the timeline.
  task automatic behind_held_beat();
    tb_packet alone;
    tb_packet first;
    tb_packet second;
    int base_latency;
    int measured;
    int expected;
    int counts [3] = '{2, 4, 6};
    string misses;
    string late;
    int status;
    bit [31:0] slots;
    bit [31:0] conflict;
    int unsigned model_slots;
    int unsigned model_conflict;
    $display("behind a held beat: a beat of PINGs held by the issue rules, then idle cycles or a dropped beat, then a one-PING packet");
    set_all_ready(READY_ALWAYS);
    wait_cycles(40);

    // Measure the latency of a PING that nothing holds
    transfer_queue.delete();
    transfer_cycle.delete();
    record_transfers = 1;
    alone = ping_packet(1, 16'h1300);
    send(alone);
    wait_idle();
    wait_cycles(40);
    base_latency = last_control_latency(alone);
    $display("behind a held beat: a PING alone has a latency of %0d cycles", base_latency);
    if (base_latency < 0 || base_latency > LATENCY_LIMIT) fail($sformatf("behind a held beat: a PING alone has a latency of %0d cycles, limit %0d", base_latency, LATENCY_LIMIT));

    // Idle cycles behind the held beat, with in_ready watched
    foreach (counts[c]) begin
      misses = "";
      late = "";
      for (int gap = 0; gap < 10; gap++) begin
        longest_input_stall = 0;
        behind_held_case(counts[c], gap, 0, base_latency, 16'h1310 + 32 * c + 2 * gap, measured, expected);
        if (measured != expected) misses = {misses, $sformatf(" gap %0d: %0d, expected %0d;", gap, measured, expected)};
        if (longest_input_stall > 0) late = {late, $sformatf(" gap %0d: %0d cycles;", gap, longest_input_stall)};
      end
      $display("behind a held beat: %0d PINGs, gaps 0 to 9 done, latency misses:%s in_ready low:%s", counts[c], misses, late);
      if (misses != "") fail($sformatf("behind a held beat of %0d PINGs, idle gap: latency of the next PING differs from the issue timeline:%s", counts[c], misses));
      if (late != "") fail($sformatf("behind a held beat of %0d PINGs, idle gap: in_ready was 0 with one beat waiting behind the held beat:%s", counts[c], late));
    end

    // A beat without in_sop in the gap, dropped, in place of an idle cycle
    misses = "";
    for (int gap = 1; gap < 10; gap++) begin
      behind_held_case(6, gap, 1, base_latency, 16'h1380 + 2 * gap, measured, expected);
      if (measured != expected) misses = {misses, $sformatf(" gap %0d: %0d, expected %0d;", gap, measured, expected)};
    end
    $display("behind a held beat: 6 PINGs, a dropped beat and gaps 1 to 9 done, latency misses:%s", misses);
    if (misses != "") fail($sformatf("behind a held beat of 6 PINGs, dropped beat in the gap: latency of the next PING differs from the issue timeline:%s", misses));
    record_transfers = 0;

    // Two DATAGRAM frames with length in one beat, idle cycles, then a
    // DATAGRAM frame whose data starts in the next beat issued
    for (int gap = 0; gap < 4; gap++) begin
      read_counter(COUNTER_STALL_SLOTS, status, slots);
      read_counter(COUNTER_STALL_CONFLICT, status, conflict);
      model_slots = model_counter[COUNTER_STALL_SLOTS];
      model_conflict = model_counter[COUNTER_STALL_CONFLICT];
      first = new();
      first.space = SPACE_ONE_RTT;
      first.tag = 16'h13a0 + 2 * gap;
      builder.put_datagram(first, 1, 3);
      builder.put_datagram(first, 1, 3);
      first.finish();
      first.intent = 'hfe;
      second = new();
      second.space = SPACE_ONE_RTT;
      second.tag = 16'h13a1 + 2 * gap;
      builder.put_datagram(second, 0, 3);
      second.finish();
      second.intent = 'hfe;
      second.gaps.push_back(gap);
      send(first);
      send(second);
      wait_idle();
      wait_cycles(40);
      check_stall_gain($sformatf("behind a held beat, two DATAGRAM frames, %0d idle cycles, one DATAGRAM frame", gap), slots, conflict,
                       model_counter[COUNTER_STALL_SLOTS] - model_slots, model_counter[COUNTER_STALL_CONFLICT] - model_conflict);
    end
    drain("behind a held beat");
  endtask

  // Padded packets and path MTU probes
  task automatic test_padding();
    tb_packet group[$];
    tb_packet packet;
    int runs [8] = '{16, 17, 18, 33, 34, 35, 1, 2};
    $display("padding: padded Initial and Handshake packets, 1450-byte PING and PADDING probes");
    set_all_ready(READY_ALWAYS);
    for (int i = 0; i < 16; i++) begin
      packet = new();
      packet.tag = 16'h3000 + i;
      case (i % 4)
        0, 1: begin
          packet.space = SPACE_INITIAL;
          builder.fill_handshake(packet, 1200, 1);
        end
        2: begin
          packet.space = SPACE_HANDSHAKE;
          builder.fill_handshake(packet, stimulus.range(600, 1400), 1);
        end
        default: begin
          packet.space = SPACE_ONE_RTT;
          builder.put_ping(packet);
          builder.put_padding(packet, 1449);
        end
      endcase
      packet.finish();
      packet.intent = 'hfe;
      group.push_back(packet);
    end

    // Runs around the reach between PINGs
    packet = new();
    packet.space = SPACE_HANDSHAKE;
    packet.tag = 16'h3100;
    foreach (runs[i]) begin
      builder.put_ping(packet);
      builder.put_padding(packet, runs[i]);
    end
    builder.put_ping(packet);
    packet.finish();
    packet.intent = 'hfe;

    foreach (group[i]) send(group[i]);
    wait_idle();
    send(packet);
    foreach (group[i]) begin
      if (group[i].result == null) continue;
      foreach (group[i].result.starts_per_beat[b]) begin
        if (group[i].result.starts_per_beat[b] > SLOT_COUNT) fail($sformatf("padding: packet %0d beat %0d starts %0d frames", i, b, group[i].result.starts_per_beat[b]));
      end
      if (group[i].result.conflict_cause) fail($sformatf("padding: packet %0d writes one queue twice in a beat", i));
    end
    check_rate("padded packets", group, 1.02, 4);

    // Padding at the packet end and inside beats
    for (int i = 0; i < 20; i++) begin
      packet = new();
      packet.space = SPACE_ONE_RTT;
      packet.tag = 16'h3200 + i;
      builder.put_padding(packet, stimulus.range(1, 40));
      builder.put_small_ack(packet);
      builder.put_padding(packet, stimulus.range(1, 40));
      builder.put_stream(packet, 0, 1, 0, 4, 0, stimulus.range(0, 40));
      builder.put_padding(packet, stimulus.range(1, 60));
      packet.finish();
      send(packet);
    end
    drain("padding");

    // Frames that end on the packet end or two bytes short of it. The packet
    // end lands on every byte of the last beat, and junk follows it.
    $display("padding: frames ending on the packet end and two bytes before it, at every byte of the last beat");
    for (int position = 0; position < 32; position++) begin
      for (int shape = 0; shape < 4; shape++) begin
        packet = new();
        packet.space = SPACE_ONE_RTT;
        packet.tag = 16'h3300 + 4 * position + shape;
        if (shape >= 2) builder.put_padding(packet, 32);
        builder.put_padding(packet, position);
        case (shape)
          0: begin
            builder.put_ping(packet);
            packet.bytes.push_back(8'h10);
            packet.bytes.push_back(8'h05);
          end
          1: begin
            builder.put_ping(packet);
          end
          2: begin
            packet.bytes.push_back(8'h0a);
            packet.bytes.push_back(8'h04);
            packet.bytes.push_back(8'h00);
            packet.bytes.push_back(8'h01);
            builder.put_ping(packet);
          end
          default: begin
            packet.bytes.push_back(8'h31);
            packet.bytes.push_back(8'h02);
            packet.bytes.push_back(8'hc3);
            packet.bytes.push_back(8'h3c);
          end
        endcase
        packet.finish();
        packet.intent = 'hfe;
        send(packet);
      end
    end
    drain("packet end");
    check_counters("padding");
  endtask

  // Exceptions and long frames
  task automatic test_exceptions();
    tb_packet cases[$];
    tb_packet group[$];
    tb_packet packet;
    int length;
    $display("exceptions: directed cases, ACK_ECN beyond the reach, CRYPTO of 1150 bytes, long frames");
    load_cases("tests/cases/exceptions.hex", cases);
    set_all_ready(READY_ALWAYS);
    foreach (cases[i]) send(cases[i]);
    wait_idle();

    // Exception tails of 1450-byte packets
    for (int i = 0; i < 8; i++) begin
      packet = new();
      packet.space = SPACE_ONE_RTT;
      packet.tag = 16'h4000 + i;
      if (i % 2 == 1) builder.put_stream(packet, 1, 1, 0, 8, 100, stimulus.range(0, 60));
      packet.bytes.push_back(8'h03);
      builder.put_varint(packet, 64'h100_0000, 4);
      builder.put_varint(packet, 16, 2);
      builder.put_varint(packet, 1, 1);
      builder.put_varint(packet, 5, 2);
      builder.put_varint(packet, 2, 2);
      builder.put_varint(packet, 3, 2);
      for (int c = 0; c < 3; c++) builder.put_varint(packet, 64'h1000 * (c + 1), 4);
      while (packet.bytes.size() < 1300) builder.put_stream(packet, 1, 1, 0, 12, 0, stimulus.range(10, 300));
      builder.put_stream(packet, 0, 0, 1, 12, 0, 0);
      builder.put_bytes(packet, 1450 - packet.bytes.size());
      packet.finish();
      packet.intent = 'h07;
      group.push_back(packet);
      send(packet);
    end
    wait_idle();
    check_rate("exception tails", group, 1.05, 4);

    // CRYPTO frames of 1150 bytes
    group.delete();
    for (int i = 0; i < 3; i++) begin
      packet = new();
      packet.space = (i == 0) ? SPACE_INITIAL : (i == 1) ? SPACE_HANDSHAKE : SPACE_ONE_RTT;
      packet.tag = 16'h4100 + i;
      builder.put_crypto(packet, 64'd2000 * i, 1150);
      packet.finish();
      packet.intent = 'hfe;
      group.push_back(packet);
      send(packet);
    end
    wait_idle();
    check_rate("CRYPTO of 1150 bytes", group, 1.05, 4);

    // Long frames in back-to-back 80-byte packets with a STREAM frame each
    group.delete();
    for (int i = 0; i < 40; i++) begin
      packet = new();
      packet.space = SPACE_ONE_RTT;
      packet.tag = 16'h4200 + i % 4;
      put_long_frame(packet);
      length = 80 - packet.bytes.size() - 3;
      packet.bytes.push_back(8'h0a);
      builder.put_varint(packet, 4 * (i % 16), 1);
      builder.put_varint(packet, length, 1);
      builder.put_bytes(packet, length);
      packet.finish();
      packet.intent = 'hfe;
      group.push_back(packet);
      send(packet);
    end
    wait_idle();
    foreach (group[i]) begin
      if (group[i].result != null && group[i].result.counter_delta[COUNTER_LONG] != 1) fail($sformatf("exceptions: 80-byte packet %0d has no long frame", i));
    end
    check_rate("long frames in 80-byte packets", group, 1.10, 4);
    test_ack_walk();
    drain("exceptions");
    check_counters("exceptions");
  endtask

  // Malformed frames
  task automatic test_errors();
    tb_packet cases[$];
    tb_packet packet;
    $display("errors: every check at a server and a client, framing errors, in_sop inside packets");
    load_cases("tests/cases/errors.hex", cases);
    set_all_ready(READY_ALWAYS);
    foreach (cases[i]) begin
      send(cases[i]);
      if (i % 4 == 3) send(stray_beat());
    end
    send(stray_beat());
    send(stray_beat());

    // Beats with in_sop where no first beat is expected
    for (int i = 0; i < 4; i++) begin
      packet = builder.workload_packet(16'h5000 + i, 1);
      packet.sop_on_continuation = 1;
      send(packet);
    end
    wait_idle();

    // Client role
    config_write(ADDRESS_ROLE, 1);
    cases.delete();
    load_cases("tests/cases/errors_client.hex", cases);
    foreach (cases[i]) send(cases[i]);
    send(stray_beat());
    wait_idle();
    config_write(ADDRESS_ROLE, 0);

    // Damaged packets of every size
    for (int i = 0; i < 40; i++) begin
      packet = builder.workload_packet(16'h5100 + i, 1);
      builder.damage_packet(packet);
      send(packet);
    end
    drain("errors");
    check_counters("errors");
  endtask

  // Reset of the clk domain alone
  task automatic test_reset();
    tb_packet packet;
    bit [47:0] response;
    bit [47:0] first_fetch;
    int snapshot_id;
    int write_id;
    int target;

    // Reset in mid-traffic with ring requests pending
    $display("reset: phase 1, rst_n in mid-traffic with a SNAPSHOT and a WRITE pending");
    set_all_ready(READY_RANDOM, 70);
    for (int i = 0; i < 60; i++) send(builder.workload_packet(16'h6000 + i, 1));
    target = packets_started + 8;
    wait_packets(target);
    @(negedge ring_clk);
    snapshot_id = ring_push(RING_SNAPSHOT, COUNTER_PACKETS, 0);
    write_id = ring_push(RING_WRITE, ADDRESS_ENABLE, 32'h1b);
    assert_clk_reset();
    ring_wait(snapshot_id, response);
    $display("reset: SNAPSHOT at the reset answered with operation %0d", response[41:39]);
    ring_wait(write_id, response);
    wait_ring_cycles(8);
    clk_reset_known = 1;
    ring_request(RING_READ, ADDRESS_ENABLE, 0, response);
    ring_request(RING_FETCH, COUNTER_PACKETS, 0, first_fetch);
    $display("reset: FETCH during the reset answered with operation %0d", first_fetch[41:39]);
    if (first_fetch[41:39] == RING_BUSY) fail("reset: FETCH still BUSY more than 8 ring cycles after its SNAPSHOT");
    ring_request(RING_SNAPSHOT, COUNTER_PACKETS, 0, response);
    ring_request(RING_FETCH, COUNTER_PACKETS, 0, response);
    if (response != first_fetch) fail($sformatf("reset: FETCH gave %h after a refused SNAPSHOT, %h before", response, first_fetch));
    ring_request(RING_WRITE, ADDRESS_ROLE, 0, response);
    wait_ring_cycles(12);
    clk_reset_known = 0;

    // Offer the first beat in the cycle after in_ready rises
    packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = 16'h6100;
    builder.put_stream(packet, 1, 1, 0, 4, 0, 40);
    builder.put_datagram(packet, 1, 20);
    builder.put_small_ack(packet);
    builder.put_ping(packet);
    packet.finish();
    packet.intent = 'hfe;
    offer_after_ready = 1;
    send(packet);
    release_clk_reset();
    wait_idle();
    drain("reset phase 1");
    if (packet.result == null || packet.result.counter_delta[COUNTER_DROPPED] != 1) fail("reset: the first packet after reset was not parsed with the ENABLE written during the reset");
    check_counters("after rst_n in mid-traffic");
    config_write(ADDRESS_ENABLE, 32'h1f);

    // Read the counters after a reset without traffic
    $display("reset: phase 2, counters after a reset without traffic");
    assert_clk_reset();
    wait_cycles(12);
    release_clk_reset();
    wait_in_ready();
    wait_ring_cycles(4);
    check_counters("idle after rst_n");

    // HANDSHAKE_DONE at a client right after a reset
    $display("reset: phase 3, client role kept through rst_n, HANDSHAKE_DONE as soon as in_ready rises");
    config_write(ADDRESS_ROLE, 1);
    assert_clk_reset();
    wait_cycles(6);
    packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = 16'h6200;
    builder.put_handshake_done(packet);
    builder.put_new_token(packet, 4);
    builder.put_ping(packet);
    packet.finish();
    packet.intent = 'hfe;
    send(packet);
    release_clk_reset();
    wait_idle();
    drain("reset phase 3");
    if (packet.result == null || packet.result.counter_delta[COUNTER_CONTROL] != 3) fail("reset: HANDSHAKE_DONE after rst_n was not parsed as a client's frame");
    config_write(ADDRESS_ROLE, 0);

    // Reset with every queue full
    $display("reset: phase 4, rst_n with every queue held and in_valid high");
    set_all_ready(READY_OFF);
    for (int i = 0; i < 30; i++) send(builder.workload_packet(16'h6300 + i, 1));
    wait_cycles(400);
    $display("reset: queue valid %b, in_ready %b before the reset", queue_valid, in_ready);
    assert_clk_reset();
    wait_cycles(40);
    set_all_ready(READY_ALWAYS);
    release_clk_reset();
    wait_in_ready();
    for (int i = 0; i < 20; i++) send(builder.workload_packet(16'h6400 + i, 1));
    drain("reset phase 4");
    check_counters("after rst_n under back-pressure");

    // Write ROLE and then ENABLE well into the reset. The first packet after
    // it may see any configuration that the registers held since before the
    // reset, but never ROLE of one and ENABLE of another.
    $display("reset: phase 5, ROLE and then ENABLE written during rst_n, first packet after it parsed with a configuration the registers held");
    ring_history.delete();
    ring_history.push_back(configuration_t'{ring_role_client, ring_enable});
    assert_clk_reset();
    wait_ring_cycles(8);
    ring_request(RING_WRITE, ADDRESS_ROLE, 1, response);
    ring_request(RING_WRITE, ADDRESS_ENABLE, 32'h0f, response);
    packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = 16'h6500;
    builder.put_ping(packet);
    builder.put_handshake_done(packet);
    builder.put_ping(packet);
    packet.finish();
    configuration_open = 1;
    offer_after_ready = 1;
    send(packet);
    release_clk_reset();
    wait_idle();
    wait_cycles(60);
    configuration_open = 0;
    settle_open_packet("reset phase 5");
    wait_ring_cycles(11);
    wait_cycles(10);
    clk_role_client = ring_role_client;
    clk_enable = ring_enable;
    for (int i = 0; i < 10; i++) send(builder.workload_packet(16'h6510 + i, 1));
    drain("reset phase 5");
    check_counters("after writes during rst_n");
    config_write(ADDRESS_ROLE, 0);
    config_write(ADDRESS_ENABLE, 32'h1f);

    // Pulse rst_n low across one clk edge, the shortest reset the block can
    // see, at several distances from the last beat. The counters read 0 after it.
    $display("reset: phase 6, rst_n low at a single clk edge while DATAGRAM frames are dispatched");
    for (int delay = 0; delay < 6; delay++) begin
      for (int i = 0; i < 12; i++) send(datagram_packet(16'h6600 + 16 * delay + i));
      wait_packets(packets_started + 6);
      driver_hold_request = 1;
      while (!driver_held) @(negedge clk);
      wait_cycles(delay);
      pulse_clk_reset();
      wait_cycles(4);
      flush_after_reset();
      driver_hold_request = 0;
      wait_in_ready();
      wait_ring_cycles(4);
      check_counters($sformatf("%0d cycles after the last beat and a single-edge rst_n pulse", delay));
    end

    // Carry the packet counter out of its low 16 bits, then reset
    $display("reset: phase 7, %0d one-byte packets carry the packet counter past 65535, then rst_n clears it", CARRY_PACKETS);
    set_all_ready(READY_ALWAYS);
    packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = 16'h6700;
    builder.put_padding(packet, 1);
    packet.finish();
    packet.intent = 'hfe;
    for (int batch = 0; batch < CARRY_PACKETS / 1000; batch++) begin
      repeat (1000) send(packet);
      wait_idle();
    end
    drain("reset phase 7");
    check_counters("past the packet counter's carry");
    assert_clk_reset();
    wait_cycles(12);
    release_clk_reset();
    wait_in_ready();
    wait_ring_cycles(4);
    check_counters("idle after rst_n with the packet counter past 65535");
    for (int i = 0; i < 5; i++) send(builder.workload_packet(16'h6710 + i, 1));
    drain("reset phase 7 after rst_n");
    check_counters("after rst_n with the packet counter past 65535");

    // A WRITE of ENABLE during rst_n applies from the first packet after it
    $display("reset: phase 8, ENABLE written during rst_n, packets of two PINGs from the cycle in which in_ready rises");
    write_during_reset(5'h1f, 5'h0f);
    write_during_reset(5'h07, 5'h1f);

    // A second short pulse with ring_clk stopped right after it, started at
    // five phases of clk against ring_clk
    $display("reset: phase 9, a second rst_n pulse with ring_clk stopped, and a pulse right after a WRITE");
    for (int shift = 0; shift < 5; shift++) begin
      @(posedge ring_clk);
      #(shift * period_ns);
      assert_clk_reset();
      wait_cycles(8);
      release_clk_reset();
      wait_cycles(6);
      pulse_clk_reset();
      closed_without_ring_clock($sformatf("a second pulse 6 cycles after an 8-cycle reset begun %0d ns after a ring_clk edge", shift));
    end
    ring_request(RING_WRITE, ADDRESS_ENABLE, 32'h1f, response);
    wait_cycles(1);
    pulse_clk_reset();
    closed_without_ring_clock("a pulse right after a WRITE");
  endtask

  // Each packet is parsed with the configuration in force when its first beat
  // is accepted (Register ring, Configuration registers), and a write made
  // during rst_n applies once the clk domain has loaded it after the reset
  // (Resets). Write ENABLE well inside the reset, offer a packet of two PINGs
  // in every cycle from the one in which in_ready rises, and count the PINGs
  // that reach the control queue and counter 0x0c.
  task automatic write_during_reset(bit [4:0] enable_before, bit [4:0] enable_written);
    bit [47:0] response;
    tb_packet sent[$];
    int status;
    bit [31:0] dropped;
    int packets = 40;
    int pings = 0;
    int pings_expected = enable_written[4] ? 2 * packets : 0;
    int drops_expected = enable_written[4] ? 0 : 2 * packets;
    config_write(ADDRESS_ENABLE, {27'b0, enable_before});
    set_all_ready(READY_ALWAYS);
    assert_clk_reset();
    wait_cycles(20);
    ring_request(RING_WRITE, ADDRESS_ENABLE, {27'b0, enable_written}, response);
    ring_request(RING_READ, ADDRESS_ENABLE, 0, response);
    wait_cycles(100);

    // Collect the words, then take the packets into the model with the
    // configuration that the registers held at the release
    for (int i = 0; i < packets; i++) begin
      sent.push_back(ping_packet(2, 16'h6800 + i));
      send(sent[i]);
    end
    configuration_open = 1;
    offer_after_ready = 1;
    release_clk_reset();
    wait_idle();
    wait_cycles(60);
    configuration_open = 0;
    foreach (collected[i]) if (collected[i].queue == QUEUE_CTL) pings++;
    collected.delete();
    open_packet = null;
    foreach (sent[i]) account_packet(sent[i], parse_packet(sent[i].bytes, sent[i].length, sent[i].space, sent[i].tag, sent[i].role_client, sent[i].enable), 0);
    read_counter(COUNTER_DROPPED, status, dropped);
    $display("reset: ENABLE %h written during rst_n, %0d PINGs reached the control queue, counter 0x0c reads %0d; expected %0d and %0d",
             enable_written, pings, dropped, pings_expected, drops_expected);
    if (pings != pings_expected || status != RING_OK || dropped != drops_expected) begin
      fail($sformatf("reset: ENABLE %h before rst_n and %h written during it: %0d PINGs reached the control queue and counter 0x0c reads %0d, expected %0d and %0d",
                     enable_before, enable_written, pings, dropped, pings_expected, drops_expected));
    end
    check_counters($sformatf("after ENABLE %h written during rst_n", enable_written));
    config_write(ADDRESS_ENABLE, 32'h1f);
  endtask

  // After rst_n rises, in_ready stays 0 until a configuration has been loaded
  // from the ring domain, which needs ring_clk running (Resets). Stop ring_clk
  // right after a reset and watch in_ready, then start it again.
  task automatic closed_without_ring_clock(string label);
    int opened = -1;
    ring_clock_stopped = 1;
    wait_cycles(4);
    flush_after_reset();
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      if (in_ready === 1'b1 && opened < 0) opened = i;
    end
    $display("reset: ring_clk stopped after %s, in_ready %s", label, (opened < 0) ? "stayed 0 for 200 cycles" : $sformatf("rose after %0d cycles", opened));
    if (opened >= 0) fail($sformatf("reset: in_ready rose %0d cycles after %s with ring_clk stopped", opened, label));
    ring_clock_stopped = 0;
    wait_in_ready();
    wait_ring_cycles(4);
  endtask

  // The payload port never opens while the ring domain is held in reset or
  // ring_clk is stopped (Resets). Power up with ring_clk still and ring_rst_n
  // low, release rst_n, and watch in_ready.
  task automatic reset_without_ring_clock();
    int opened = -1;
    $display("reset: power-up with ring_clk not toggling and ring_rst_n low, rst_n released");
    wait_cycles(20);
    release_clk_reset();
    for (int i = 0; i < 200; i++) begin
      @(negedge clk);
      if (in_ready === 1'b1 && opened < 0) opened = i;
    end
    $display("reset: without ring_clk, in_ready %s", (opened < 0) ? "stayed 0 for 200 cycles" : $sformatf("rose after %0d cycles", opened));
    if (opened >= 0) fail($sformatf("reset: in_ready rose %0d cycles after rst_n rose with ring_clk never toggled and ring_rst_n low", opened));
    ring_clock_stopped = 0;
  endtask

  // Reset of the ring domain in mid-traffic, then the reload of its configuration
  task automatic ring_reset_in_traffic(int low_cycles, bit check_parsing);
    bit [47:0] response;
    int read_id;
    int fetch_id;
    int started;
    @(negedge ring_clk);
    ring_reset_hold = 1;
    $display("ring reset: ring_rst_n asserted at ring cycle %0d", ring_cycle);
    started = packets_started;
    wait_ring_cycles(low_cycles);
    if (check_parsing && packets_started == started) fail("ring reset: no packet accepted while ring_rst_n was low");
    driver_hold_request = 1;
    while (!driver_held) @(negedge clk);
    @(negedge ring_clk);
    ring_reset_hold = 0;
    read_id = ring_push(RING_READ, ADDRESS_ENABLE, 0);
    fetch_id = ring_push(RING_FETCH, COUNTER_PACKETS, 0);
    ring_wait(read_id, response);
    $display("ring reset: released, READ of ENABLE in the first cycle answered %h", response);
    ring_wait(fetch_id, response);
    $display("ring reset: FETCH after the ring reset answered operation %0d", response[41:39]);
    wait_ring_cycles(11);
    wait_cycles(10);
    clk_role_client = ring_role_client;
    clk_enable = ring_enable;
    driver_hold_request = 0;
  endtask

  task automatic test_ring_reset();
    int status;
    bit [31:0] value;
    $display("ring reset: ring_rst_n alone in mid-traffic, configuration reload, counters kept");
    set_all_ready(READY_ALWAYS);
    config_write(ADDRESS_ENABLE, 32'h0f);
    config_write(ADDRESS_ROLE, 1);
    read_counter(COUNTER_PACKETS, status, value);
    if (status != RING_OK) fail("ring reset: counter read before the ring reset failed");
    ring_busy = 1;
    for (int i = 0; i < 70; i++) send(builder.workload_packet(16'h7000 + i % 8, 1));
    wait_packets(packets_started + 10);
    ring_reset_in_traffic(20, 1);
    wait_idle();
    drain("ring reset");
    check_counters("after ring_rst_n");
    ring_busy = 0;
  endtask

  // Back-pressure and gaps
  task automatic test_backpressure();
    tb_packet packet;
    int count;
    $display("backpressure: each queue held in turn, random ready patterns, gaps inside packets");
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      set_all_ready(READY_ALWAYS);
      set_ready(q, READY_OFF);
      longest_input_stall = 0;
      count = (q == QUEUE_SP || q == QUEUE_DP || q == QUEUE_ACK) ? 10 : 4;
      for (int i = 0; i < count; i++) send(targeted_packet(q, 16'h8000 + q));
      wait_cycles(600);
      $display("backpressure: queue %s held for 600 cycles, in_ready low for up to %0d cycles", queue_name(q), longest_input_stall);
      if (longest_input_stall < 32) fail($sformatf("backpressure: in_ready did not fall while queue %s was held", queue_name(q)));
      else cause_full = 1;
      set_ready(q, READY_ALWAYS);
      drain($sformatf("queue %s held", queue_name(q)));
    end

    // Stream descriptors without data, one a cycle, while the descriptor
    // queue drains from its macro under a random ready
    $display("backpressure: a stream descriptor every cycle while the queue reads its macro");
    set_all_ready(READY_ALWAYS);
    set_ready(QUEUE_SD, READY_OFF);
    send(descriptor_packet(16'h8010, 0));
    wait_cycles(200);
    for (int round = 0; round < 4; round++) begin
      set_ready(QUEUE_SD, READY_RANDOM, 30 + 20 * round);
      for (int i = 0; i < 3; i++) send(descriptor_packet(16'h8011 + 4 * round + i, 1000 * (round + 1) + 100 * i));
      wait_idle();
    end
    drain("stream descriptors only");

    // Random ready patterns with gaps
    for (int round = 0; round < 4; round++) begin
      for (int q = 0; q < QUEUE_COUNT; q++) set_ready(q, READY_RANDOM, stimulus.range(15, 95));
      for (int i = 0; i < 25; i++) begin
        packet = builder.workload_packet(16'h8100 + i % 4, 1);
        if (stimulus.chance(40)) add_gaps(packet, 30);
        send(packet);
      end
      wait_idle();
    end
    drain("random ready");

    // Gaps with every queue ready
    for (int i = 0; i < 30; i++) begin
      packet = builder.workload_packet(16'h8200 + i % 4, 1);
      add_gaps(packet, 50);
      send(packet);
    end
    drain("gaps");
    check_counters("backpressure");
  endtask

  // Append one descriptor-only frame for a queue, 9 to 12 bytes long
  function automatic void put_descriptor_frame(tb_packet packet, int queue, int number);
    case (queue)
      QUEUE_SD: begin
        packet.bytes.push_back(8'h0e);
        builder.put_varint(packet, 4 * number, 4);
        builder.put_varint(packet, 100 * number, 4);
        builder.put_varint(packet, 0, 1);
      end
      QUEUE_DD: begin
        packet.bytes.push_back(8'h31);
        builder.put_varint(packet, 0, 8);
      end
      QUEUE_ACK: begin
        packet.bytes.push_back(8'h02);
        builder.put_varint(packet, 1000 + number, 8);
        builder.put_varint(packet, 3, 1);
        builder.put_varint(packet, 0, 1);
        builder.put_varint(packet, 0, 1);
      end
      default: begin
        packet.bytes.push_back(8'h10);
        builder.put_varint(packet, 5000 + number, 8);
      end
    endcase
  endfunction

  // Build a packet whose every beat holds descriptor-only frames for the
  // given queues, one frame a queue, then PADDING to the beat end
  function automatic tb_packet descriptor_beats(int first_queue, int second_queue, int beats, int tag);
    tb_packet packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = tag;
    for (int b = 0; b < beats; b++) begin
      put_descriptor_frame(packet, first_queue, 2 * b);
      if (second_queue >= 0) put_descriptor_frame(packet, second_queue, 2 * b + 1);
      builder.put_padding(packet, 32 * (b + 1) - packet.bytes.size());
    end
    packet.finish();
    packet.intent = 'hfe;
    return packet;
  endfunction

  // Check that a queue's descriptors or entries left one a cycle
  function automatic void check_cadence(string label, int queue, int count);
    longint previous = 0;
    int seen = 0;
    int late = 0;
    foreach (transfer_queue[i]) begin
      if (transfer_queue[i] != queue) continue;
      if (seen > 0 && transfer_cycle[i] != previous + 1) begin
        late++;
        if (late <= 3) fail($sformatf("descriptor rate, %s: word %0d of queue %s left at cycle %0d, %0d cycles after the one before", label, seen, queue_name(queue), transfer_cycle[i], transfer_cycle[i] - previous));
      end
      previous = transfer_cycle[i];
      seen++;
    end
    if (seen != count) fail($sformatf("descriptor rate, %s: %0d words of queue %s, expected %0d", label, seen, queue_name(queue), count));
    $display("descriptor rate, %s: queue %s gave %0d words, %0d of them later than one cycle after the one before", label, queue_name(queue), seen, late);
  endfunction

  // Check that the beats of a group were accepted one a cycle
  function automatic void check_beat_cadence(string label, tb_packet group[$]);
    longint previous = 0;
    int seen = 0;
    int late = 0;
    foreach (group[i]) begin
      foreach (group[i].accept_cycle[b]) begin
        if (seen > 0 && group[i].accept_cycle[b] != previous + 1) begin
          late++;
          if (late <= 3) fail($sformatf("descriptor rate, %s: beat %0d accepted at cycle %0d, %0d cycles after the one before", label, seen, group[i].accept_cycle[b], group[i].accept_cycle[b] - previous));
        end
        previous = group[i].accept_cycle[b];
        seen++;
      end
    end
    $display("descriptor rate, %s: %0d beats accepted, %0d of them later than one cycle after the one before", label, seen, late);
  endfunction

  // Send packets of descriptor beats back to back and follow them cycle by cycle
  task automatic descriptor_rate_phase(string label, int first_queue, int second_queue, int held_per_beat);
    tb_packet group[$];
    int packets = 4;
    int beats = 12;
    int unsigned conflicts_before = model_counter[COUNTER_STALL_CONFLICT];
    int unsigned slots_before = model_counter[COUNTER_STALL_SLOTS];
    int unsigned conflicts;
    for (int i = 0; i < packets; i++) group.push_back(descriptor_beats(first_queue, second_queue, beats, 16'hb000 + 16 * first_queue + i));
    transfer_queue.delete();
    transfer_cycle.delete();
    record_transfers = 1;
    foreach (group[i]) send(group[i]);
    drain(label);
    record_transfers = 0;

    // Hold the model to the case's intent
    conflicts = model_counter[COUNTER_STALL_CONFLICT] - conflicts_before;
    if (model_counter[COUNTER_STALL_SLOTS] != slots_before) fail($sformatf("descriptor rate, %s: the model holds beats for slots", label));
    if (conflicts != packets * beats * held_per_beat) fail($sformatf("descriptor rate, %s: the model holds %0d cycles, the case %0d", label, conflicts, packets * beats * held_per_beat));

    // Follow the input, and each queue at its port
    if (held_per_beat == 0) check_beat_cadence(label, group);
    else $display("descriptor rate, %s: %0d beats accepted in %0d cycles", label, packets * beats, group[packets - 1].accept_cycle[beats - 1] - group[0].accept_cycle[0] + 1);
    if (second_queue == first_queue) begin
      check_cadence(label, first_queue, 2 * packets * beats);
    end else begin
      check_cadence(label, first_queue, packets * beats);
      if (second_queue >= 0) check_cadence(label, second_queue, packets * beats);
    end
  endtask

  // Descriptor-only frames may reach one queue in every cycle. A beat that
  // brings one queue two of them is held exactly one cycle, and a beat that
  // brings two queues one each is not held.
  task automatic test_descriptor_rate();
    int queues [4] = '{QUEUE_SD, QUEUE_DD, QUEUE_ACK, QUEUE_CTL};
    $display("descriptor rate: descriptor-only frames to one queue in every beat, two to one queue, one each to two queues");
    set_all_ready(READY_ALWAYS);
    foreach (queues[i]) descriptor_rate_phase($sformatf("one %s frame a beat", queue_name(queues[i])), queues[i], -1, 0);
    foreach (queues[i]) descriptor_rate_phase($sformatf("two %s frames a beat", queue_name(queues[i])), queues[i], queues[i], 1);
    foreach (queues[i]) descriptor_rate_phase($sformatf("%s and %s frames a beat", queue_name(queues[i]), queue_name(queues[(i + 1) % 4])), queues[i], queues[(i + 1) % 4], 0);
    check_counters("descriptor rate");
  endtask

  // Register ring
  task automatic test_ring();
    tb_packet packet;
    bit [47:0] response;
    int status;
    bit [31:0] value;
    int first_id;
    int second_id;
    int fetch_id;
    int addresses [8] = '{'h00, 'h05, 'h10, 'h11, 'h3f, 'h43, 'h44, 'h7f};
    int request_hops [4] = '{1, 2, 31, 63};
    int response_hops [4] = '{0, 1, 40, 63};
    $display("ring: registers, hop counts, SNAPSHOT and FETCH of every counter, BUSY and ERROR, ENABLE classes");
    ring_busy = 1;
    set_all_ready(READY_ALWAYS);

    // Registers
    ring_request(RING_FETCH, 0, 0, response);
    ring_request(RING_READ, ADDRESS_ROLE, 0, response);
    ring_request(RING_READ, ADDRESS_ENABLE, 0, response);
    ring_request(RING_READ, ADDRESS_ID, 0, response);
    ring_request(RING_WRITE, ADDRESS_ID, 32'h1234_5678, response);
    ring_request(RING_READ, ADDRESS_ID, 0, response);
    foreach (addresses[i]) begin
      ring_request(RING_READ, addresses[i], 0, response);
      ring_request(RING_WRITE, addresses[i], 32'hffff_ffff, response);
    end
    ring_request(RING_SNAPSHOT, 'h11, 0, response);
    ring_request(RING_SNAPSHOT, 'h40, 0, response);
    ring_request(RING_SNAPSHOT, 'h7f, 0, response);
    config_write(ADDRESS_ROLE, 32'hffff_ffff);
    ring_request(RING_READ, ADDRESS_ROLE, 0, response);
    config_write(ADDRESS_ROLE, 32'hffff_fffe);
    config_write(ADDRESS_ENABLE, 32'hffff_ffe0);
    ring_request(RING_READ, ADDRESS_ENABLE, 0, response);
    config_write(ADDRESS_ENABLE, 32'ha5a5_a5b5);
    config_write(ADDRESS_ENABLE, 32'h1f);
    $display("ring: registers done, %0d requests", ring_requests);

    // Hop counts of requests and responses for other nodes
    @(negedge ring_clk);
    foreach (request_hops[h]) begin
      for (int operation = 0; operation < 4; operation++) void'(ring_push(operation, ring_source.range(0, 127), 32'(ring_source.next()), request_hops[h]));
    end
    foreach (response_hops[h]) begin
      for (int operation = 4; operation < 8; operation++) void'(ring_push(operation, ring_source.range(0, 127), 32'(ring_source.next()), response_hops[h]));
    end
    repeat (4) ring_queue.push_back(ring_slot_t'{1'b0, 48'(ring_source.next()), -1});
    wait_ring_cycles(40);

    // Light traffic without any stall cause
    for (int i = 0; i < 12; i++) begin
      packet = new();
      packet.space = SPACE_ONE_RTT;
      packet.tag = 16'h9000 + i;
      case (i % 4)
        0: builder.put_stream(packet, 0, 1, 0, 4, 0, stimulus.range(5, 15));
        1: builder.put_small_ack(packet);
        2: builder.put_ping(packet);
        default: builder.put_datagram(packet, 1, stimulus.range(5, 15));
      endcase
      builder.put_padding(packet, 70 - packet.bytes.size());
      packet.finish();
      packet.gaps.push_back(6);
      send(packet);
    end

    // STREAM data that starts a beat right after a DATAGRAM ended
    for (int beat = 0; beat < 2; beat++) begin
      packet = header_at_beat_end(16'h9010 + beat, beat);
      packet.gaps.push_back(6);
      send(packet);
    end
    drain("ring light traffic");
    if (model_counter[COUNTER_STALL_SLOTS] != 0 || model_counter[COUNTER_STALL_CONFLICT] != 0) fail("ring: the light traffic has a beat with a stall cause");
    check_counters("light traffic");

    // BUSY on a second SNAPSHOT and on an early FETCH
    @(negedge ring_clk);
    first_id = ring_push(RING_SNAPSHOT, COUNTER_STREAM, 0);
    second_id = ring_push(RING_SNAPSHOT, COUNTER_PACKETS, 0);
    repeat (7) ring_push_filler();
    fetch_id = ring_push(RING_FETCH, COUNTER_PACKETS, 0);
    ring_wait(first_id, response);
    ring_wait(second_id, response);
    ring_wait(fetch_id, response);
    if (response[41:39] != RING_OK || response[31:0] != model_counter[COUNTER_STREAM]) fail($sformatf("ring: FETCH after a refused second SNAPSHOT gave %h, expected OK with %0d", response, model_counter[COUNTER_STREAM]));
    @(negedge ring_clk);
    first_id = ring_push(RING_SNAPSHOT, COUNTER_ACK, 0);
    second_id = ring_push(RING_FETCH, COUNTER_ACK, 0);
    repeat (7) ring_push_filler();
    fetch_id = ring_push(RING_FETCH, COUNTER_ACK, 0);
    ring_wait(first_id, response);
    ring_wait(second_id, response);
    ring_wait(fetch_id, response);
    if (response[41:39] != RING_OK || response[31:0] != model_counter[COUNTER_ACK]) fail($sformatf("ring: FETCH after an early FETCH gave %h, expected OK with %0d", response, model_counter[COUNTER_ACK]));
    $display("ring: BUSY cases done");

    // Every stall cause
    packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = 16'h9100;
    repeat (6) builder.put_ping(packet);
    builder.put_small_ack(packet);
    builder.put_small_ack(packet);
    packet.finish();
    send(packet);

    // Seven starts in one beat, each to its own queue or none
    packet = new();
    packet.space = SPACE_ONE_RTT;
    packet.tag = 16'h9101;
    builder.put_padding(packet, 3);
    packet.bytes.push_back(8'h02);
    repeat (4) packet.bytes.push_back(8'h00);
    builder.put_padding(packet, 2);
    builder.put_ping(packet);
    builder.put_padding(packet, 2);
    builder.put_datagram(packet, 1, 2);
    builder.put_stream(packet, 0, 1, 0, 4, 0, 2);
    packet.finish();
    packet.intent = 'hfe;
    send(packet);
    set_ready(QUEUE_ACK, READY_OFF);
    longest_input_stall = 0;
    for (int i = 0; i < 10; i++) send(targeted_packet(QUEUE_ACK, 16'h9200));
    wait_cycles(600);
    if (longest_input_stall < 32) fail("ring: in_ready did not fall while the ACK queue was held");
    else cause_full = 1;
    drain("ring stall causes");
    check_counters("stall causes");

    // ENABLE dropping each class
    for (int bit_index = 0; bit_index < 5; bit_index++) begin
      config_write(ADDRESS_ENABLE, 32'h1f & ~(32'd1 << bit_index));
      packet = new();
      packet.space = SPACE_ONE_RTT;
      packet.tag = 16'h9300 + bit_index;
      builder.put_stream(packet, 1, 1, 1, 8, 77, 20);
      builder.put_crypto(packet, 5, 10);
      builder.put_datagram(packet, 1, 10);
      builder.put_small_ack(packet);
      builder.put_ping(packet);
      put_long_frame(packet);
      builder.put_padding(packet, 20);
      builder.put_ack(packet, 0, 1, 4, 2);
      builder.put_datagram(packet, 0, 30);
      packet.finish();
      packet.intent = 'hfe;
      send(packet);
      for (int i = 0; i < 6; i++) send(builder.workload_packet(16'h9400 + i, 1));
      drain($sformatf("ENABLE bit %0d clear", bit_index));
      if (packet.result != null && packet.result.counter_delta[COUNTER_DROPPED] == 0) fail($sformatf("ring: nothing dropped with ENABLE bit %0d clear", bit_index));
      read_counter(COUNTER_DROPPED, status, value);
      if (status != RING_OK || value != model_counter[COUNTER_DROPPED]) fail($sformatf("ring: dropped frames %0d, expected %0d", value, model_counter[COUNTER_DROPPED]));
    end
    config_write(ADDRESS_ENABLE, 32'h1f);
    check_counters("ring");
    ring_busy = 0;
    snapshot_across_short_reset();
  endtask

  // Move the ring_clk edges to offset_ns after a rising edge of clk by
  // lengthening one low phase of ring_clk
  task automatic set_ring_phase(real offset_ns);
    real phase;
    @(posedge ring_clk);
    phase = $realtime - period_ns / 2.0;
    phase = phase - period_ns * $floor(phase / period_ns);
    #1.0;
    ring_stretch_ns = offset_ns - phase;
    if (ring_stretch_ns < 0.0) ring_stretch_ns = ring_stretch_ns + period_ns;
    wait_ring_cycles(3);
  endtask

  // A FETCH after a snapshot that a clk reset interrupted answers ERROR, data
  // 0 (Register ring), and a SNAPSHOT that meets the start of a clk reset
  // either completes or fails (Resets), however short the reset. With ring_clk
  // at 5.0 ns and clk at 1.0 ns, a SNAPSHOT of counter 0 is taken at ring edge
  // n and asked for again in each later slot, so the second one starts at
  // edge n+4. rst_n is low for 200 ps around one clk edge, at each of the five
  // clk edges from 0.1 to 4.1 ns before edge n+4. Every FETCH after it must
  // answer BUSY, ERROR, or OK with the count from before the reset.
  task automatic snapshot_across_short_reset();
    bit [47:0] response;
    int snapshot_id [5];
    int fetch_id [12];
    real edge_before;
    int unsigned count_before;
    string wrong;
    $display("ring: SNAPSHOT in progress across rst_n low for 200 ps around one clk edge, five phases against ring_clk");
    set_all_ready(READY_ALWAYS);
    set_ring_phase(0.1);
    for (int phase = 0; phase < 5; phase++) begin
      edge_before = 0.1 + phase;
      send(ping_packet(1, 16'h9500 + 2 * phase));
      send(ping_packet(1, 16'h9501 + 2 * phase));
      drain($sformatf("ring snapshot phase %0d", phase));
      count_before = model_counter[COUNTER_PACKETS];

      // Queue the requests, then place the reset against edge n+4, which
      // comes 27.5 ns after this falling edge of ring_clk
      @(negedge ring_clk);
      foreach (snapshot_id[i]) snapshot_id[i] = ring_push(RING_SNAPSHOT, COUNTER_PACKETS, 0);
      foreach (fetch_id[i]) fetch_id[i] = ring_push(RING_FETCH, COUNTER_PACKETS, 0);
      #(27.5 - edge_before - 0.1);
      rst_n = 1'b0;
      #0.2;
      rst_n = 1'b1;
      wait_cycles(4);
      flush_after_reset();

      // Judge the responses
      ring_wait(snapshot_id[0], response);
      if (response[41:39] != RING_OK) fail($sformatf("ring: first SNAPSHOT of counter 0 before the reset answered %h", response));
      ring_wait(snapshot_id[4], response);
      wrong = "";
      $display("ring: clk edge %0.1f ns before ring edge n+4, SNAPSHOT at n+4 answered operation %0d", edge_before, response[41:39]);
      foreach (fetch_id[i]) begin
        ring_wait(fetch_id[i], response);
        if (response[41:39] == RING_OK && response[31:0] != count_before) wrong = {wrong, $sformatf(" FETCH %0d: OK with %0d;", i, response[31:0])};
        if (i == 11 && response[41:39] == RING_BUSY) wrong = {wrong, " last FETCH: BUSY;"};
      end
      if (wrong != "") fail($sformatf("ring: rst_n low around the clk edge %0.1f ns before ring edge n+4, expected ERROR or OK with %0d:%s", edge_before, count_before, wrong));
      wait_in_ready();
    end
    set_ring_phase(0.37);
  endtask

  // Random mix
  task automatic test_random();
    tb_packet packet;
    int status;
    bit [31:0] value;
    int target;
    $display("random: seed %0d, random packets, ready patterns, gaps, configuration and resets", seed);
    ring_busy = stimulus.chance(50);
    builder.ack_share = 8;
    for (int batch = 0; batch < 6; batch++) begin
      for (int q = 0; q < QUEUE_COUNT; q++) begin
        if (stimulus.chance(60)) set_ready(q, READY_RANDOM, stimulus.range(30, 100));
        else set_ready(q, READY_ALWAYS);
      end
      for (int i = 0; i < 25; i++) begin
        packet = builder.random_packet(16'ha000 + stimulus.range(0, 15));
        if (stimulus.chance(20)) add_gaps(packet, 30);
        if (stimulus.chance(5)) packet.sop_on_continuation = 1;
        send(packet);
        if (stimulus.chance(4)) send(stray_beat());
      end
      target = packets_started + 8;
      wait_packets(target);

      // Hold one queue for a while
      if (stimulus.chance(50)) begin
        target = stimulus.range(0, QUEUE_COUNT - 1);
        set_ready(target, READY_OFF);
        wait_cycles(stimulus.range(50, 300));
        set_ready(target, READY_RANDOM, 60);
      end
      if (stimulus.chance(50)) begin
        read_counter(COUNTER_PACKETS, status, value);
        if (status != RING_OK) fail("random: counter read in traffic failed");
      end

      // Reset one domain in some runs
      if (batch == 2 && seed % 3 == 0) begin
        assert_clk_reset();
        wait_cycles(stimulus.range(5, 30));
        release_clk_reset();
        wait_in_ready();
      end
      if (batch == 3 && seed % 3 == 2) ring_reset_in_traffic(stimulus.range(2, 12), 0);
      wait_idle();
      $display("random: batch %0d done at cycle %0d", batch, cycle);

      // Change the configuration between batches
      if (stimulus.chance(50)) begin
        if (stimulus.chance(50)) config_write(ADDRESS_ROLE, stimulus.chance(30));
        else config_write(ADDRESS_ENABLE, stimulus.chance(50) ? 32'h1f : 32'(stimulus.range(0, 31)));
      end
    end
    config_write(ADDRESS_ROLE, 0);
    config_write(ADDRESS_ENABLE, 32'h1f);
    $display("random: ranged ACKs built with 2 to 6 ranges: %0d %0d %0d %0d %0d, with a count beyond the reach: %0d", builder.ranged_built[2],
             builder.ranged_built[3], builder.ranged_built[4], builder.ranged_built[5], builder.ranged_built[6], builder.ranged_built[7]);
    drain("random");
    check_counters("random");
    ring_busy = 0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    stimulus = new(seed);
    ready_source = new(seed + 101);
    bus_source = new(seed + 202);
    ring_source = new(seed + 303);
    junk_source = new(seed + 404);
    builder = new(stimulus);
    expect_clear();
    for (int q = 0; q < QUEUE_COUNT; q++) begin
      head_valid_cycle[q] = -1;
      previous_data[q] = '0;
      delivered[q] = 0;
      ready_mode[q] = READY_ALWAYS;
      ready_percent[q] = 100;
    end
    foreach (model_counter[c]) model_counter[c] = 0;
    tx_history[0] = '0;
    tx_history[1] = '0;
    driver_current = null;
    for (int i = 0; i < 9; i++) tx_in[64 * i +: 64] = bus_source.next();
    $display("run: test %s, seed %0d, clk period %0.3f ns, ring_clk period %0.1f ns", test_name, seed, period_ns, RING_PERIOD_NS);
    if (test_name == "reset") begin
      ring_clock_stopped = 1;
      reset_without_ring_clock();
    end
    power_on_reset();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "padding": test_padding();
      "exceptions": test_exceptions();
      "errors": test_errors();
      "reset": test_reset();
      "ring_reset": test_ring_reset();
      "backpressure": test_backpressure();
      "descriptor_rate": test_descriptor_rate();
      "ring": test_ring();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run("");
  end

  // Stop a run that hangs
  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run("watchdog");
  end

endmodule
