// Fetlar-QFP reference model

`timescale 1ns / 1ps

package qfp_reference_model;

  // Queue numbers
  localparam int QUEUE_SD = 0;
  localparam int QUEUE_SP = 1;
  localparam int QUEUE_DD = 2;
  localparam int QUEUE_DP = 3;
  localparam int QUEUE_ACK = 4;
  localparam int QUEUE_CTL = 5;
  localparam int QUEUE_COUNT = 6;

  // Packet types
  localparam int SPACE_INITIAL = 0;
  localparam int SPACE_ZERO_RTT = 1;
  localparam int SPACE_HANDSHAKE = 2;
  localparam int SPACE_ONE_RTT = 3;

  // ENABLE bits
  localparam int ENABLE_STREAM = 0;
  localparam int ENABLE_CRYPTO = 1;
  localparam int ENABLE_DATAGRAM = 2;
  localparam int ENABLE_ACK = 3;
  localparam int ENABLE_CONTROL = 4;

  // Counter addresses
  localparam int COUNTER_PACKETS = 'h00;
  localparam int COUNTER_STREAM = 'h01;
  localparam int COUNTER_CRYPTO = 'h02;
  localparam int COUNTER_DATAGRAM = 'h03;
  localparam int COUNTER_ACK = 'h04;
  localparam int COUNTER_CONTROL = 'h05;
  localparam int COUNTER_PADDING = 'h06;
  localparam int COUNTER_STREAM_BYTES = 'h07;
  localparam int COUNTER_DATAGRAM_BYTES = 'h08;
  localparam int COUNTER_ERRORS = 'h09;
  localparam int COUNTER_EXCEPTIONS = 'h0a;
  localparam int COUNTER_LONG = 'h0b;
  localparam int COUNTER_DROPPED = 'h0c;
  localparam int COUNTER_FRAMING = 'h0d;
  localparam int COUNTER_STALL_SLOTS = 'h0e;
  localparam int COUNTER_STALL_CONFLICT = 'h0f;
  localparam int COUNTER_STALL_FULL = 'h10;
  localparam int COUNTER_COUNT = 17;

  // Error codes
  localparam int ERROR_FRAME_ENCODING = 'h07;
  localparam int ERROR_PROTOCOL_VIOLATION = 'h0a;

  localparam int REACH = 17;
  localparam int SLOT_COUNT = 3;
  localparam int ENTRY_BYTES = 12;

  typedef enum int {
    OUTCOME_PAD,
    OUTCOME_STREAM,
    OUTCOME_CRYPTO,
    OUTCOME_DATAGRAM,
    OUTCOME_ACK,
    OUTCOME_CONTROL,
    OUTCOME_LONG,
    OUTCOME_EXCEPTION,
    OUTCOME_ERROR_ENCODING,
    OUTCOME_ERROR_VIOLATION,
    OUTCOME_DROP
  } outcome_t;

  // One expected queue word. Offset is the packet offset of the frame's type
  // byte for descriptors and entries, and -1 for payload and header beats.
  typedef struct packed {
    bit [255:0] data;
    int queue;
    int offset;
    int frame_offset;
    int beat;
    int packet;
  } item_t;

  // Beats in which a frame writes a queue, for the stall analysis
  typedef struct packed {
    int queue;
    bit payload;
    int first_beat;
    int last_beat;
  } queue_event_t;

  // A frame's payload queue and data bytes, data_first to data_end - 1, where
  // it writes payload beats; payload_queue is -1 where it writes none
  typedef struct packed {
    int offset;
    int type_byte;
    int outcome;
    int length;
    int payload_queue;
    int data_first;
    int data_end;
  } frame_record_t;

  // Decoded fields of one frame
  typedef struct packed {
    bit defined;
    bit sized;
    bit runs_to_end;
    int header_length;
    longint unsigned data_length;
    longint unsigned frame_end;
    longint unsigned stream_id;
    longint unsigned stream_offset;
    bit fin;
  } decode_t;

  // One frame start of a beat as the resolver issues it
  typedef struct packed {
    int queue;
    int payload_queue;
    bit payload_ends;
  } issue_start_t;

  // Extra cycles that one beat takes at the resolver
  typedef struct packed {
    int cycles;
    int slots;
    int conflict;
    bit datagram_end;
  } issue_cost_t;

  // Starts of one beat and the payload carried into it
  class issue_beat;
    issue_start_t starts[$];
    int tail_queue;
    bit tail_first;
    bit tail_last;

    function new();
      tail_queue = -1;
      tail_first = 0;
      tail_last = 0;
    endfunction

    // Issue the starts in order, each cycle the longest run that the rules
    // allow, and count the cycles held. Datagram data may not start in the
    // cycle after one in which datagram data ended, which the beat sees
    // through datagram_before when it follows such a cycle directly.
    function issue_cost_t cost(bit datagram_before);
      issue_cost_t result = '0;
      int next = 0;
      int remaining;
      int taken;
      bit tail_pending = (tail_queue >= 0);
      bit datagram_last = datagram_before;
      bit stream_end_now;
      bit datagram_end_now;
      bit [QUEUE_COUNT-1:0] used;
      issue_start_t start;
      forever begin
        result.cycles++;

        // Hold the whole beat while carried datagram data would start too early
        if (tail_pending && tail_queue == QUEUE_DP && tail_first && datagram_last) begin
          result.conflict++;
          datagram_last = 0;
          continue;
        end

        // Take the longest run of starts
        stream_end_now = tail_pending && tail_queue == QUEUE_SP && tail_last;
        datagram_end_now = tail_pending && tail_queue == QUEUE_DP && tail_last;
        remaining = starts.size() - next;
        used = '0;
        taken = 0;
        while (taken < SLOT_COUNT && taken < remaining) begin
          start = starts[next + taken];
          if (start.queue >= 0 && used[start.queue]) break;
          if (start.payload_queue == QUEUE_SP && stream_end_now) break;
          if (start.payload_queue == QUEUE_DP && (datagram_end_now || datagram_last)) break;
          if (start.queue >= 0) used[start.queue] = 1;
          taken++;
        end

        // Note whether datagram data ends in this cycle
        datagram_last = datagram_end_now;
        for (int i = 0; i < taken; i++) begin
          if (starts[next + i].payload_queue == QUEUE_DP && starts[next + i].payload_ends) datagram_last = 1;
        end
        tail_pending = 0;
        next += taken;
        if (next >= starts.size()) break;
        if (remaining > SLOT_COUNT) result.slots++;
        else result.conflict++;
      end
      result.datagram_end = datagram_last;
      return result;
    endfunction
  endclass

  class packet_result;
    item_t items[$];
    frame_record_t frames[$];
    int unsigned counter_delta[COUNTER_COUNT];
    int starts_per_beat[$];
    bit conflict_cause;
    queue_event_t events[$];
    bit ended_by_error;
    bit ended_by_exception;
    issue_beat beats[$];

    function new();
      foreach (counter_delta[i]) counter_delta[i] = 0;
      conflict_cause = 0;
      ended_by_error = 0;
      ended_by_exception = 0;
    endfunction
  endclass

  function automatic string queue_name(int queue);
    case (queue)
      QUEUE_SD: return "sd";
      QUEUE_SP: return "sp";
      QUEUE_DD: return "dd";
      QUEUE_DP: return "dp";
      QUEUE_ACK: return "ack";
      default: return "ctl";
    endcase
  endfunction

  function automatic int queue_width(int queue);
    case (queue)
      QUEUE_SD: return 128;
      QUEUE_DD: return 32;
      QUEUE_ACK: return 128;
      QUEUE_CTL: return 128;
      default: return 256;
    endcase
  endfunction

  function automatic string outcome_name(int outcome);
    outcome_t value = outcome_t'(outcome);
    return value.name();
  endfunction

  // Map an outcome to the descriptor or entry queue it writes
  function automatic int outcome_queue(int outcome);
    case (outcome_t'(outcome))
      OUTCOME_STREAM, OUTCOME_CRYPTO: return QUEUE_SD;
      OUTCOME_DATAGRAM, OUTCOME_LONG, OUTCOME_EXCEPTION: return QUEUE_DD;
      OUTCOME_ACK: return QUEUE_ACK;
      OUTCOME_CONTROL, OUTCOME_ERROR_ENCODING, OUTCOME_ERROR_VIOLATION: return QUEUE_CTL;
      default: return -1;
    endcase
  endfunction

  function automatic bit type_defined(int type_byte);
    return (type_byte <= 'h1e) || (type_byte == 'h30) || (type_byte == 'h31);
  endfunction

  function automatic bit is_stream_type(int type_byte);
    return (type_byte >= 'h08) && (type_byte <= 'h0f);
  endfunction

  // Apply the table of allowed frames and the endpoint role
  function automatic bit type_allowed(int type_byte, int space, bit role_client);
    bit everywhere;
    bit ack_crypto;
    bit one_rtt_only;
    if (role_client && space == SPACE_ZERO_RTT) return 0;
    if (!role_client && (type_byte == 'h07 || type_byte == 'h1e)) return 0;
    everywhere = (type_byte == 'h00) || (type_byte == 'h01) || (type_byte == 'h1c);
    ack_crypto = (type_byte == 'h02) || (type_byte == 'h03) || (type_byte == 'h06);
    one_rtt_only = (type_byte == 'h07) || (type_byte == 'h1b) || (type_byte == 'h1e);
    if (everywhere) return 1;
    if (ack_crypto) return space != SPACE_ZERO_RTT;
    if (one_rtt_only) return space == SPACE_ONE_RTT;
    return (space == SPACE_ZERO_RTT) || (space == SPACE_ONE_RTT);
  endfunction

  // Map a frame type to its ENABLE bit
  function automatic int enable_class(int type_byte);
    if (is_stream_type(type_byte)) return ENABLE_STREAM;
    if (type_byte == 'h06) return ENABLE_CRYPTO;
    if (type_byte == 'h30 || type_byte == 'h31) return ENABLE_DATAGRAM;
    if (type_byte == 'h02 || type_byte == 'h03) return ENABLE_ACK;
    return ENABLE_CONTROL;
  endfunction

  function automatic bit [127:0] entry_word(int tag, int space, bit error, int count, bit [7:0] bytes[ENTRY_BYTES]);
    bit [127:0] word = '0;
    word[15:0] = tag[15:0];
    word[17:16] = space[1:0];
    word[18] = error;
    word[23:20] = count[3:0];
    for (int i = 0; i < count; i++) word[32 + 8 * i +: 8] = bytes[i];
    return word;
  endfunction

  function automatic bit [127:0] stream_descriptor(int tag, int kind, bit fin, int length, longint unsigned offset, longint unsigned stream_id);
    bit [127:0] word = '0;
    word[15:0] = tag[15:0];
    word[18:16] = kind[2:0];
    word[19] = fin;
    word[33:20] = length[13:0];
    word[81:34] = offset[47:0];
    word[127:82] = stream_id[45:0];
    return word;
  endfunction

  function automatic bit [31:0] datagram_descriptor(int tag, int kind, int length);
    bit [31:0] word = '0;
    word[15:0] = tag[15:0];
    word[17:16] = kind[1:0];
    word[31:18] = length[13:0];
    return word;
  endfunction

  function automatic bit [255:0] header_beat(int space, int offset);
    bit [255:0] word = '0;
    word[7:0] = space[7:0];
    word[21:8] = offset[13:0];
    return word;
  endfunction

  // Parser of one packet
  class packet_parser;
    byte unsigned bytes[];
    int length;
    int space;
    int tag;
    bit role_client;
    bit [4:0] enable;
    packet_result result;
    int frame_offset;

    function new();
    endfunction

    // Read a byte, with zero past the packet end
    function int byte_at(longint position);
      if (position < 0 || position >= length) return 0;
      return bytes[position];
    endfunction

    // Read a varint and tell whether it ends inside the reach
    function bit take_varint(ref longint cursor, input longint reach_last, output longint unsigned value);
      int prefix = byte_at(cursor) >> 6;
      int size = 1 << prefix;
      value = byte_at(cursor) & 'h3f;
      for (int i = 1; i < size; i++) value = (value << 8) | longint'(byte_at(cursor + i));
      cursor += size;
      return (cursor - 1) <= reach_last;
    endfunction

    function decode_t decode(int position);
      decode_t fields;
      longint cursor = position + 1;
      longint reach_last = position + REACH - 1;
      int type_byte = byte_at(position);
      longint unsigned value;
      longint unsigned range_count;
      bit in_reach;
      fields = '0;
      fields.defined = type_defined(type_byte);
      if (!fields.defined) return fields;
      fields.sized = 1;

      // Walk the fields that set the length
      case (type_byte) inside
        'h01, 'h1e: begin
        end
        'h1a, 'h1b: cursor += 8;
        'h02, 'h03: begin
          in_reach = take_varint(cursor, reach_last, value);
          if (in_reach) in_reach = take_varint(cursor, reach_last, value);
          if (in_reach) in_reach = take_varint(cursor, reach_last, range_count);
          if (in_reach) in_reach = take_varint(cursor, reach_last, value);
          for (longint unsigned i = 0; in_reach && i < range_count; i++) begin
            in_reach = take_varint(cursor, reach_last, value);
            if (in_reach) in_reach = take_varint(cursor, reach_last, value);
          end
          for (int i = 0; in_reach && type_byte == 'h03 && i < 3; i++) in_reach = take_varint(cursor, reach_last, value);
          fields.sized = in_reach;
        end
        'h04: begin
          in_reach = take_varint(cursor, reach_last, value);
          if (in_reach) in_reach = take_varint(cursor, reach_last, value);
          if (in_reach) in_reach = take_varint(cursor, reach_last, value);
          fields.sized = in_reach;
        end
        'h05, 'h11, 'h15: begin
          in_reach = take_varint(cursor, reach_last, value);
          if (in_reach) in_reach = take_varint(cursor, reach_last, value);
          fields.sized = in_reach;
        end
        'h06: begin
          in_reach = take_varint(cursor, reach_last, fields.stream_offset);
          if (in_reach) in_reach = take_varint(cursor, reach_last, fields.data_length);
          fields.sized = in_reach;
        end
        'h07: begin
          in_reach = take_varint(cursor, reach_last, value);
          fields.sized = in_reach;
          cursor += longint'(value);
        end
        ['h08:'h0f]: begin
          in_reach = take_varint(cursor, reach_last, fields.stream_id);
          if (in_reach && type_byte[2]) in_reach = take_varint(cursor, reach_last, fields.stream_offset);
          if (in_reach && type_byte[1]) in_reach = take_varint(cursor, reach_last, fields.data_length);
          fields.runs_to_end = !type_byte[1];
          fields.fin = type_byte[0];
          fields.sized = in_reach;
        end
        'h10, 'h12, 'h13, 'h14, 'h16, 'h17, 'h19: begin
          fields.sized = take_varint(cursor, reach_last, value);
        end
        'h18: begin
          in_reach = take_varint(cursor, reach_last, value);
          if (in_reach) in_reach = take_varint(cursor, reach_last, value);
          if (in_reach) in_reach = cursor <= reach_last;
          value = byte_at(cursor);
          cursor += 1 + longint'(value) + 16;
          fields.sized = in_reach;
        end
        'h1c: begin
          in_reach = take_varint(cursor, reach_last, value);
          if (in_reach) in_reach = take_varint(cursor, reach_last, value);
          if (in_reach) in_reach = take_varint(cursor, reach_last, value);
          fields.sized = in_reach;
          cursor += longint'(value);
        end
        'h1d: begin
          in_reach = take_varint(cursor, reach_last, value);
          if (in_reach) in_reach = take_varint(cursor, reach_last, value);
          fields.sized = in_reach;
          cursor += longint'(value);
        end
        'h30: fields.runs_to_end = 1;
        'h31: fields.sized = take_varint(cursor, reach_last, fields.data_length);
        default: begin
        end
      endcase

      // Place the data after the header
      if (type_byte == 'h06 || is_stream_type(type_byte) || type_byte == 'h30 || type_byte == 'h31) begin
        fields.header_length = int'(cursor - position);
        if (fields.runs_to_end) begin
          if (cursor <= length) fields.data_length = longint'(length) - cursor;
          else fields.data_length = 0;
        end
        fields.frame_end = longint'(cursor) + fields.data_length;
      end else begin
        fields.frame_end = cursor;
        fields.header_length = int'(cursor - position);
      end
      return fields;
    endfunction

    function void push_item(int queue, bit [255:0] data, int offset, int beat = -1);
      item_t item;
      item.data = data;
      item.queue = queue;
      item.offset = offset;
      item.frame_offset = frame_offset;
      item.beat = beat;
      item.packet = -1;
      result.items.push_back(item);
    endfunction

    // Cut bytes into payload beats, zero-filled
    function void push_payload(int queue, int first, int count);
      bit [255:0] beat;
      int beats = (count + 31) / 32;
      for (int b = 0; b < beats; b++) begin
        beat = '0;
        for (int i = 0; i < 32 && b * 32 + i < count; i++) beat[8 * i +: 8] = 8'(byte_at(first + b * 32 + i));
        push_item(queue, beat, -1, b);
      end
      if (count > 0) begin
        queue_event_t event_record;
        event_record.queue = queue;
        event_record.payload = 1;
        event_record.first_beat = first / 32;
        event_record.last_beat = (first + count - 1) / 32;
        result.events.push_back(event_record);
      end
    endfunction

    function void note_entry(int queue, int position);
      queue_event_t event_record;
      event_record.queue = queue;
      event_record.payload = 0;
      event_record.first_beat = position / 32;
      event_record.last_beat = position / 32;
      result.events.push_back(event_record);
    endfunction

    function void write_error(int code, int position);
      bit [7:0] entry_bytes[ENTRY_BYTES];
      foreach (entry_bytes[i]) entry_bytes[i] = 0;
      entry_bytes[0] = 8'(code);
      entry_bytes[1] = 8'(byte_at(position));
      entry_bytes[2] = 8'(position);
      entry_bytes[3] = 8'(position >> 8) & 8'h3f;
      push_item(QUEUE_CTL, {128'b0, entry_word(tag, space, 1, 4, entry_bytes)}, position);
      note_entry(QUEUE_CTL, position);
      result.counter_delta[COUNTER_ERRORS]++;
      result.ended_by_error = 1;
    endfunction

    function void write_exception(int position);
      int count = length - position;
      push_item(QUEUE_DD, {224'b0, datagram_descriptor(tag, 2, count)}, position);
      note_entry(QUEUE_DD, position);
      push_item(QUEUE_DP, header_beat(space, position), -1);
      push_payload(QUEUE_DP, position, count);
      result.counter_delta[COUNTER_EXCEPTIONS]++;
      result.counter_delta[COUNTER_DATAGRAM_BYTES] += count;
      result.ended_by_exception = 1;
    endfunction

    function void write_entry(int queue, int position, int count);
      bit [7:0] entry_bytes[ENTRY_BYTES];
      foreach (entry_bytes[i]) entry_bytes[i] = 0;
      for (int i = 0; i < count; i++) entry_bytes[i] = 8'(byte_at(position + i));
      push_item(queue, {128'b0, entry_word(tag, space, 0, count, entry_bytes)}, position);
      note_entry(queue, position);
    endfunction

    function void write_long(int position, int count);
      push_item(QUEUE_DD, {224'b0, datagram_descriptor(tag, 3, count)}, position);
      note_entry(QUEUE_DD, position);
      push_item(QUEUE_DP, header_beat(space, position), -1);
      push_payload(QUEUE_DP, position, count);
      result.counter_delta[COUNTER_LONG]++;
      result.counter_delta[COUNTER_DATAGRAM_BYTES] += count;
    endfunction

    function void record(int position, int type_byte, outcome_t outcome, int frame_length);
      frame_record_t frame;
      int beat = position / 32;
      frame_offset = position;
      frame.offset = position;
      frame.type_byte = type_byte;
      frame.outcome = int'(outcome);
      frame.length = frame_length;
      frame.payload_queue = -1;
      frame.data_first = 0;
      frame.data_end = 0;
      result.frames.push_back(frame);
      while (result.starts_per_beat.size() <= beat) result.starts_per_beat.push_back(0);
      result.starts_per_beat[beat]++;
    endfunction

    // Give the last recorded frame its payload bytes
    function void note_data(int queue, int first, int count);
      int last = result.frames.size() - 1;
      if (count <= 0) return;
      result.frames[last].payload_queue = queue;
      result.frames[last].data_first = first;
      result.frames[last].data_end = first + count;
    endfunction

    // Parse the packet from offset 0
    function void parse();
      int position = 0;
      int type_byte;
      int remaining;
      int run;
      int data_start;
      int frame_length;
      decode_t fields;
      result.counter_delta[COUNTER_PACKETS] = 1;
      while (position < length) begin
        type_byte = byte_at(position);
        remaining = length - position;

        // Take a padding run
        if (type_byte == 0) begin
          if (!type_allowed(0, space, role_client)) begin
            record(position, type_byte, OUTCOME_ERROR_VIOLATION, 1);
            write_error(ERROR_PROTOCOL_VIOLATION, position);
            break;
          end
          run = 1;
          while (run < REACH && run < remaining && byte_at(position + run) == 0) run++;
          record(position, type_byte, OUTCOME_PAD, run);
          result.counter_delta[COUNTER_PADDING] += run;
          position += run;
          continue;
        end

        // Apply the checks in order
        fields = decode(position);
        if (!fields.defined) begin
          record(position, type_byte, OUTCOME_ERROR_ENCODING, 0);
          write_error(ERROR_FRAME_ENCODING, position);
          break;
        end
        if (!type_allowed(type_byte, space, role_client)) begin
          record(position, type_byte, OUTCOME_ERROR_VIOLATION, 0);
          write_error(ERROR_PROTOCOL_VIOLATION, position);
          break;
        end
        if (!fields.sized && remaining < REACH) begin
          record(position, type_byte, OUTCOME_ERROR_ENCODING, 0);
          write_error(ERROR_FRAME_ENCODING, position);
          break;
        end
        if (!fields.sized) begin
          record(position, type_byte, OUTCOME_EXCEPTION, remaining);
          note_data(QUEUE_DP, position, remaining);
          write_exception(position);
          break;
        end
        if (fields.frame_end > longint'(length)) begin
          record(position, type_byte, OUTCOME_ERROR_ENCODING, 0);
          write_error(ERROR_FRAME_ENCODING, position);
          break;
        end
        if ((is_stream_type(type_byte) || type_byte == 'h06) && (fields.stream_id >= (64'd1 << 46) || fields.stream_offset >= (64'd1 << 48))) begin
          record(position, type_byte, OUTCOME_EXCEPTION, remaining);
          note_data(QUEUE_DP, position, remaining);
          write_exception(position);
          break;
        end
        frame_length = int'(fields.frame_end - position);
        if (!enable[enable_class(type_byte)]) begin
          record(position, type_byte, OUTCOME_DROP, frame_length);
          result.counter_delta[COUNTER_DROPPED]++;
          position += frame_length;
          continue;
        end

        // Dispatch the frame
        data_start = position + fields.header_length;
        if (is_stream_type(type_byte) || type_byte == 'h06) begin
          int kind;
          if (type_byte == 'h06) kind = (space == SPACE_INITIAL) ? 2 : (space == SPACE_HANDSHAKE) ? 3 : 4;
          else kind = (space == SPACE_ZERO_RTT) ? 1 : 0;
          record(position, type_byte, type_byte == 'h06 ? OUTCOME_CRYPTO : OUTCOME_STREAM, frame_length);
          push_item(QUEUE_SD, {128'b0, stream_descriptor(tag, kind, fields.fin, int'(fields.data_length), fields.stream_offset, fields.stream_id)}, position);
          note_entry(QUEUE_SD, position);
          note_data(QUEUE_SP, data_start, int'(fields.data_length));
          push_payload(QUEUE_SP, data_start, int'(fields.data_length));
          if (type_byte == 'h06) result.counter_delta[COUNTER_CRYPTO]++;
          else result.counter_delta[COUNTER_STREAM]++;
          result.counter_delta[COUNTER_STREAM_BYTES] += int'(fields.data_length);
        end else if (type_byte == 'h30 || type_byte == 'h31) begin
          record(position, type_byte, OUTCOME_DATAGRAM, frame_length);
          push_item(QUEUE_DD, {224'b0, datagram_descriptor(tag, space == SPACE_ZERO_RTT ? 1 : 0, int'(fields.data_length))}, position);
          note_entry(QUEUE_DD, position);
          note_data(QUEUE_DP, data_start, int'(fields.data_length));
          push_payload(QUEUE_DP, data_start, int'(fields.data_length));
          result.counter_delta[COUNTER_DATAGRAM]++;
          result.counter_delta[COUNTER_DATAGRAM_BYTES] += int'(fields.data_length);
        end else if (frame_length > ENTRY_BYTES) begin
          record(position, type_byte, OUTCOME_LONG, frame_length);
          note_data(QUEUE_DP, position, frame_length);
          write_long(position, frame_length);
        end else if (type_byte == 'h02 || type_byte == 'h03) begin
          record(position, type_byte, OUTCOME_ACK, frame_length);
          write_entry(QUEUE_ACK, position, frame_length);
          result.counter_delta[COUNTER_ACK]++;
        end else begin
          record(position, type_byte, OUTCOME_CONTROL, frame_length);
          write_entry(QUEUE_CTL, position, frame_length);
          result.counter_delta[COUNTER_CONTROL]++;
        end
        position += frame_length;
      end
      find_causes();
    endfunction

    // Split the frames into the beats that the resolver issues
    function void build_beats();
      issue_beat beat;
      issue_start_t start;
      frame_record_t frame;
      int beat_end;
      for (int b = 0; b < (length + 31) / 32; b++) begin
        beat = new();
        beat_end = 32 * (b + 1);
        foreach (result.frames[f]) begin
          frame = result.frames[f];
          if (frame.offset / 32 == b) begin
            start.queue = outcome_queue(frame.outcome);
            start.payload_queue = (frame.payload_queue >= 0 && frame.data_first < beat_end) ? frame.payload_queue : -1;
            start.payload_ends = frame.data_end <= beat_end;
            beat.starts.push_back(start);
          end else if (frame.offset / 32 < b && frame.payload_queue >= 0 && frame.data_end > 32 * b) begin
            beat.tail_queue = frame.payload_queue;
            beat.tail_first = frame.data_first >= 32 * b;
            beat.tail_last = frame.data_end <= beat_end;
          end
        end
        result.beats.push_back(beat);
      end
    endfunction

    // Find the beats held for a second frame to one queue, taken alone
    function void find_causes();
      issue_cost_t cost;
      build_beats();
      foreach (result.beats[b]) begin
        cost = result.beats[b].cost(0);
        if (cost.conflict > 0) result.conflict_cause = 1;
      end
    endfunction
  endclass

  // Parse one packet with the configuration in force
  function automatic packet_result parse_packet(byte unsigned bytes[$], int length, int space, int tag, bit role_client, bit [4:0] enable);
    packet_parser parser = new();
    parser.bytes = new[length];
    for (int i = 0; i < length; i++) parser.bytes[i] = bytes[i];
    parser.length = length;
    parser.space = space;
    parser.tag = tag;
    parser.role_client = role_client;
    parser.enable = enable;
    parser.result = new();
    parser.parse();
    return parser.result;
  endfunction

endpackage
