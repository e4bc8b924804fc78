// Payload realigner

module qfp_payload_realigner #(
  parameter bit HEADER = 1'b0
) (
  input  logic         clk,
  input  logic         rst_logic,
  input  logic         scan_en,

  input  logic         issue_valid,
  input  logic [255:0] issue_data,
  input  logic [1:0]   issue_space,
  input  logic [13:0]  issue_offset,
  input  logic         segment_valid,
  input  logic [5:0]   segment_low,
  input  logic [5:0]   segment_high,
  input  logic         segment_first,
  input  logic         segment_last,
  input  logic         segment_header,

  output logic         payload_write,
  output logic [255:0] payload_data
);

  // Mask the segment and track the fill level
  logic         take;
  logic [4:0]   fill;
  logic [4:0]   fill_start;
  logic [5:0]   count;
  logic [5:0]   total;
  logic [4:0]   rotate;
  logic [255:0] segment_bytes;
  logic [255:0] segment_rotate_1;
  logic [255:0] segment_rotate_2;

  assign take = issue_valid & segment_valid;
  assign fill_start = segment_first ? 5'd0 : fill;
  assign count = segment_high - segment_low;
  assign total = {1'b0, fill_start} + count;
  assign rotate = fill_start - segment_low[4:0];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      segment_bytes[8*i +: 8] = (6'(i) >= segment_low && 6'(i) < segment_high) ? issue_data[8*i +: 8] : 8'd0;
    end
  end

  // Rotate by the first two byte steps here, to leave the wide selects behind
  // the register only three levels
  assign segment_rotate_1 = rotate[0] ? {segment_bytes[247:0], segment_bytes[255:248]} : segment_bytes;
  assign segment_rotate_2 = rotate[1] ? {segment_rotate_1[239:0], segment_rotate_1[255:240]} : segment_rotate_1;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      fill <= 5'd0;
    end else if (take) begin
      fill <= segment_last ? 5'd0 : total[4:0];
    end
  end

  // Register the masked segment
  logic         align_clk;
  logic         align_valid;
  logic [255:0] align_data;
  logic [2:0]   align_rotate;
  logic [4:0]   align_fill;
  logic         align_full;
  logic         align_last;
  logic         align_spill;
  logic         align_header;
  logic [15:0]  align_position;
  logic [1:0]   align_space;

  qfp_clock_gate u_align_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gated_clk  (align_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= take;
    end
  end

  always_ff @(posedge align_clk) begin
    align_data <= segment_rotate_2;
    align_rotate <= rotate[4:2];
    align_fill <= fill_start;
    align_full <= total[5];
    align_last <= segment_last;
    align_spill <= total[5] & (total[4:0] != 5'd0);
    align_header <= HEADER & segment_first & segment_header;
    align_position <= {2'b00, issue_offset + {8'd0, segment_low}};
    align_space <= issue_space;
  end

  // Finish the rotation to the fill level
  logic [255:0] rotate_4;
  logic [255:0] rotate_8;
  logic [255:0] rotated;

  assign rotate_4 = align_rotate[0] ? {align_data[223:0], align_data[255:224]} : align_data;
  assign rotate_8 = align_rotate[1] ? {rotate_4[191:0], rotate_4[255:192]} : rotate_4;
  assign rotated = align_rotate[2] ? {rotate_8[127:0], rotate_8[255:128]} : rotate_8;

  // Merge with the partial beat
  logic [255:0] partial;
  logic [255:0] merged;
  logic [255:0] spill;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      if (5'(i) >= align_fill) begin
        merged[8*i +: 8] = rotated[8*i +: 8];
        spill[8*i +: 8] = 8'd0;
      end else begin
        merged[8*i +: 8] = partial[8*i +: 8];
        spill[8*i +: 8] = rotated[8*i +: 8];
      end
    end
  end

  logic partial_clk;

  qfp_clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (align_valid),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial <= align_full ? spill : merged;
  end

  // Order the beats of this cycle behind the held one
  logic         held_valid;
  logic [255:0] held_data;
  logic         header_valid;
  logic [255:0] header_beat;
  logic         merged_valid;
  logic         spill_valid;
  logic         write_next;
  logic [255:0] write_data_next;
  logic         hold_next;
  logic [255:0] hold_data_next;

  assign header_valid = align_valid & align_header;
  assign header_beat = {232'd0, align_position, 6'd0, align_space};
  assign merged_valid = align_valid & (align_full | align_last);
  assign spill_valid = align_valid & align_last & align_spill;

  always_comb begin
    write_next = held_valid | header_valid | merged_valid;
    hold_next = 1'b0;
    hold_data_next = merged;
    if (held_valid) begin
      write_data_next = held_data;
      hold_next = merged_valid;
    end else if (header_valid) begin
      write_data_next = header_beat;
      hold_next = merged_valid;
    end else begin
      write_data_next = merged;
      hold_next = spill_valid;
      hold_data_next = spill;
    end
  end

  // Register the output and held beats
  logic write_clk;
  logic hold_clk;

  qfp_clock_gate u_write_gate (
    .clk        (clk),
    .enable     (write_next),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  qfp_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (hold_next),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      payload_write <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      payload_write <= write_next;
      held_valid <= hold_next;
    end
  end

  always_ff @(posedge write_clk) begin
    payload_data <= write_data_next;
  end

  always_ff @(posedge hold_clk) begin
    held_data <= hold_data_next;
  end

  // Check that no cycle brings a third beat. A spill needs a partial first
  // segment, which drains the held beat, so only a header beat in the cycle
  // after the last segment of the frame before can cause it.
  always @(posedge clk) begin
    if (!rst_logic) begin
      assert ((held_valid + header_valid + merged_valid + spill_valid) <= 2)
        else $error("payload realigner overflow");
    end
  end

endmodule
