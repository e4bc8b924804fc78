// Position decoder

module qfp_position_decoder (
  input  logic             clk,
  input  logic             rst_logic,
  input  logic             scan_en,

  // Stage enables and room
  input  logic             skid_free,
  output logic             view_advance,
  output logic             view_room_next,

  // View from the look-ahead
  input  logic             view_valid,
  input  logic [383:0]     view_data,
  input  logic             view_last,
  input  logic [13:0]      view_offset,
  input  logic [13:0]      view_remaining,
  input  logic [1:0]       view_space,
  input  logic [15:0]      view_tag,
  input  logic             view_role,
  input  logic [4:0]       view_enable,

  // Decoded beat to the boundary resolver
  output logic             decode_valid,
  output logic [383:0]     decode_data,
  output logic             decode_last,
  output logic [13:0]      decode_offset,
  output logic [1:0]       decode_space,
  output logic [15:0]      decode_tag,
  output logic [31:0]      decode_start,
  output logic [32*4-1:0]  decode_outcome,
  output logic [32*5-1:0]  decode_header,
  output logic [32*14-1:0] decode_length,
  output logic [32*6-1:0]  decode_data_start,
  output logic [32*2-1:0]  decode_payload,
  output logic [32*6-1:0]  decode_queue,
  output logic [32*6-1:0]  decode_queue_successor,
  output logic [32*7-1:0]  decode_successor,
  output logic [32*7-1:0]  decode_second
);

  // Outcome codes
  localparam logic [3:0] OUTCOME_PAD       = 4'd0;
  localparam logic [3:0] OUTCOME_STREAM    = 4'd1;
  localparam logic [3:0] OUTCOME_CRYPTO    = 4'd2;
  localparam logic [3:0] OUTCOME_DATAGRAM  = 4'd3;
  localparam logic [3:0] OUTCOME_ACK       = 4'd4;
  localparam logic [3:0] OUTCOME_CONTROL   = 4'd5;
  localparam logic [3:0] OUTCOME_LONG      = 4'd6;
  localparam logic [3:0] OUTCOME_EXCEPTION = 4'd7;
  localparam logic [3:0] OUTCOME_ENCODING  = 4'd8;
  localparam logic [3:0] OUTCOME_VIOLATION = 4'd9;
  localparam logic [3:0] OUTCOME_DROP      = 4'd10;

  // Field positions past the reach of every frame saturate to this value
  localparam logic [5:0] BEYOND = 6'd63;

  // Select a field-table entry at a byte position that is known only at run
  // time. Positions outside lo to hi can't lead to a sized frame, so they
  // give BEYOND, which keeps the select to the thirteen positions of a reach.
  function automatic logic [5:0] table_at(
    input logic [56*6-1:0] table_entries,
    input logic [5:0]      position,
    input int              lo,
    input int              hi
  );
    logic [5:0] result;
    result = '0;
    for (int k = lo; k <= hi; k++) begin
      if (position == 6'(k)) begin
        result = result | table_entries[6*k +: 6];
      end
    end
    if (position < 6'(lo) || position > 6'(hi)) begin
      result = BEYOND;
    end
    return result;
  endfunction

  // Advance a field table by one varint at every byte, from one-hot sizes
  function automatic logic [56*6-1:0] next_field(
    input logic [56*6-1:0] table_entries,
    input logic [48*4-1:0] sizes
  );
    logic [56*6-1:0] result;
    result = {56*6{1'b1}};
    for (int k = 0; k < 48; k++) begin
      result[6*k +: 6] = ({6{sizes[4*k]}}   & table_entries[6*(k+1) +: 6])
                       | ({6{sizes[4*k+1]}} & table_entries[6*(k+2) +: 6])
                       | ({6{sizes[4*k+2]}} & table_entries[6*(k+4) +: 6])
                       | ({6{sizes[4*k+3]}} & table_entries[6*(k+8) +: 6]);
    end
    return result;
  endfunction

  // Stage 1: fields, values, lengths and the ACK range count

  // Spread the view into bytes, zero past byte 47
  logic [7:0] view_byte [64];
  logic [1:0] code      [64];
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      view_byte[k] = (k < 48) ? view_data[8*(k % 48) +: 8] : 8'h00;
      code[k]      = view_byte[k][7:6];
    end
  end

  // Flag the nonzero bytes, and the bits that put a four-byte varint past
  // 14 bits
  logic byte_set   [64];
  logic upper_four [62];
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      byte_set[k] = (view_byte[k] != 8'h00);
    end
    for (int k = 0; k < 62; k++) begin
      upper_four[k] = (view_byte[k][5:0] != 6'd0) | byte_set[k+1] | (code[k+2] != 2'd0);
    end
  end

  // Decode a varint value at every byte
  logic [13:0] value        [56];
  logic        value_over   [56];
  logic        id_large     [56];
  logic        offset_large [56];
  always_comb begin
    for (int k = 0; k < 56; k++) begin
      case (code[k])
        2'd0: begin
          value[k]      = {8'h00, view_byte[k][5:0]};
          value_over[k] = 1'b0;
        end
        2'd1: begin
          value[k]      = {view_byte[k][5:0], view_byte[k+1]};
          value_over[k] = 1'b0;
        end
        2'd2: begin
          value[k]      = {view_byte[k+2][5:0], view_byte[k+3]};
          value_over[k] = upper_four[k];
        end
        default: begin
          value[k]      = {view_byte[k+6][5:0], view_byte[k+7]};
          value_over[k] = upper_four[k] | byte_set[k+2] | byte_set[k+3] | byte_set[k+4] | byte_set[k+5]
                        | (code[k+6] != 2'd0);
        end
      endcase
      id_large[k]     = (code[k] == 2'd3) & upper_four[k];
      offset_large[k] = (code[k] == 2'd3) & ((view_byte[k][5:0] != 6'd0) | byte_set[k+1]);
    end
  end

  // Look up the second and third field values from every byte
  logic [13:0] value_second        [48];
  logic        value_over_second   [48];
  logic        offset_large_second [48];
  logic [7:0]  byte_second         [48];
  logic [13:0] value_third         [40];
  logic        value_over_third    [40];
  logic [7:0]  byte_third          [40];
  always_comb begin
    for (int k = 0; k < 48; k++) begin
      case (code[k])
        2'd0: begin
          value_second[k]        = value[k+1];
          value_over_second[k]   = value_over[k+1];
          offset_large_second[k] = offset_large[k+1];
          byte_second[k]         = view_byte[k+1];
        end
        2'd1: begin
          value_second[k]        = value[k+2];
          value_over_second[k]   = value_over[k+2];
          offset_large_second[k] = offset_large[k+2];
          byte_second[k]         = view_byte[k+2];
        end
        2'd2: begin
          value_second[k]        = value[k+4];
          value_over_second[k]   = value_over[k+4];
          offset_large_second[k] = offset_large[k+4];
          byte_second[k]         = view_byte[k+4];
        end
        default: begin
          value_second[k]        = value[k+8];
          value_over_second[k]   = value_over[k+8];
          offset_large_second[k] = offset_large[k+8];
          byte_second[k]         = view_byte[k+8];
        end
      endcase
    end
    for (int k = 0; k < 40; k++) begin
      case (code[k])
        2'd0: begin
          value_third[k]      = value_second[k+1];
          value_over_third[k] = value_over_second[k+1];
          byte_third[k]       = byte_second[k+1];
        end
        2'd1: begin
          value_third[k]      = value_second[k+2];
          value_over_third[k] = value_over_second[k+2];
          byte_third[k]       = byte_second[k+2];
        end
        2'd2: begin
          value_third[k]      = value_second[k+4];
          value_over_third[k] = value_over_second[k+4];
          byte_third[k]       = byte_second[k+4];
        end
        default: begin
          value_third[k]      = value_second[k+8];
          value_over_third[k] = value_over_second[k+8];
          byte_third[k]       = byte_second[k+8];
        end
      endcase
    end
  end

  // Build the field tables: the byte after 1, 2, 3 and 4 varints from every
  // byte, as positions in the view
  logic [6*56-1:0] after_one;
  logic [6*56-1:0] after_two;
  logic [6*56-1:0] after_three;
  logic [6*56-1:0] after_four;
  always_comb begin
    for (int k = 0; k < 56; k++) begin
      after_one[6*k +: 6] = BEYOND;
      case (code[k])
        2'd0:    after_one[6*k +: 6] = (k + 1 <= 48) ? 6'(k + 1) : BEYOND;
        2'd1:    after_one[6*k +: 6] = (k + 2 <= 48) ? 6'(k + 2) : BEYOND;
        2'd2:    after_one[6*k +: 6] = (k + 4 <= 48) ? 6'(k + 4) : BEYOND;
        default: after_one[6*k +: 6] = (k + 8 <= 48) ? 6'(k + 8) : BEYOND;
      endcase
      if (k >= 48) begin
        after_one[6*k +: 6] = BEYOND;
      end
    end
    after_two   = {6*56{1'b1}};
    after_three = {6*56{1'b1}};
    after_four  = {6*56{1'b1}};
    for (int k = 0; k < 48; k++) begin
      case (code[k])
        2'd0:    after_two[6*k +: 6] = after_one[6*(k+1) +: 6];
        2'd1:    after_two[6*k +: 6] = after_one[6*(k+2) +: 6];
        2'd2:    after_two[6*k +: 6] = after_one[6*(k+4) +: 6];
        default: after_two[6*k +: 6] = after_one[6*(k+8) +: 6];
      endcase
    end
    for (int k = 0; k < 48; k++) begin
      case (code[k])
        2'd0:    after_three[6*k +: 6] = after_two[6*(k+1) +: 6];
        2'd1:    after_three[6*k +: 6] = after_two[6*(k+2) +: 6];
        2'd2:    after_three[6*k +: 6] = after_two[6*(k+4) +: 6];
        default: after_three[6*k +: 6] = after_two[6*(k+8) +: 6];
      endcase
    end
    for (int k = 0; k < 48; k++) begin
      case (code[k])
        2'd0:    after_four[6*k +: 6] = after_three[6*(k+1) +: 6];
        2'd1:    after_four[6*k +: 6] = after_three[6*(k+2) +: 6];
        2'd2:    after_four[6*k +: 6] = after_three[6*(k+4) +: 6];
        default: after_four[6*k +: 6] = after_three[6*(k+8) +: 6];
      endcase
    end
  end

  // Read the padding run over the 16 bytes after every position
  logic [4:0] padding_run [32];
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      padding_run[p] = 5'd17;
      for (int j = 16; j >= 1; j--) begin
        if (byte_set[p+j]) begin
          padding_run[p] = 5'(j);
        end
      end
    end
  end

  // Classify and size the frame at every position
  logic [3:0]  early_outcome [32];
  logic        early_enabled [32];
  logic        early_to_end  [32];
  logic        early_large   [32];
  logic        early_sized   [32];
  logic        early_ack     [32];
  logic [4:0]  early_header  [32];
  logic [13:0] early_value   [32];
  logic        early_over    [32];
  logic [2:0]  early_ranges  [32];
  logic        early_counted [32];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [7:0]  frame_type;
      logic [5:0]  field_one;
      logic [5:0]  field_two;
      logic [5:0]  field_three;
      logic [5:0]  prefix_end;
      logic [3:0]  class_outcome;
      logic        defined;
      logic        any_space;
      logic        ack_space;
      logic        late_space;
      logic        other_space;
      logic        allowed;
      logic        enabled;
      logic [13:0] field_value;
      logic        field_over;

      frame_type  = view_byte[p];
      field_one   = after_one[6*(p+1) +: 6];
      field_two   = after_two[6*(p+1) +: 6];
      field_three = after_three[6*(p+1) +: 6];

      // Sort the type into its outcome class and allowed packet types
      class_outcome        = OUTCOME_CONTROL;
      defined              = 1'b1;
      early_to_end[p]      = 1'b0;
      early_ack[p]         = 1'b0;
      early_large[p]       = 1'b0;
      any_space            = 1'b0;
      ack_space            = 1'b0;
      late_space           = 1'b0;
      other_space          = 1'b0;
      prefix_end           = 6'(p + 1);
      field_value          = '0;
      field_over           = 1'b0;
      casez (frame_type)
        8'h00: begin
          class_outcome = OUTCOME_PAD;
          any_space     = 1'b1;
        end
        8'h01, 8'h1e: begin
          any_space  = (frame_type == 8'h01);
          late_space = (frame_type == 8'h1e);
        end
        8'h02, 8'h03: begin
          class_outcome = OUTCOME_ACK;
          early_ack[p]  = 1'b1;
          ack_space     = 1'b1;
        end
        8'h04: begin
          other_space = 1'b1;
          prefix_end  = field_three;
        end
        8'h05, 8'h11, 8'h15: begin
          other_space = 1'b1;
          prefix_end  = field_two;
        end
        8'h06: begin
          class_outcome  = OUTCOME_CRYPTO;
          ack_space      = 1'b1;
          prefix_end     = field_two;
          field_value    = value_second[p+1];
          field_over     = value_over_second[p+1];
          early_large[p] = offset_large[p+1];
        end
        8'h07: begin
          late_space  = 1'b1;
          prefix_end  = field_one;
          field_value = value[p+1];
          field_over  = value_over[p+1];
        end
        8'b0000_1???: begin
          class_outcome = OUTCOME_STREAM;
          other_space   = 1'b1;
          case (frame_type[2:1])
            2'b00: begin
              prefix_end      = field_one;
              early_to_end[p] = 1'b1;
            end
            2'b01: begin
              prefix_end  = field_two;
              field_value = value_second[p+1];
              field_over  = value_over_second[p+1];
            end
            2'b10: begin
              prefix_end      = field_two;
              early_to_end[p] = 1'b1;
            end
            default: begin
              prefix_end  = field_three;
              field_value = value_third[p+1];
              field_over  = value_over_third[p+1];
            end
          endcase
          early_large[p] = id_large[p+1] | (frame_type[2] & offset_large_second[p+1]);
        end
        8'h10, 8'h12, 8'h13, 8'h14, 8'h16, 8'h17, 8'h19: begin
          other_space = 1'b1;
          prefix_end  = field_one;
        end
        8'h18: begin
          other_space = 1'b1;
          prefix_end  = (field_two == BEYOND) ? BEYOND : field_two + 6'd1;
          field_value = 14'(byte_third[p+1]) + 14'd16;
        end
        8'h1a, 8'h1b: begin
          other_space = (frame_type == 8'h1a);
          late_space  = (frame_type == 8'h1b);
          prefix_end  = 6'(p + 9);
        end
        8'h1c: begin
          any_space   = 1'b1;
          prefix_end  = field_three;
          field_value = value_third[p+1];
          field_over  = value_over_third[p+1];
        end
        8'h1d: begin
          other_space = 1'b1;
          prefix_end  = field_two;
          field_value = value_second[p+1];
          field_over  = value_over_second[p+1];
        end
        8'h30: begin
          class_outcome   = OUTCOME_DATAGRAM;
          other_space     = 1'b1;
          early_to_end[p] = 1'b1;
        end
        8'h31: begin
          class_outcome = OUTCOME_DATAGRAM;
          other_space   = 1'b1;
          prefix_end    = field_one;
          field_value   = value[p+1];
          field_over    = value_over[p+1];
        end
        default: begin
          defined = 1'b0;
        end
      endcase

      // Check the packet type and the endpoint role
      allowed = any_space
              | (ack_space & (view_space != 2'd1))
              | (late_space & (view_space == 2'd3))
              | (other_space & view_space[0]);
      if (view_role == 1'b0 && (frame_type == 8'h07 || frame_type == 8'h1e)) begin
        allowed = 1'b0;
      end
      if (view_role == 1'b1 && view_space == 2'd1) begin
        allowed = 1'b0;
      end

      // Look up the class enable
      case (class_outcome)
        OUTCOME_STREAM:   enabled = view_enable[0];
        OUTCOME_CRYPTO:   enabled = view_enable[1];
        OUTCOME_DATAGRAM: enabled = view_enable[2];
        OUTCOME_ACK:      enabled = view_enable[3];
        OUTCOME_CONTROL:  enabled = view_enable[4];
        default:          enabled = 1'b1;
      endcase

      if (!defined) begin
        early_outcome[p] = OUTCOME_ENCODING;
      end else if (!allowed) begin
        early_outcome[p] = OUTCOME_VIOLATION;
      end else begin
        early_outcome[p] = class_outcome;
      end
      early_enabled[p] = enabled;

      // Keep the sized prefix and the data or token length for stage 2
      early_sized[p]   = (prefix_end <= 6'(p + 17));
      early_header[p]  = 5'(prefix_end - 6'(p));
      early_value[p]   = field_value;
      early_over[p]    = field_over;

      // Use the zero run as the header for PADDING
      if (frame_type == 8'h00) begin
        early_header[p] = padding_run[p];
      end

      // Read the ACK range count for the walk in stage 2
      early_ranges[p]  = value_third[p+1][2:0];
      early_counted[p] = ~value_over_third[p+1] & (value_third[p+1][13:3] == 11'd0);
    end
  end

  // Stage enables

  // A stage takes the beat behind it while it or a stage after it is empty,
  // so idle cycles close up behind a held beat
  logic first_valid;
  logic second_valid;
  logic decode_advance;
  logic second_advance;
  logic first_advance;
  logic decode_valid_next;
  logic second_valid_next;
  logic first_valid_next;

  assign decode_advance = skid_free | ~decode_valid;
  assign second_advance = decode_advance | ~second_valid;
  assign first_advance  = second_advance | ~first_valid;
  assign view_advance   = first_advance;

  // Tell the look-ahead whether a decoder stage will be empty next cycle
  assign decode_valid_next = decode_advance ? second_valid : decode_valid;
  assign second_valid_next = second_advance ? first_valid : second_valid;
  assign first_valid_next  = first_advance ? view_valid : first_valid;
  assign view_room_next    = ~decode_valid_next | ~second_valid_next | ~first_valid_next;

  // Hold the stage 1 results
  logic         first_last;
  logic [13:0]  first_offset;
  logic [13:0]  first_remaining;
  logic [1:0]   first_space;
  logic [15:0]  first_tag;
  logic [383:0] first_data;
  logic [56*6-1:0] first_after_four;
  logic [3:0]   first_outcome [32];
  logic         first_enabled [32];
  logic         first_to_end  [32];
  logic         first_large   [32];
  logic         first_sized   [32];
  logic         first_ack     [32];
  logic [4:0]   first_header  [32];
  logic [13:0]  first_value   [32];
  logic         first_over    [32];
  logic [2:0]   first_ranges  [32];
  logic         first_counted [32];

  // Give stage 2 the varint size at every byte, one-hot
  logic [48*4-1:0] first_size;

  // Count the bytes left in the packet from every position. Each position
  // has its own copy to keep the fanout of the packet end off its checks.
  logic signed [14:0] first_left [32];

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      first_valid <= 1'b0;
    end else if (first_advance) begin
      first_valid <= view_valid;
    end
  end

  logic first_clock;
  qfp_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (first_advance & view_valid),
    .test_enable(scan_en),
    .gated_clk  (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_last       <= view_last;
    first_offset     <= view_offset;
    first_remaining  <= view_remaining;
    first_space      <= view_space;
    first_tag        <= view_tag;
    first_data       <= view_data;
    first_after_four <= after_four;
    for (int k = 0; k < 48; k++) begin
      first_size[4*k +: 4] <= 4'b0001 << code[k];
    end
    for (int p = 0; p < 32; p++) begin
      first_left[p] <= 15'(view_remaining) - 15'(p);
    end
    for (int p = 0; p < 32; p++) begin
      first_outcome[p] <= early_outcome[p];
      first_enabled[p] <= early_enabled[p];
      first_to_end[p]  <= early_to_end[p];
      first_large[p]   <= early_large[p];
      first_sized[p]   <= early_sized[p];
      first_ack[p]     <= early_ack[p];
      first_header[p]  <= early_header[p];
      first_value[p]   <= early_value[p];
      first_over[p]    <= early_over[p];
      first_ranges[p]  <= early_ranges[p];
      first_counted[p] <= early_counted[p];
    end
  end

  // Stage 2: the ACK walk and the checks

  // Extend the field tables to eight varints from every byte
  logic [6*56-1:0] after_five;
  logic [6*56-1:0] after_six;
  logic [6*56-1:0] after_seven;
  logic [6*56-1:0] after_eight;
  always_comb begin
    after_five  = next_field(first_after_four, first_size);
    after_six   = next_field(after_five, first_size);
    after_seven = next_field(after_six, first_size);
    after_eight = next_field(after_seven, first_size);
  end

  logic [3:0]  checking_outcome [32];
  logic [13:0] checking_end     [32];
  logic [4:0]  checking_header  [32];
  logic        checking_ack     [32];
  logic        checking_carries [32];
  logic        checking_equal   [32];
  logic        checking_short   [32];
  logic        checking_start   [32];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic        ecn;
      logic [2:0]  short_step;
      logic [1:0]  long_step;
      logic [5:0]  walk;
      logic signed [15:0] left;
      logic [15:0] header_part;
      logic [15:0] value_part;
      logic [15:0] left_part;
      logic [15:0] save_sum;
      logic [15:0] save_carry;
      logic [15:0] total;
      logic        short_packet;
      logic        fits;
      logic        short_frame;
      logic [14:0] frame_end;
      logic        pad;
      logic        whole;
      logic        use_remaining;

      // Split the ranges and ECN counts into a short step of up to four
      // varints and a long step of four or eight
      ecn = first_data[8*p];
      case ({ecn, first_ranges[p]})
        4'b0_001, 4'b0_011, 4'b0_101: short_step = 3'd2;
        4'b0_110:                     short_step = 3'd4;
        4'b1_000, 4'b1_010, 4'b1_100: short_step = 3'd3;
        4'b1_001, 4'b1_011:           short_step = 3'd1;
        default:                      short_step = 3'd0;
      endcase
      case ({ecn, first_ranges[p]})
        4'b0_010, 4'b0_011, 4'b1_001, 4'b1_010:           long_step = 2'd1;
        4'b0_100, 4'b0_101, 4'b0_110, 4'b1_011, 4'b1_100: long_step = 2'd2;
        default:                                          long_step = 2'd0;
      endcase

      // Take the short step from the tables at the first field
      case (short_step)
        3'd1:    walk = after_five[6*(p+1) +: 6];
        3'd2:    walk = after_six[6*(p+1) +: 6];
        3'd3:    walk = after_seven[6*(p+1) +: 6];
        3'd4:    walk = after_eight[6*(p+1) +: 6];
        default: walk = first_after_four[6*(p+1) +: 6];
      endcase

      // Take the long step from where the short one ended
      if (long_step == 2'd1) begin
        walk = table_at(first_after_four, walk, p + 5, p + 13);
      end else if (long_step == 2'd2) begin
        walk = table_at(after_eight, walk, p + 5, p + 9);
      end
      if (!first_counted[p] || first_ranges[p] > (ecn ? 3'd4 : 3'd6)) begin
        walk = BEYOND;
      end

      // Measure against the packet end from this position
      left         = 16'(first_left[p]);
      short_packet = (left < 16'sd17);
      frame_end    = 15'(p) + 15'(first_header[p]) + 15'(first_value[p]);

      // Compare the frame end with the packet end as one carry-save sum, so
      // that no adder stands in front of the comparison
      header_part = 16'(first_header[p]);
      value_part  = 16'(first_value[p]);
      left_part   = ~left;
      save_sum    = header_part ^ value_part ^ left_part;
      save_carry  = {(header_part[14:0] & value_part[14:0]) | (header_part[14:0] & left_part[14:0])
                     | (value_part[14:0] & left_part[14:0]), 1'b0};
      total       = save_sum + save_carry;
      fits        = total[15] & ~first_over[p];
      short_frame = (first_value[p][13:4] == 10'd0) & (6'(first_header[p]) + 6'(first_value[p][3:0]) <= 6'd12);
      checking_ack[p] = 1'b0;

      // Note whether a STREAM, CRYPTO or DATAGRAM frame carries data. A sized
      // frame that runs to the packet end has its header end as its end.
      if (first_to_end[p]) begin
        checking_carries[p] = fits & (header_part + value_part != left);
      end else begin
        checking_carries[p] = (first_value[p] != 14'd0) | first_over[p];
      end

      // Apply the checks in order; ACK frames finish in stage 3
      if (first_outcome[p] == OUTCOME_ENCODING || first_outcome[p] == OUTCOME_VIOLATION) begin
        checking_outcome[p] = first_outcome[p];
      end else if (first_outcome[p] == OUTCOME_PAD) begin
        checking_outcome[p] = OUTCOME_PAD;
      end else if (first_ack[p]) begin
        checking_outcome[p] = first_enabled[p] ? OUTCOME_ACK : OUTCOME_DROP;
        checking_ack[p]     = 1'b1;
      end else if (!first_sized[p]) begin
        checking_outcome[p] = short_packet ? OUTCOME_ENCODING : OUTCOME_EXCEPTION;
      end else if (!fits) begin
        checking_outcome[p] = OUTCOME_ENCODING;
      end else if (first_large[p]) begin
        checking_outcome[p] = OUTCOME_EXCEPTION;
      end else if (!first_enabled[p]) begin
        checking_outcome[p] = OUTCOME_DROP;
      end else if (first_outcome[p] == OUTCOME_CONTROL && !short_frame) begin
        checking_outcome[p] = OUTCOME_LONG;
      end else begin
        checking_outcome[p] = first_outcome[p];
      end

      // Give the frame end and header length. Errors and exceptions run to
      // the packet end with a header of one byte.
      pad           = (first_outcome[p] == OUTCOME_PAD);
      whole         = (first_outcome[p] == OUTCOME_ENCODING) | (first_outcome[p] == OUTCOME_VIOLATION)
                    | (~pad & ~checking_ack[p] & (~first_sized[p] | ~fits | first_large[p]));
      use_remaining = whole | first_to_end[p] | (pad & ~fits);
      // Mark an end at the packet end for stage 3. Every end other than an
      // ACK end lies within the packet, so only the ACK end is compared there.
      checking_equal[p] = ~checking_ack[p] & (use_remaining | (header_part + value_part == left));
      checking_short[p] = short_packet;
      checking_start[p] = (left > 16'sd0);

      if (checking_ack[p]) begin
        checking_end[p] = 14'(walk);
      end else if (use_remaining) begin
        checking_end[p] = first_remaining;
      end else begin
        checking_end[p] = frame_end[13:0];
      end
      if (checking_ack[p] || whole) begin
        checking_header[p] = 5'd1;
      end else if (pad && !fits) begin
        checking_header[p] = 5'(left);
      end else begin
        checking_header[p] = first_header[p];
      end
    end
  end

  // Hold the stage 2 results
  logic         second_last;
  logic [13:0]  second_offset;
  logic [13:0]  second_remaining;
  logic [1:0]   second_space;
  logic [15:0]  second_tag;
  logic [383:0] second_data;
  logic [3:0]   second_outcome [32];
  logic [13:0]  second_end     [32];
  logic [4:0]   second_header  [32];
  logic         second_ack     [32];
  logic         second_carries [32];
  logic         second_equal   [32];
  logic         second_short   [32];
  logic         second_start   [32];

  // Keep the low packet end bits and the far mark apart for each group of
  // eight positions, to keep their fanout off the ACK compares
  logic [5:0]   second_near    [4];
  logic         second_far     [4];

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      second_valid <= 1'b0;
    end else if (second_advance) begin
      second_valid <= first_valid;
    end
  end

  logic second_clock;
  qfp_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (second_advance & first_valid),
    .test_enable(scan_en),
    .gated_clk  (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_last      <= first_last;
    second_offset    <= first_offset;
    second_remaining <= first_remaining;
    second_space     <= first_space;
    second_tag       <= first_tag;
    second_data      <= first_data;
    for (int p = 0; p < 32; p++) begin
      second_outcome[p] <= checking_outcome[p];
      second_end[p]     <= checking_end[p];
      second_header[p]  <= checking_header[p];
      second_ack[p]     <= checking_ack[p];
      second_carries[p] <= checking_carries[p];
      second_equal[p]   <= checking_equal[p];
      second_short[p]   <= checking_short[p];
      second_start[p]   <= checking_start[p];
    end
  end

  for (genvar g = 0; g < 4; g++) begin : gen_near
    (* keep *) logic [5:0] near;
    (* keep *) logic       far;

    always_ff @(posedge second_clock) begin
      near <= first_remaining[5:0];
      far  <= (first_remaining >= 14'd64);
    end

    assign second_near[g] = near;
    assign second_far[g]  = far;
  end

  // Stage 3: ACK outcome, successors and queues

  logic [3:0]  final_outcome [32];
  logic [13:0] final_end     [32];
  logic [4:0]  final_header  [32];
  logic [13:0] final_length  [32];
  logic [5:0]  data_start    [32];
  logic        leaves        [32];
  logic [1:0]  payload_rest  [32];
  logic [6:0]  successor     [32];
  logic [5:0]  queue         [32];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [5:0]  ack_end;
      logic        past_reach;
      logic        past_packet;
      logic        at_packet;
      logic        clamped;
      logic [1:0]  payload;
      logic        whole;
      logic        has_data;

      // Finish the ACK checks from its end, which never passes byte 63
      ack_end          = second_end[p][5:0];
      past_reach       = (ack_end > 6'(p + 17));
      past_packet      = ~second_far[p / 8] & (ack_end > second_near[p / 8]);
      at_packet        = ~second_far[p / 8] & (ack_end == second_near[p / 8]);
      clamped          = second_ack[p] & (past_reach | past_packet);
      final_outcome[p] = second_outcome[p];
      final_end[p]     = clamped ? second_remaining : second_end[p];
      final_header[p]  = second_header[p];
      if (second_ack[p]) begin
        if (past_reach) begin
          final_outcome[p] = second_short[p] ? OUTCOME_ENCODING : OUTCOME_EXCEPTION;
        end else if (past_packet) begin
          final_outcome[p] = OUTCOME_ENCODING;
        end else if (second_outcome[p] == OUTCOME_ACK && ack_end > 6'(p + 12)) begin
          final_outcome[p] = OUTCOME_LONG;
          final_header[p]  = 5'(second_end[p] - 14'(p));
        end else begin
          final_header[p]  = 5'(second_end[p] - 14'(p));
        end
      end
      final_length[p] = final_end[p] - 14'(p);

      // Build the successor record: skips the next beat, leaves, next start.
      // A clamped end is the packet end, which always leaves.
      leaves[p]    = clamped | (second_end[p] >= 14'd32) | second_equal[p] | (second_ack[p] & at_packet);
      successor[p] = {clamped ? second_far[p / 8] : (second_end[p] >= 14'd64), leaves[p], final_end[p][4:0]};

      // Locate the payload
      whole = (final_outcome[p] == OUTCOME_LONG) | (final_outcome[p] == OUTCOME_EXCEPTION);
      case (final_outcome[p])
        OUTCOME_STREAM, OUTCOME_CRYPTO:                    payload = 2'd1;
        OUTCOME_DATAGRAM, OUTCOME_LONG, OUTCOME_EXCEPTION: payload = 2'd2;
        default:                                           payload = 2'd0;
      endcase
      // Frames sent whole always carry data from a start inside the packet
      data_start[p]   = whole ? 6'(p) : 6'(p) + 6'(final_header[p]);
      has_data        = (payload != 2'd0) & (whole | second_carries[p]);
      payload_rest[p] = (has_data && final_end[p] > 14'd32) ? payload : 2'd0;

      // Mark the queues written in this beat, ordered sd, sp, dd, dp, ack, ctl
      queue[p] = '0;
      case (final_outcome[p])
        OUTCOME_STREAM, OUTCOME_CRYPTO: begin
          queue[p][0] = 1'b1;
          queue[p][1] = has_data & ~data_start[p][5];
        end
        OUTCOME_DATAGRAM, OUTCOME_LONG, OUTCOME_EXCEPTION: begin
          queue[p][2] = 1'b1;
          queue[p][3] = has_data & ~data_start[p][5];
        end
        OUTCOME_ACK: begin
          queue[p][4] = 1'b1;
        end
        OUTCOME_CONTROL, OUTCOME_ENCODING, OUTCOME_VIOLATION: begin
          queue[p][5] = 1'b1;
        end
        default: begin
        end
      endcase
    end
  end

  // Follow each successor one more frame; a record that leaves is kept.
  // Select by the registered end, since it equals the successor whenever
  // the record stays in the beat.
  logic [6:0] second      [32];
  logic [5:0] queue_after [32];
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      second[p]      = '0;
      queue_after[p] = '0;
      for (int q = p + 1; q < 32; q++) begin
        if (second_end[p][4:0] == 5'(q)) begin
          second[p]      = second[p] | successor[q];
          queue_after[p] = queue_after[p] | queue[q];
        end
      end
      if (leaves[p]) begin
        second[p]      = successor[p];
        queue_after[p] = '0;
      end
    end
  end

  // Hold the decoded beat for the resolver
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      decode_valid <= 1'b0;
    end else if (decode_advance) begin
      decode_valid <= second_valid;
    end
  end

  logic decode_clock;
  qfp_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (decode_advance & second_valid),
    .test_enable(scan_en),
    .gated_clk  (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decode_last   <= second_last;
    decode_offset <= second_offset;
    decode_space  <= second_space;
    decode_tag    <= second_tag;
    decode_data   <= second_data;
    for (int p = 0; p < 32; p++) begin
      decode_start[p]                  <= second_start[p];
      decode_outcome[4*p +: 4]         <= final_outcome[p];
      decode_header[5*p +: 5]          <= final_header[p];
      decode_length[14*p +: 14]        <= final_length[p];
      decode_data_start[6*p +: 6]      <= data_start[p];
      decode_payload[2*p +: 2]         <= payload_rest[p];
      decode_queue[6*p +: 6]           <= queue[p];
      decode_queue_successor[6*p +: 6] <= queue_after[p];
      decode_successor[7*p +: 7]       <= successor[p];
      decode_second[7*p +: 7]          <= second[p];
    end
  end

endmodule
