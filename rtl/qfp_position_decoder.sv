// Position decoder

module qfp_position_decoder (
  input  logic             clk,
  input  logic             rst_logic,
  input  logic             scan_en,
  input  logic             advance,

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
  output logic [32*6-1:0]  decode_queue,
  output logic [32*6-1:0]  decode_queue_successor,
  output logic [32*6-1:0]  decode_queue_second,
  output logic [32*24-1:0] decode_successor,
  output logic [32*24-1:0] decode_second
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

  // Frame classes
  localparam logic [2:0] CLASS_PAD      = 3'd0;
  localparam logic [2:0] CLASS_STREAM   = 3'd1;
  localparam logic [2:0] CLASS_CRYPTO   = 3'd2;
  localparam logic [2:0] CLASS_DATAGRAM = 3'd3;
  localparam logic [2:0] CLASS_ACK      = 3'd4;
  localparam logic [2:0] CLASS_CONTROL  = 3'd5;

  // Stage 1: field positions, values and the ACK field chain

  // Spread the view into bytes, zero past byte 47
  logic [7:0] view_byte [64];
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      view_byte[k] = (k < 48) ? view_data[8*(k % 48) +: 8] : 8'h00;
    end
  end

  // Decode a varint at every byte
  logic [1:0]  code          [64];
  logic [3:0]  hop           [64];
  logic [13:0] value         [56];
  logic        value_over    [56];
  logic        id_large      [56];
  logic        offset_large  [56];
  always_comb begin
    for (int k = 0; k < 64; k++) begin
      code[k] = view_byte[k][7:6];
      hop[k]  = 4'd1 << code[k];
    end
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
          value_over[k] = (|view_byte[k][5:0]) | (|view_byte[k+1]) | (|view_byte[k+2][7:6]);
        end
        default: begin
          value[k]      = {view_byte[k+6][5:0], view_byte[k+7]};
          value_over[k] = (|view_byte[k][5:0]) | (|view_byte[k+1]) | (|view_byte[k+2])
                        | (|view_byte[k+3]) | (|view_byte[k+4]) | (|view_byte[k+5])
                        | (|view_byte[k+6][7:6]);
        end
      endcase
      id_large[k]     = (code[k] == 2'd3) & ((|view_byte[k][5:0]) | (|view_byte[k+1]) | (|view_byte[k+2][7:6]));
      offset_large[k] = (code[k] == 2'd3) & ((|view_byte[k][5:0]) | (|view_byte[k+1]));
    end
  end

  // Look up the second field from every byte
  logic [4:0]  reach_second        [48];
  logic [13:0] value_second        [48];
  logic        value_over_second   [48];
  logic        offset_large_second [48];
  logic [7:0]  byte_second         [48];
  always_comb begin
    for (int k = 0; k < 48; k++) begin
      case (code[k])
        2'd0: begin
          reach_second[k]        = 5'd1 + 5'(hop[k+1]);
          value_second[k]        = value[k+1];
          value_over_second[k]   = value_over[k+1];
          offset_large_second[k] = offset_large[k+1];
          byte_second[k]         = view_byte[k+1];
        end
        2'd1: begin
          reach_second[k]        = 5'd2 + 5'(hop[k+2]);
          value_second[k]        = value[k+2];
          value_over_second[k]   = value_over[k+2];
          offset_large_second[k] = offset_large[k+2];
          byte_second[k]         = view_byte[k+2];
        end
        2'd2: begin
          reach_second[k]        = 5'd4 + 5'(hop[k+4]);
          value_second[k]        = value[k+4];
          value_over_second[k]   = value_over[k+4];
          offset_large_second[k] = offset_large[k+4];
          byte_second[k]         = view_byte[k+4];
        end
        default: begin
          reach_second[k]        = 5'd8 + 5'(hop[k+8]);
          value_second[k]        = value[k+8];
          value_over_second[k]   = value_over[k+8];
          offset_large_second[k] = offset_large[k+8];
          byte_second[k]         = view_byte[k+8];
        end
      endcase
    end
  end

  // Look up the third field from every byte
  logic [4:0]  reach_third      [40];
  logic [13:0] value_third      [40];
  logic        value_over_third [40];
  logic [7:0]  byte_third       [40];
  always_comb begin
    for (int k = 0; k < 40; k++) begin
      case (code[k])
        2'd0: begin
          reach_third[k]      = 5'd1 + reach_second[k+1];
          value_third[k]      = value_second[k+1];
          value_over_third[k] = value_over_second[k+1];
          byte_third[k]       = byte_second[k+1];
        end
        2'd1: begin
          reach_third[k]      = 5'd2 + reach_second[k+2];
          value_third[k]      = value_second[k+2];
          value_over_third[k] = value_over_second[k+2];
          byte_third[k]       = byte_second[k+2];
        end
        2'd2: begin
          reach_third[k]      = 5'd4 + reach_second[k+4];
          value_third[k]      = value_second[k+4];
          value_over_third[k] = value_over_second[k+4];
          byte_third[k]       = byte_second[k+4];
        end
        default: begin
          reach_third[k]      = 5'd8 + reach_second[k+8];
          value_third[k]      = value_second[k+8];
          value_over_third[k] = value_over_second[k+8];
          byte_third[k]       = byte_second[k+8];
        end
      endcase
    end
  end

  // Walk the field chain over the next 8 bytes from every byte.
  // window_node[k][d] marks a field start d bytes after k, and window_exit[k][m]
  // the first start past 8 bytes, at m in 9 to 16.
  logic [8:0]  window_node [49];
  logic [16:9] window_exit [49];
  always_comb begin
    for (int k = 0; k < 49; k++) begin
      window_node[k]    = '0;
      window_node[k][0] = 1'b1;
      for (int d = 1; d <= 8; d++) begin
        for (int h = 0; h < 4; h++) begin
          if ((1 << h) <= d) begin
            if (window_node[k][d - (1 << h)] && code[k + d - (1 << h)] == h[1:0]) begin
              window_node[k][d] = 1'b1;
            end
          end
        end
      end
      window_exit[k] = '0;
      for (int m = 9; m <= 16; m++) begin
        for (int h = 0; h < 4; h++) begin
          if (m - (1 << h) >= 0 && m - (1 << h) <= 8) begin
            if (window_node[k][m - (1 << h)] && code[k + m - (1 << h)] == h[1:0]) begin
              window_exit[k][m] = 1'b1;
            end
          end
        end
      end
    end
  end

  // Classify and size the frame at every position
  logic [2:0]  size_class      [32];
  logic        size_defined    [32];
  logic        size_allowed    [32];
  logic        size_enabled    [32];
  logic        size_sized      [32];
  logic        size_to_end     [32];
  logic        size_large      [32];
  logic        size_ack        [32];
  logic [4:0]  size_prefix     [32];
  logic [14:0] size_length     [32];
  logic [4:0]  size_padding    [32];
  logic [16:1] size_ack_node   [32];
  logic [4:0]  size_ack_fields [32];
  logic        size_ack_fits   [32];

  logic [2:0]  sizing_class      [32];
  logic        sizing_defined    [32];
  logic        sizing_allowed    [32];
  logic        sizing_enabled    [32];
  logic        sizing_sized      [32];
  logic        sizing_to_end     [32];
  logic        sizing_large      [32];
  logic        sizing_ack        [32];
  logic [4:0]  sizing_prefix     [32];
  logic [14:0] sizing_length     [32];
  logic [4:0]  sizing_padding    [32];
  logic [16:1] sizing_ack_node   [32];
  logic [4:0]  sizing_ack_fields [32];
  logic        sizing_ack_fits   [32];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [7:0]  frame_type;
      logic [3:0]  first_reach;
      logic [4:0]  second_reach;
      logic [4:0]  third_reach;
      logic [4:0]  prefix;
      logic [13:0] field_value;
      logic        field_over;
      logic [8:0]  field_extra;
      logic        any_space;
      logic        ack_space;
      logic        late_space;
      logic        other_space;
      logic [3:0]  ack_ranges;
      logic [4:0]  zero_run;
      logic        zero_open;

      frame_type   = view_byte[p];
      first_reach  = hop[p+1];
      second_reach = reach_second[p+1];
      third_reach  = reach_third[p+1];

      // Sort the type into its class and the packet types that allow it
      sizing_class[p]   = CLASS_CONTROL;
      sizing_defined[p] = 1'b1;
      sizing_to_end[p]  = 1'b0;
      sizing_ack[p]     = 1'b0;
      any_space         = 1'b0;
      ack_space         = 1'b0;
      late_space        = 1'b0;
      other_space       = 1'b0;
      prefix            = 5'd1;
      field_value       = '0;
      field_over        = 1'b0;
      field_extra       = '0;
      sizing_large[p]   = 1'b0;
      casez (frame_type)
        8'h00: begin
          sizing_class[p] = CLASS_PAD;
          any_space       = 1'b1;
        end
        8'h01, 8'h1e: begin
          any_space  = (frame_type == 8'h01);
          late_space = (frame_type == 8'h1e);
        end
        8'h02, 8'h03: begin
          sizing_class[p] = CLASS_ACK;
          sizing_ack[p]   = 1'b1;
          ack_space       = 1'b1;
        end
        8'h04: begin
          other_space = 1'b1;
          prefix      = 5'd1 + third_reach;
        end
        8'h05, 8'h11, 8'h15: begin
          other_space = 1'b1;
          prefix      = 5'd1 + second_reach;
        end
        8'h06: begin
          sizing_class[p] = CLASS_CRYPTO;
          ack_space       = 1'b1;
          prefix          = 5'd1 + second_reach;
          field_value     = value_second[p+1];
          field_over      = value_over_second[p+1];
          sizing_large[p] = offset_large[p+1];
        end
        8'h07: begin
          late_space  = 1'b1;
          prefix      = 5'd1 + 5'(first_reach);
          field_value = value[p+1];
          field_over  = value_over[p+1];
        end
        8'b0000_1???: begin
          sizing_class[p] = CLASS_STREAM;
          other_space     = 1'b1;
          case (frame_type[2:1])
            2'b00: begin
              prefix           = 5'd1 + 5'(first_reach);
              sizing_to_end[p] = 1'b1;
            end
            2'b01: begin
              prefix      = 5'd1 + second_reach;
              field_value = value_second[p+1];
              field_over  = value_over_second[p+1];
            end
            2'b10: begin
              prefix           = 5'd1 + second_reach;
              sizing_to_end[p] = 1'b1;
            end
            default: begin
              prefix      = 5'd1 + third_reach;
              field_value = value_third[p+1];
              field_over  = value_over_third[p+1];
            end
          endcase
          sizing_large[p] = id_large[p+1] | (frame_type[2] & offset_large_second[p+1]);
        end
        8'h10, 8'h12, 8'h13, 8'h14, 8'h16, 8'h17, 8'h19: begin
          other_space = 1'b1;
          prefix      = 5'd1 + 5'(first_reach);
        end
        8'h18: begin
          other_space = 1'b1;
          prefix      = 5'd2 + second_reach;
          field_extra = 9'(byte_third[p+1]) + 9'd16;
        end
        8'h1a, 8'h1b: begin
          other_space = (frame_type == 8'h1a);
          late_space  = (frame_type == 8'h1b);
          prefix      = 5'd9;
        end
        8'h1c: begin
          any_space   = 1'b1;
          prefix      = 5'd1 + third_reach;
          field_value = value_third[p+1];
          field_over  = value_over_third[p+1];
        end
        8'h1d: begin
          other_space = 1'b1;
          prefix      = 5'd1 + second_reach;
          field_value = value_second[p+1];
          field_over  = value_over_second[p+1];
        end
        8'h30: begin
          sizing_class[p]  = CLASS_DATAGRAM;
          other_space      = 1'b1;
          sizing_to_end[p] = 1'b1;
        end
        8'h31: begin
          sizing_class[p] = CLASS_DATAGRAM;
          other_space     = 1'b1;
          prefix          = 5'd1 + 5'(first_reach);
          field_value     = value[p+1];
          field_over      = value_over[p+1];
        end
        default: begin
          sizing_defined[p] = 1'b0;
        end
      endcase

      // Check the packet type and the endpoint role
      sizing_allowed[p] = any_space
                        | (ack_space & (view_space != 2'd1))
                        | (late_space & (view_space == 2'd3))
                        | (other_space & view_space[0]);
      if (view_role == 1'b0 && (frame_type == 8'h07 || frame_type == 8'h1e)) begin
        sizing_allowed[p] = 1'b0;
      end
      if (view_role == 1'b1 && view_space == 2'd1) begin
        sizing_allowed[p] = 1'b0;
      end

      // Look up the class enable
      case (sizing_class[p])
        CLASS_STREAM:   sizing_enabled[p] = view_enable[0];
        CLASS_CRYPTO:   sizing_enabled[p] = view_enable[1];
        CLASS_DATAGRAM: sizing_enabled[p] = view_enable[2];
        CLASS_ACK:      sizing_enabled[p] = view_enable[3];
        CLASS_CONTROL:  sizing_enabled[p] = view_enable[4];
        default:        sizing_enabled[p] = 1'b1;
      endcase

      // Add the data or the token to the sized prefix
      sizing_prefix[p] = prefix;
      sizing_sized[p]  = (prefix <= 5'd17);
      sizing_length[p] = 15'(prefix) + 15'(field_value) + 15'(field_extra);
      if (field_over) begin
        sizing_length[p][14] = 1'b1;
      end

      // Count the padding run, type byte included
      zero_run  = 5'd1;
      zero_open = 1'b1;
      for (int j = 1; j <= 16; j++) begin
        if (zero_open && view_byte[p+j] == 8'h00) begin
          zero_run = zero_run + 5'd1;
        end else begin
          zero_open = 1'b0;
        end
      end
      sizing_padding[p] = zero_run;

      // Mark the ACK field starts after the type byte
      sizing_ack_node[p] = '0;
      for (int y = 1; y <= 8; y++) begin
        sizing_ack_node[p][y] = window_node[p+1][y];
      end
      for (int y = 9; y <= 16; y++) begin
        sizing_ack_node[p][y] = window_exit[p+1][y];
        for (int z = 9; z < y; z++) begin
          if (window_exit[p+1][z] && window_node[p+1+z][y-z]) begin
            sizing_ack_node[p][y] = 1'b1;
          end
        end
      end

      // Count the fields the ACK needs, from its range count
      ack_ranges = value_third[p+1][3:0];
      if (frame_type[0]) begin
        sizing_ack_fields[p] = 5'd7 + {ack_ranges[3:0], 1'b0};
        sizing_ack_fits[p]   = ~value_over_third[p+1] & (value_third[p+1] <= 14'd4);
      end else begin
        sizing_ack_fields[p] = 5'd4 + {ack_ranges[3:0], 1'b0};
        sizing_ack_fits[p]   = ~value_over_third[p+1] & (value_third[p+1] <= 14'd6);
      end
    end
  end

  // Hold the sizing results
  logic        size_valid;
  logic        size_last;
  logic [13:0] size_offset;
  logic [13:0] size_remaining;
  logic [1:0]  size_space;
  logic [15:0] size_tag;
  logic [383:0] size_data;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      size_valid <= 1'b0;
    end else if (advance) begin
      size_valid <= view_valid;
    end
  end

  logic size_clock;
  qfp_clock_gate u_size_gate (
    .clk        (clk),
    .enable     (advance & view_valid),
    .test_enable(scan_en),
    .gated_clk  (size_clock)
  );

  always_ff @(posedge size_clock) begin
    size_last      <= view_last;
    size_offset    <= view_offset;
    size_remaining <= view_remaining;
    size_space     <= view_space;
    size_tag       <= view_tag;
    size_data      <= view_data;
    for (int p = 0; p < 32; p++) begin
      size_class[p]      <= sizing_class[p];
      size_defined[p]    <= sizing_defined[p];
      size_allowed[p]    <= sizing_allowed[p];
      size_enabled[p]    <= sizing_enabled[p];
      size_sized[p]      <= sizing_sized[p];
      size_to_end[p]     <= sizing_to_end[p];
      size_large[p]      <= sizing_large[p];
      size_ack[p]        <= sizing_ack[p];
      size_prefix[p]     <= sizing_prefix[p];
      size_length[p]     <= sizing_length[p];
      size_padding[p]    <= sizing_padding[p];
      size_ack_node[p]   <= sizing_ack_node[p];
      size_ack_fields[p] <= sizing_ack_fields[p];
      size_ack_fits[p]   <= sizing_ack_fits[p];
    end
  end

  // Stage 2: ACK length, checks and outcome

  logic [3:0]  checking_outcome [32];
  logic [13:0] checking_length  [32];
  logic [4:0]  checking_header  [32];

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [14:0] left;
      logic [16:0] rank;
      logic [4:0]  ack_end;
      logic        ack_sized;
      logic        sized;
      logic [14:0] length;
      logic        fits;
      logic [4:0]  padding;
      logic        short_frame;

      left = 15'(size_remaining) - 15'(p);

      // Find the end of the last ACK field by a running one-hot count
      rank      = 17'd1;
      ack_end   = '0;
      ack_sized = 1'b0;
      for (int y = 1; y <= 16; y++) begin
        if (size_ack_node[p][y]) begin
          rank = rank << 1;
        end
        if (size_ack_node[p][y] && rank[size_ack_fields[p]]) begin
          ack_end   = 5'(y);
          ack_sized = 1'b1;
        end
      end
      ack_sized = ack_sized & size_ack_fits[p];

      // Pick the sized length
      if (size_ack[p]) begin
        sized  = ack_sized;
        length = 15'(ack_end) + 15'd1;
      end else begin
        sized  = size_sized[p];
        length = size_length[p];
      end
      if (size_to_end[p]) begin
        fits = (15'(size_prefix[p]) <= left);
      end else begin
        fits = (length <= left);
      end
      padding = (15'(size_padding[p]) <= left) ? size_padding[p] : left[4:0];
      short_frame = (length <= 15'd12);

      // Apply the checks in order
      if (!size_defined[p]) begin
        checking_outcome[p] = OUTCOME_ENCODING;
      end else if (!size_allowed[p]) begin
        checking_outcome[p] = OUTCOME_VIOLATION;
      end else if (!sized && left < 15'd17) begin
        checking_outcome[p] = OUTCOME_ENCODING;
      end else if (!sized) begin
        checking_outcome[p] = OUTCOME_EXCEPTION;
      end else if (!fits) begin
        checking_outcome[p] = OUTCOME_ENCODING;
      end else if (size_large[p]) begin
        checking_outcome[p] = OUTCOME_EXCEPTION;
      end else if (size_class[p] == CLASS_PAD) begin
        checking_outcome[p] = OUTCOME_PAD;
      end else if (!size_enabled[p]) begin
        checking_outcome[p] = OUTCOME_DROP;
      end else begin
        case (size_class[p])
          CLASS_STREAM:   checking_outcome[p] = OUTCOME_STREAM;
          CLASS_CRYPTO:   checking_outcome[p] = OUTCOME_CRYPTO;
          CLASS_DATAGRAM: checking_outcome[p] = OUTCOME_DATAGRAM;
          CLASS_ACK:      checking_outcome[p] = short_frame ? OUTCOME_ACK : OUTCOME_LONG;
          default:        checking_outcome[p] = short_frame ? OUTCOME_CONTROL : OUTCOME_LONG;
        endcase
      end

      // Give the frame and header lengths
      case (checking_outcome[p])
        OUTCOME_PAD: begin
          checking_length[p] = 14'(padding);
          checking_header[p] = padding;
        end
        OUTCOME_EXCEPTION, OUTCOME_ENCODING, OUTCOME_VIOLATION: begin
          checking_length[p] = left[13:0];
          checking_header[p] = 5'd1;
        end
        default: begin
          checking_length[p] = size_to_end[p] ? left[13:0] : length[13:0];
          checking_header[p] = size_ack[p] ? length[4:0] : size_prefix[p];
        end
      endcase
    end
  end

  // Hold the checked outcomes
  logic        check_valid;
  logic        check_last;
  logic [13:0] check_offset;
  logic [13:0] check_remaining;
  logic [1:0]  check_space;
  logic [15:0] check_tag;
  logic [383:0] check_data;
  logic [3:0]  check_outcome [32];
  logic [13:0] check_length  [32];
  logic [4:0]  check_header  [32];

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      check_valid <= 1'b0;
    end else if (advance) begin
      check_valid <= size_valid;
    end
  end

  logic check_clock;
  qfp_clock_gate u_check_gate (
    .clk        (clk),
    .enable     (advance & size_valid),
    .test_enable(scan_en),
    .gated_clk  (check_clock)
  );

  always_ff @(posedge check_clock) begin
    check_last      <= size_last;
    check_offset    <= size_offset;
    check_remaining <= size_remaining;
    check_space     <= size_space;
    check_tag       <= size_tag;
    check_data      <= size_data;
    for (int p = 0; p < 32; p++) begin
      check_outcome[p] <= checking_outcome[p];
      check_length[p]  <= checking_length[p];
      check_header[p]  <= checking_header[p];
    end
  end

  // Stage 3: successors, queues and second successors

  logic [23:0] successor [32];
  logic [5:0]  queue     [32];
  logic [23:0] second    [32];
  logic [5:0]  queue_successor [32];
  logic [5:0]  queue_second    [32];

  // Build each position's successor record
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      logic [14:0] next;
      logic        leaves;
      logic [1:0]  payload;
      logic [5:0]  data_start;
      logic        has_data;
      logic        data_here;
      logic        whole;
      logic [13:0] carry;

      next   = 15'(p) + 15'(check_length[p]);
      leaves = (next >= 15'd32) | (next >= 15'(check_remaining));
      whole  = (check_outcome[p] == OUTCOME_LONG) | (check_outcome[p] == OUTCOME_EXCEPTION);
      case (check_outcome[p])
        OUTCOME_STREAM, OUTCOME_CRYPTO:                       payload = 2'd1;
        OUTCOME_DATAGRAM, OUTCOME_LONG, OUTCOME_EXCEPTION:    payload = 2'd2;
        default:                                              payload = 2'd0;
      endcase
      data_start = whole ? 6'(p) : 6'(p) + 6'(check_header[p]);
      has_data   = (payload != 2'd0) & (next > 15'(data_start));
      data_here  = has_data & (data_start < 6'd32);

      // Keep the skip into the next beat for frames that leave this one
      carry = next[13:0] - 14'd32;
      successor[p] = '0;
      if (leaves) begin
        successor[p][13:0] = carry;
        successor[p][14]   = 1'b1;
        successor[p][15]   = (next >= 15'd64);
        if (has_data && next > 15'd32) begin
          successor[p][17:16] = payload;
          successor[p][22:18] = data_start[5] ? data_start[4:0] : 5'd0;
          successor[p][23]    = data_start[5];
        end
      end else begin
        successor[p][4:0] = next[4:0];
      end

      // Mark the queues written in this beat, ordered sd, sp, dd, dp, ack, ctl
      queue[p] = '0;
      case (check_outcome[p])
        OUTCOME_STREAM, OUTCOME_CRYPTO: begin
          queue[p][0] = 1'b1;
          queue[p][1] = data_here;
        end
        OUTCOME_DATAGRAM, OUTCOME_LONG, OUTCOME_EXCEPTION: begin
          queue[p][2] = 1'b1;
          queue[p][3] = data_here;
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

  // Follow each successor one more frame
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      second[p]          = successor[p];
      queue_successor[p] = '0;
      if (!successor[p][14]) begin
        second[p] = '0;
        for (int q = p + 1; q < 32; q++) begin
          if (successor[p][4:0] == 5'(q)) begin
            second[p]          = second[p] | successor[q];
            queue_successor[p] = queue_successor[p] | queue[q];
          end
        end
      end
    end
  end

  // Take the queues of the second successor from the successor's own
  always_comb begin
    for (int p = 0; p < 32; p++) begin
      queue_second[p] = '0;
      if (!successor[p][14]) begin
        for (int q = p + 1; q < 32; q++) begin
          if (successor[p][4:0] == 5'(q)) begin
            queue_second[p] = queue_second[p] | queue_successor[q];
          end
        end
      end
    end
  end

  // Hold the decoded beat for the resolver
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      decode_valid <= 1'b0;
    end else if (advance) begin
      decode_valid <= check_valid;
    end
  end

  logic decode_clock;
  qfp_clock_gate u_decode_gate (
    .clk        (clk),
    .enable     (advance & check_valid),
    .test_enable(scan_en),
    .gated_clk  (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decode_last   <= check_last;
    decode_offset <= check_offset;
    decode_space  <= check_space;
    decode_tag    <= check_tag;
    decode_data   <= check_data;
    for (int p = 0; p < 32; p++) begin
      decode_start[p]                   <= (15'(p) < 15'(check_remaining));
      decode_outcome[4*p +: 4]          <= check_outcome[p];
      decode_length[14*p +: 14]         <= check_length[p];
      decode_header[5*p +: 5]           <= check_header[p];
      decode_queue[6*p +: 6]            <= queue[p];
      decode_queue_successor[6*p +: 6]  <= queue_successor[p];
      decode_queue_second[6*p +: 6]     <= queue_second[p];
      decode_successor[24*p +: 24]      <= successor[p];
      decode_second[24*p +: 24]         <= second[p];
    end
  end

endmodule
