// Frame extraction slot

module qfp_extract_slot (
  input  logic         clk,
  input  logic         rst_logic,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [383:0] issue_data,
  input  logic [15:0]  issue_tag,
  input  logic [1:0]   issue_space,
  input  logic [13:0]  issue_offset,
  input  logic         start_valid,
  input  logic [4:0]   start_position,
  input  logic [3:0]   start_outcome,
  input  logic [13:0]  start_length,
  input  logic [4:0]   start_header,

  output logic [3:0]   result_write,
  output logic [127:0] result_data,
  output logic [4:0]   result_padding,
  output logic         result_drop
);

  localparam logic [3:0] PAD = 4'd0;
  localparam logic [3:0] STREAM = 4'd1;
  localparam logic [3:0] CRYPTO = 4'd2;
  localparam logic [3:0] DATAGRAM = 4'd3;
  localparam logic [3:0] ACK = 4'd4;
  localparam logic [3:0] CONTROL = 4'd5;
  localparam logic [3:0] LONG = 4'd6;
  localparam logic [3:0] EXCEPTION = 4'd7;
  localparam logic [3:0] ERROR_ENCODING = 4'd8;
  localparam logic [3:0] ERROR_VIOLATION = 4'd9;
  localparam logic [3:0] DROP = 4'd10;

  // Decode a QUIC variable-length integer, first byte in bits 7:0
  function automatic logic [61:0] varint(input logic [63:0] bytes);
    logic [61:0] value;
    case (bytes[7:6])
      2'd0: value = {56'd0, bytes[5:0]};
      2'd1: value = {48'd0, bytes[5:0], bytes[15:8]};
      2'd2: value = {32'd0, bytes[5:0], bytes[15:8], bytes[23:16], bytes[31:24]};
      default: value = {bytes[5:0], bytes[15:8], bytes[23:16], bytes[31:24],
                        bytes[39:32], bytes[47:40], bytes[55:48], bytes[63:56]};
    endcase
    return value;
  endfunction

  // Select the window in 8-byte steps
  logic         take;
  logic [191:0] coarse_window;

  assign take = issue_valid & start_valid;

  always_comb begin
    case (start_position[4:3])
      2'd0: coarse_window = issue_data[191:0];
      2'd1: coarse_window = issue_data[255:64];
      2'd2: coarse_window = issue_data[319:128];
      default: coarse_window = issue_data[383:192];
    endcase
  end

  // Register the coarse window
  logic         coarse_clk;
  logic         coarse_valid;
  logic [191:0] coarse_data;
  logic [2:0]   coarse_step;
  logic [3:0]   coarse_outcome;
  logic [13:0]  coarse_length;
  logic [4:0]   coarse_header;
  logic [15:0]  coarse_tag;
  logic [1:0]   coarse_space;
  logic [13:0]  coarse_offset;

  qfp_clock_gate u_coarse_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (coarse_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      coarse_valid <= 1'b0;
    end else begin
      coarse_valid <= take;
    end
  end

  always_ff @(posedge coarse_clk) begin
    coarse_data <= coarse_window;
    coarse_step <= start_position[2:0];
    coarse_outcome <= start_outcome;
    coarse_length <= start_length;
    coarse_header <= start_header;
    coarse_tag <= issue_tag;
    coarse_space <= issue_space;
    coarse_offset <= issue_offset + {9'd0, start_position};
  end

  // Select the reach in byte steps
  logic [135:0] fine_window;
  logic         carries_data;
  logic [13:0]  fine_length_next;

  always_comb begin
    case (coarse_step)
      3'd0: fine_window = coarse_data[135:0];
      3'd1: fine_window = coarse_data[143:8];
      3'd2: fine_window = coarse_data[151:16];
      3'd3: fine_window = coarse_data[159:24];
      3'd4: fine_window = coarse_data[167:32];
      3'd5: fine_window = coarse_data[175:40];
      3'd6: fine_window = coarse_data[183:48];
      default: fine_window = coarse_data[191:56];
    endcase
  end

  // Subtract the header where the length counts data only
  assign carries_data = (coarse_outcome == STREAM) | (coarse_outcome == CRYPTO) | (coarse_outcome == DATAGRAM);
  assign fine_length_next = carries_data ? coarse_length - {9'd0, coarse_header} : coarse_length;

  // Register the reach
  logic         fine_clk;
  logic         fine_valid;
  logic [135:0] reach;
  logic [3:0]   outcome;
  logic         crypto;
  logic [13:0]  length;
  logic [15:0]  tag;
  logic [1:0]   space;
  logic [13:0]  frame_offset;

  qfp_clock_gate u_fine_gate (
    .clk        (clk),
    .enable     (coarse_valid),
    .test_enable(scan_en),
    .gated_clk  (fine_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      fine_valid <= 1'b0;
    end else begin
      fine_valid <= coarse_valid;
    end
  end

  always_ff @(posedge fine_clk) begin
    reach <= fine_window;
    outcome <= coarse_outcome;
    crypto <= coarse_outcome == CRYPTO;
    length <= fine_length_next;
    tag <= coarse_tag;
    space <= coarse_space;
    frame_offset <= coarse_offset;
  end

  // Decode stream ID and offset
  logic [7:0]  frame_type;
  logic [45:0] stream_id;
  logic [63:0] offset_bytes;
  logic [47:0] offset_value;
  logic [47:0] stream_offset;

  assign frame_type = reach[7:0];
  assign stream_id = 46'(varint(reach[71:8]));

  // Decode CRYPTO a stage early, since it steers the wide offset select
  always_comb begin
    if (crypto) begin
      offset_bytes = reach[71:8];
    end else begin
      case (reach[15:14])
        2'd0: offset_bytes = reach[79:16];
        2'd1: offset_bytes = reach[87:24];
        2'd2: offset_bytes = reach[103:40];
        default: offset_bytes = reach[135:72];
      endcase
    end
  end

  assign offset_value = 48'(varint(offset_bytes));
  assign stream_offset = crypto | frame_type[2] ? offset_value : 48'd0;

  // Pick the descriptor kinds
  logic [2:0] stream_kind;
  logic [1:0] datagram_kind;

  always_comb begin
    if (outcome == STREAM) begin
      stream_kind = (space == 2'd1) ? 3'd1 : 3'd0;
    end else begin
      case (space)
        2'd0: stream_kind = 3'd2;
        2'd2: stream_kind = 3'd3;
        default: stream_kind = 3'd4;
      endcase
    end

    case (outcome)
      LONG: datagram_kind = 2'd3;
      EXCEPTION: datagram_kind = 2'd2;
      default: datagram_kind = (space == 2'd1) ? 2'd1 : 2'd0;
    endcase
  end

  // Keep entry bytes up to the frame length
  logic [95:0] entry_bytes;

  always_comb begin
    for (int i = 0; i < 12; i++) begin
      entry_bytes[8*i +: 8] = (length[3:0] > 4'(i)) ? reach[8*i +: 8] : 8'd0;
    end
  end

  // Format by outcome
  logic [3:0]   write_next;
  logic [127:0] data_next;
  logic [7:0]   error_code;

  assign error_code = (outcome == ERROR_ENCODING) ? 8'h07 : 8'h0a;

  always_comb begin
    write_next = 4'b0000;
    data_next = {96'd0, 14'd0, 2'd0, tag};
    case (outcome)
      STREAM, CRYPTO: begin
        write_next = 4'b0001;
        data_next = {stream_id & {46{outcome == STREAM}}, stream_offset, length,
                     frame_type[0] & (outcome == STREAM), stream_kind, tag};
      end
      DATAGRAM, LONG, EXCEPTION: begin
        write_next = 4'b0010;
        data_next = {96'd0, length, datagram_kind, tag};
      end
      ACK: begin
        write_next = 4'b0100;
        data_next = {entry_bytes, 8'd0, length[3:0], 2'b00, space, tag};
      end
      CONTROL: begin
        write_next = 4'b1000;
        data_next = {entry_bytes, 8'd0, length[3:0], 2'b00, space, tag};
      end
      ERROR_ENCODING, ERROR_VIOLATION: begin
        write_next = 4'b1000;
        data_next = {64'd0, 2'b00, frame_offset, frame_type, error_code, 8'd0, 4'd4, 2'b01, space, tag};
      end
      default: begin
      end
    endcase
  end

  // Register the result
  logic result_clk;

  qfp_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (fine_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      result_write <= 4'b0000;
      result_padding <= 5'd0;
      result_drop <= 1'b0;
    end else begin
      result_write <= write_next & {4{fine_valid}};
      result_padding <= (fine_valid && outcome == PAD) ? length[4:0] : 5'd0;
      result_drop <= fine_valid && outcome == DROP;
    end
  end

  always_ff @(posedge result_clk) begin
    result_data <= data_next;
  end

endmodule
