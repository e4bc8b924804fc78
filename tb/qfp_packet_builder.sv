// Fetlar-QFP packet builder

`timescale 1ns / 1ps

package qfp_packet_builder;

  import qfp_reference_model::*;

  // Random source, xorshift64*
  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9e3779b97f4a7c15 + 64'h2545f4914f6cdd1d;
      if (state == 0) state = 1;
      void'(next());
    endfunction

    function longint unsigned next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545f4914f6cdd1d;
    endfunction

    // Draw from lowest to highest, both included
    function int range(int lowest, int highest);
      if (highest <= lowest) return lowest;
      return lowest + int'(next() % longint'(highest - lowest + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction

    function bit [7:0] byte_value();
      return 8'(next() >> 24);
    endfunction

    function bit [255:0] beat_value();
      bit [255:0] beat;
      for (int i = 0; i < 4; i++) beat[64 * i +: 64] = next();
      return beat;
    endfunction
  endclass

  // One packet or stray beat as the driver sends it
  class tb_packet;
    byte unsigned bytes[$];
    int length;
    int space;
    int tag;
    int index;
    bit stray;
    bit sop_on_continuation;
    int gaps[$];
    longint accept_cycle[$];
    longint issue_start[$];
    bit role_client;
    bit [4:0] enable;
    bit aborted;
    int intent;
    packet_result result;

    function new();
      length = 0;
      space = SPACE_ONE_RTT;
      tag = 0;
      index = -1;
      stray = 0;
      sop_on_continuation = 0;
      role_client = 0;
      enable = 5'h1f;
      aborted = 0;
      intent = 'hff;
      result = null;
    endfunction

    function int beats();
      if (stray) return 1;
      return (length + 31) / 32;
    endfunction

    function void finish();
      length = bytes.size();
    endfunction
  endclass

  // Maximum value of each varint size
  function automatic longint unsigned varint_limit(int size);
    case (size)
      1: return 64'd63;
      2: return 64'd16383;
      4: return 64'd1073741823;
      default: return 64'h3fffffffffffffff;
    endcase
  endfunction

  function automatic int minimal_size(longint unsigned value);
    if (value <= varint_limit(1)) return 1;
    if (value <= varint_limit(2)) return 2;
    if (value <= varint_limit(4)) return 4;
    return 8;
  endfunction

  // Frame and packet builder
  class packet_builder;
    random_source source;

    // Percent of application frames drawn as ranged ACKs, and those built by range count
    int ack_share;
    int ranged_built [8];

    function new(random_source random);
      source = random;
      ack_share = 0;
      foreach (ranged_built[i]) ranged_built[i] = 0;
    endfunction

    // Append a varint, widened where the value needs it
    function void put_varint(input tb_packet packet, input longint unsigned value, input int size = 0);
      int prefix;
      if (size < minimal_size(value)) size = minimal_size(value);
      prefix = (size == 1) ? 0 : (size == 2) ? 1 : (size == 4) ? 2 : 3;
      for (int i = size - 1; i >= 0; i--) begin
        byte unsigned value_byte = 8'(value >> (8 * i));
        if (i == size - 1) value_byte = value_byte | 8'(prefix << 6);
        packet.bytes.push_back(value_byte);
      end
    endfunction

    // Pick an encoding size, mostly minimal
    function int pick_size(longint unsigned value);
      int size = minimal_size(value);
      if (source.chance(20)) begin
        int choice = source.range(0, 3);
        int wider = (choice == 0) ? 1 : (choice == 1) ? 2 : (choice == 2) ? 4 : 8;
        if (wider > size) size = wider;
      end
      return size;
    endfunction

    function void put_random_varint(input tb_packet packet, input longint unsigned value);
      put_varint(packet, value, pick_size(value));
    endfunction

    function longint unsigned random_value(int size);
      return source.next() % (varint_limit(size) + 1);
    endfunction

    function void put_bytes(input tb_packet packet, input int count);
      for (int i = 0; i < count; i++) packet.bytes.push_back(source.byte_value());
    endfunction

    function void put_padding(input tb_packet packet, input int count);
      for (int i = 0; i < count; i++) packet.bytes.push_back(8'h00);
    endfunction

    // Frame encoders
    function void put_ping(input tb_packet packet);
      packet.bytes.push_back(8'h01);
    endfunction

    // Append an ACK frame; field_size 0 picks random encodings
    function void put_ack(tb_packet packet, input bit ecn, input int ranges, input int value_size, input int field_size = 0);
      packet.bytes.push_back(ecn ? 8'h03 : 8'h02);
      put_varint(packet, random_value(value_size), value_size);
      put_field(packet, source.range(0, 500), field_size);
      put_varint(packet, ranges, 1);
      put_field(packet, source.range(0, 40), field_size);
      for (int i = 0; i < ranges; i++) begin
        put_field(packet, source.range(0, 20), field_size);
        put_field(packet, source.range(0, 20), field_size);
      end
      if (ecn) begin
        for (int i = 0; i < 3; i++) put_varint(packet, random_value(value_size), value_size);
      end
    endfunction

    function void put_field(tb_packet packet, longint unsigned value, int size);
      if (size == 0) put_random_varint(packet, value);
      else put_varint(packet, value, size);
    endfunction

    // Append an ACK with the field sizes given as digits, in the order largest
    // acknowledged, delay, range count, first range, gap and range pairs, ECN
    // counts. The count is written as given, so it can disagree with the layout.
    function void put_ack_layout(tb_packet packet, input bit ecn, input longint unsigned range_count, input string sizes);
      int size;
      packet.bytes.push_back(ecn ? 8'h03 : 8'h02);
      for (int i = 0; i < sizes.len(); i++) begin
        size = sizes.substr(i, i).atoi();
        if (i == 2) put_varint(packet, range_count, size);
        else if (source.chance(50)) put_varint(packet, random_value(size), size);
        else put_varint(packet, source.range(0, 63), size);
      end
    endfunction

    // Grow random fields from one byte until the frame has about the given length
    function string ack_layout(input bit ecn, input int ranges, input int length);
      int fields = 4 + 2 * ranges + (ecn ? 3 : 0);
      int extra = length - 1 - fields;
      int sizes[$];
      int field;
      int wider;
      string text = "";
      repeat (fields) sizes.push_back(1);
      for (int attempt = 0; extra > 0 && attempt < 200; attempt++) begin
        field = source.range(0, fields - 1);
        wider = 1 << source.range(1, 3);
        if (wider > sizes[field] && wider - sizes[field] <= extra) begin
          extra -= wider - sizes[field];
          sizes[field] = wider;
        end
      end
      foreach (sizes[i]) text = {text, $sformatf("%0d", sizes[i])};
      return text;
    endfunction

    // Append an ACK of 2 to 6 ranges (4 with ECN) around the reach, now and
    // then with a range count that no reach can hold
    function void put_ranged_ack(tb_packet packet);
      longint unsigned counts [6] = '{7, 64, 66, 16386, 64'h1_0000_0002, 64'h3fff_ffff_ffff_ffff};
      bit ecn = source.chance(30);
      int ranges = source.range(2, ecn ? 4 : 6);
      int shortest = 5 + 2 * ranges + (ecn ? 3 : 0);
      string layout = ack_layout(ecn, ranges, source.range(shortest, shortest + (source.chance(70) ? 4 : 12)));
      if (source.chance(6)) begin
        put_ack_layout(packet, ecn, counts[source.range(0, 5)], layout);
        ranged_built[7]++;
      end else begin
        put_ack_layout(packet, ecn, ranges, layout);
        ranged_built[ranges]++;
      end
    endfunction

    // Append an ACK of at most 12 bytes
    function void put_small_ack(tb_packet packet);
      bit ecn = source.chance(20);
      int ranges = ecn ? 0 : source.range(0, 1);
      put_ack(packet, ecn, ranges, 1, source.chance(30) ? 2 : 1);
    endfunction

    function void put_reset_stream(input tb_packet packet);
      packet.bytes.push_back(8'h04);
      put_random_varint(packet, source.range(0, 200));
      put_random_varint(packet, source.range(0, 60));
      put_random_varint(packet, source.range(0, 100000));
    endfunction

    function void put_stop_sending(input tb_packet packet);
      packet.bytes.push_back(8'h05);
      put_random_varint(packet, source.range(0, 200));
      put_random_varint(packet, source.range(0, 60));
    endfunction

    function void put_crypto(input tb_packet packet, input longint unsigned offset, input int count);
      packet.bytes.push_back(8'h06);
      put_random_varint(packet, offset);
      put_random_varint(packet, count);
      put_bytes(packet, count);
    endfunction

    function void put_new_token(input tb_packet packet, input int count);
      packet.bytes.push_back(8'h07);
      put_random_varint(packet, count);
      put_bytes(packet, count);
    endfunction

    // Append a STREAM frame; without a length field the data must run to the packet end
    function void put_stream(input tb_packet packet, input bit with_offset, input bit with_length, input bit fin,
                                       input longint unsigned stream_id, input longint unsigned offset, input int count);
      packet.bytes.push_back(8'h08 | (with_offset ? 8'h04 : 8'h00) | (with_length ? 8'h02 : 8'h00) | (fin ? 8'h01 : 8'h00));
      put_random_varint(packet, stream_id);
      if (with_offset) put_random_varint(packet, offset);
      if (with_length) put_random_varint(packet, count);
      put_bytes(packet, count);
    endfunction

    function void put_one_integer(input tb_packet packet, input int type_byte);
      packet.bytes.push_back(8'(type_byte));
      put_random_varint(packet, random_value(source.range(0, 1) == 0 ? 1 : 4));
    endfunction

    function void put_two_integers(input tb_packet packet, input int type_byte);
      packet.bytes.push_back(8'(type_byte));
      put_random_varint(packet, source.range(0, 300));
      put_random_varint(packet, random_value(2));
    endfunction

    function void put_new_connection_id(input tb_packet packet, input int id_length);
      packet.bytes.push_back(8'h18);
      put_random_varint(packet, source.range(1, 100));
      put_random_varint(packet, source.range(0, 1));
      packet.bytes.push_back(8'(id_length));
      put_bytes(packet, id_length + 16);
    endfunction

    function void put_path(input tb_packet packet, input bit response);
      packet.bytes.push_back(response ? 8'h1b : 8'h1a);
      put_bytes(packet, 8);
    endfunction

    function void put_connection_close(input tb_packet packet, input bit application, input int reason_length);
      packet.bytes.push_back(application ? 8'h1d : 8'h1c);
      put_random_varint(packet, source.range(0, 16));
      if (!application) put_random_varint(packet, source.range(0, 30));
      put_random_varint(packet, reason_length);
      put_bytes(packet, reason_length);
    endfunction

    function void put_handshake_done(input tb_packet packet);
      packet.bytes.push_back(8'h1e);
    endfunction

    function void put_datagram(input tb_packet packet, input bit with_length, input int count);
      packet.bytes.push_back(with_length ? 8'h31 : 8'h30);
      if (with_length) put_random_varint(packet, count);
      put_bytes(packet, count);
    endfunction

    // Append one control frame of the kinds allowed in 0-RTT and 1-RTT at a server
    function void put_random_control(input tb_packet packet, input bit short_frames);
      int choice = source.range(0, short_frames ? 10 : 13);
      case (choice)
        0: put_ping(packet);
        1: put_reset_stream(packet);
        2: put_stop_sending(packet);
        3: put_one_integer(packet, 'h10);
        4: put_two_integers(packet, 'h11);
        5: put_one_integer(packet, source.chance(50) ? 'h12 : 'h13);
        6: put_one_integer(packet, 'h14);
        7: put_two_integers(packet, 'h15);
        8: put_one_integer(packet, source.chance(50) ? 'h16 : 'h17);
        9: put_one_integer(packet, 'h19);
        10: put_path(packet, 0);
        11: put_new_connection_id(packet, source.range(0, 20));
        12: put_connection_close(packet, source.chance(50), source.range(0, 40));
        default: begin
          packet.bytes.push_back(8'h04);
          put_random_varint(packet, source.range(0, 200));
          put_random_varint(packet, source.range(0, 60));
          put_varint(packet, random_value(8), 8);
        end
      endcase
    endfunction

    // Append frames of a 1-RTT or 0-RTT packet up to about the target length
    function void fill_application(input tb_packet packet, input int space, input int target, input bit allow_long);
      longint unsigned stream_id = longint'(source.range(0, 2000)) * 4;
      longint unsigned offset = longint'(source.range(0, 1 << 20));
      int room;
      int count;
      int choice;
      while (packet.bytes.size() + 20 < target) begin
        room = target - 16 - packet.bytes.size();
        if (ack_share > 0 && space != SPACE_ZERO_RTT && source.chance(ack_share)) begin
          put_ranged_ack(packet);
          continue;
        end
        choice = source.range(0, 99);

        // Mix stream data, datagrams, ACKs and control frames
        if (choice < 40) begin
          count = source.range(0, room > 12 ? room - 12 : 0);
          if (source.chance(30)) count = source.range(0, 40);
          if (count > room - 12) count = (room > 12) ? room - 12 : 0;
          put_stream(packet, source.chance(70), 1, source.chance(20), stream_id, offset, count);
          offset += count;
        end else if (choice < 55) begin
          count = source.range(0, room > 8 ? (room - 8 > 300 ? 300 : room - 8) : 0);
          put_datagram(packet, 1, count);
        end else if (choice < 68 && space != SPACE_ZERO_RTT) begin
          put_small_ack(packet);
        end else if (choice < 85) begin
          int cluster = (room > 250) ? source.range(1, 5) : 1;
          for (int i = 0; i < cluster; i++) put_random_control(packet, !allow_long);
        end else if (choice < 90 && allow_long && space != SPACE_ZERO_RTT) begin
          if (source.chance(50)) put_ack(packet, 0, 1, 4, 2);
          else put_new_connection_id(packet, source.range(4, 20));
        end else if (choice < 95) begin
          put_padding(packet, source.range(1, room > 40 ? 40 : room));
        end else begin
          put_path(packet, 0);
        end
      end
    endfunction

    // Finish with frames that run to the packet end, or with padding
    function void finish_packet(input tb_packet packet, input int space, input int target);
      int choice = source.range(0, 3);
      if (packet.bytes.size() >= target) return;
      if (packet.bytes.size() + 4 >= target) begin
        put_padding(packet, target - packet.bytes.size());
        return;
      end
      if (choice == 0) begin
        put_stream(packet, source.chance(50), 0, source.chance(50), longint'(source.range(0, 500)) * 4 + 1, longint'(source.range(0, 9999)), 0);
        put_bytes(packet, target - packet.bytes.size());
      end else if (choice == 1 && space != SPACE_INITIAL && space != SPACE_HANDSHAKE) begin
        put_datagram(packet, 0, 0);
        put_bytes(packet, target - packet.bytes.size());
      end else begin
        put_padding(packet, target - packet.bytes.size());
      end
    endfunction

    // Build an Initial or Handshake packet with CRYPTO and ACK frames
    function void fill_handshake(input tb_packet packet, input int target, input bit padded);
      int count;
      if (source.chance(60)) put_small_ack(packet);
      if (ack_share > 0 && source.chance(50)) put_ranged_ack(packet);
      if (source.chance(20)) put_ping(packet);
      count = source.range(20, target > 60 ? (target - 30 > 600 ? 600 : target - 30) : 20);
      put_crypto(packet, longint'(source.range(0, 4000)), count);
      if (padded && packet.bytes.size() < target) put_padding(packet, target - packet.bytes.size());
    endfunction

    // Build a valid packet of the workload mix
    function tb_packet workload_packet(int tag, bit allow_long);
      tb_packet packet;
      do begin
        packet = build_workload_packet(tag, allow_long);
      end while (packet.length < 40 || packet.length > 1450);
      return packet;
    endfunction

    function tb_packet build_workload_packet(int tag, bit allow_long);
      tb_packet packet = new();
      int target = source.range(40, 1450);
      int choice = source.range(0, 99);
      packet.tag = tag;
      if (choice < 6) begin
        packet.space = SPACE_INITIAL;
        fill_handshake(packet, target < 1200 ? 1200 : target, 1);
      end else if (choice < 10) begin
        packet.space = SPACE_HANDSHAKE;
        fill_handshake(packet, target, source.chance(50));
      end else if (choice < 15) begin
        packet.space = SPACE_ZERO_RTT;
        fill_application(packet, SPACE_ZERO_RTT, target, allow_long);
        finish_packet(packet, SPACE_ZERO_RTT, target);
      end else begin
        packet.space = SPACE_ONE_RTT;
        fill_application(packet, SPACE_ONE_RTT, target, allow_long);
        finish_packet(packet, SPACE_ONE_RTT, target);
      end
      if (packet.bytes.size() == 0) put_ping(packet);
      if (packet.bytes.size() > 16383) packet.bytes = packet.bytes[0:16382];
      packet.finish();
      return packet;
    endfunction

    // Damage a packet so that it meets one of the checks
    function void damage_packet(tb_packet packet);
      int position;
      int choice = source.range(0, 5);
      if (packet.bytes.size() < 2) return;
      position = source.range(0, packet.bytes.size() - 1);
      case (choice)
        0: packet.bytes[position] = source.byte_value();
        1: packet.bytes[position] = 8'(source.range('h1f, 'hff));
        2: packet.bytes = packet.bytes[0:position];
        3: begin
          packet.bytes[position] = source.byte_value();
          packet.bytes[source.range(0, packet.bytes.size() - 1)] = source.byte_value();
        end
        4: packet.space = source.range(0, 3);
        default: begin
          for (int i = 0; i < 6 && position + i < packet.bytes.size(); i++) packet.bytes[position + i] = source.byte_value();
        end
      endcase
      packet.finish();
    endfunction

    // Build a packet of any kind for the random runs
    function tb_packet random_packet(int tag);
      tb_packet packet;
      int choice = source.range(0, 99);
      if (choice < 8) begin
        packet = new();
        packet.tag = tag;
        packet.space = source.range(0, 3);
        put_bytes(packet, source.range(1, 120));
        packet.finish();
        return packet;
      end
      packet = workload_packet(tag, 1);
      if (source.chance(50)) begin
        int length = source.range(1, 400);
        if (length < packet.bytes.size()) begin
          packet.bytes = packet.bytes[0:length - 1];
          packet.finish();
        end
      end
      if (choice < 35) damage_packet(packet);
      if (choice >= 35 && choice < 40) begin
        int position = source.range(0, packet.bytes.size() - 1);
        packet.bytes[position] = 8'(source.chance(50) ? 'h07 : 'h1e);
      end
      return packet;
    endfunction
  endclass

endpackage
