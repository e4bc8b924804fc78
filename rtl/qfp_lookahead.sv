// Look-ahead stage

module qfp_lookahead (
  input  logic         clk,
  input  logic         rst_logic,
  input  logic         scan_en,

  // Stage enables and room
  input  logic         view_advance,
  input  logic         view_room_next,
  output logic         beat_advance,
  output logic         beat_room_next,

  // Beat from the input port
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic         beat_last,
  input  logic [13:0]  beat_offset,
  input  logic [13:0]  beat_remaining,
  input  logic [1:0]   beat_space,
  input  logic [15:0]  beat_tag,
  input  logic         beat_role,
  input  logic [4:0]   beat_enable,

  // View to the position decoder
  output logic         view_valid,
  output logic [383:0] view_data,
  output logic         view_last,
  output logic [13:0]  view_offset,
  output logic [13:0]  view_remaining,
  output logic [1:0]   view_space,
  output logic [15:0]  view_tag,
  output logic         view_role,
  output logic [4:0]   view_enable
);

  logic         held_valid;
  logic [255:0] held_data;
  logic [15:0]  held_reach;
  logic         held_advance;
  logic         held_moves;
  logic         held_valid_next;
  logic         load;
  logic         held_clock;

  // Clear the bytes past the packet end, and mark those of the next beat
  logic [255:0] beat_masked;
  logic [15:0]  beat_reach;
  always_comb begin
    for (int j = 0; j < 32; j++) begin
      beat_masked[8*j +: 8] = (14'(j) < beat_remaining) ? beat_data[8*j +: 8] : 8'h00;
    end
    for (int j = 0; j < 16; j++) begin
      beat_reach[j] = (14'(j + 32) < beat_remaining);
    end
  end

  // Take every beat from the input, and give up the held one once its
  // successor is here or it ends its packet. The stage moves while it or a
  // stage after it is empty.
  assign view_valid      = held_valid & (view_last | beat_valid);
  assign held_advance    = view_advance | ~held_valid;
  assign held_moves      = held_advance & (beat_valid | view_valid);
  assign load            = held_advance & beat_valid;
  assign held_valid_next = held_moves ? beat_valid : held_valid;
  assign beat_advance    = held_advance;
  assign beat_room_next  = view_room_next | ~held_valid_next;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      held_valid <= 1'b0;
    end else if (held_moves) begin
      held_valid <= beat_valid;
    end
  end

  qfp_clock_gate u_held_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_data      <= beat_masked;
    held_reach     <= beat_reach;
    view_last      <= beat_last;
    view_offset    <= beat_offset;
    view_remaining <= beat_remaining;
    view_space     <= beat_space;
    view_tag       <= beat_tag;
    view_role      <= beat_role;
    view_enable    <= beat_enable;
  end

  // Append the first 16 bytes of the next beat
  always_comb begin
    view_data[255:0] = held_data;
    for (int j = 0; j < 16; j++) begin
      view_data[256 + 8*j +: 8] = held_reach[j] ? beat_data[8*j +: 8] : 8'h00;
    end
  end

endmodule
