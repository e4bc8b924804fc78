// Payload input port

module qfp_input (
  input  logic         clk,
  input  logic         rst_logic,
  input  logic         rst_ports,

  // Payload port
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         in_sop,
  input  logic [13:0]  in_len,
  input  logic [1:0]   in_space,
  input  logic [15:0]  in_tag,

  // Configuration
  input  logic         config_role,
  input  logic [4:0]   config_enable,
  input  logic         config_loaded,

  // Beat to the look-ahead
  input  logic         beat_advance,
  input  logic         beat_room_next,
  input  logic         skid_free_next,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic         beat_last,
  output logic [13:0]  beat_offset,
  output logic [13:0]  beat_remaining,
  output logic [1:0]   beat_space,
  output logic [15:0]  beat_tag,
  output logic         beat_role,
  output logic [4:0]   beat_enable,

  // Counter events
  output logic         event_packet,
  output logic         event_framing
);

  localparam int WIDTH = 256 + 1 + 14 + 2 + 16 + 1 + 5;

  // Load enable copies
  localparam int DATA_BITS       = 256;
  localparam int DATA_COPY_BITS  = 16;
  localparam int FIELD_COPY_BITS = 20;
  localparam int DATA_COPIES     = DATA_BITS / DATA_COPY_BITS;
  localparam int LOAD_COPIES     = DATA_COPIES + 2;

  // Input register

  // in_ready is set for every cycle in which the input register will move
  // on, so no skid buffer is needed. The register moves while it or a stage
  // after it is empty, and a beat dropped for a missing in_sop leaves it
  // empty.
  logic             hold_valid;
  logic [WIDTH-1:0] hold_word;
  logic [WIDTH-1:0] port_word;
  logic             take;
  logic             advance;
  logic             expect_next;
  logic             empty_next;
  logic             open_next;

  (* keep *) logic [LOAD_COPIES-1:0] load_word;

  assign port_word = {config_enable, config_role, in_tag, in_space, in_len, in_sop, in_data};
  assign take      = in_valid & in_ready;
  assign advance   = beat_advance | ~beat_valid;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      hold_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (advance) begin
        hold_valid <= take;
      end
      in_ready <= open_next;
    end
  end

  // Load on copies of in_ready, so that neither in_valid nor the in_ready pin
  // sees the wide select. in_ready implies advance, and hold_valid marks an
  // empty load. The copies have no reset (rst_ports covers rst_logic), which
  // also keeps synthesis from merging them with in_ready. A gated clock here
  // would race the pins in simulation. Each copy is written in a process of
  // its own, because synthesis folds equal bits of one register into a
  // single flip-flop despite the keep attribute.
  for (genvar c = 0; c < LOAD_COPIES; c++) begin : gen_load
    always_ff @(posedge clk) begin
      load_word[c] <= open_next;
    end
  end

  // Give each copy a slice of the word, because one enable for all 295 bits
  // is buffered as a long chain. The pins are ordered by byte along the west
  // edge, so a copy for every two bytes keeps its loads together.
  logic [WIDTH-1:0] load_bits;

  always_comb begin
    for (int b = 0; b < DATA_BITS; b++) begin
      load_bits[b] = load_word[b / DATA_COPY_BITS];
    end
    for (int b = DATA_BITS; b < WIDTH; b++) begin
      load_bits[b] = load_word[DATA_COPIES + (b - DATA_BITS) / FIELD_COPY_BITS];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < WIDTH; b++) begin
      if (load_bits[b]) begin
        hold_word[b] <= port_word[b];
      end
    end
  end

  // Packet framing

  logic [255:0] word_data;
  logic         word_sop;
  logic [13:0]  word_len;
  logic [1:0]   word_space;
  logic [15:0]  word_tag;
  logic         word_role;
  logic [4:0]   word_enable;

  assign {word_enable, word_role, word_tag, word_space, word_len, word_sop, word_data} = hold_word;

  logic        expect_first;
  logic [13:0] packet_offset;
  logic [13:0] packet_remaining;
  logic [1:0]  packet_space;
  logic [15:0] packet_tag;
  logic        packet_role;
  logic [4:0]  packet_enable;
  logic        starts_packet;
  logic        misframed;

  assign starts_packet = expect_first & word_sop;
  assign misframed     = hold_valid & expect_first & ~word_sop;

  // Take the packet context from a first beat, else from the packet in work
  assign beat_valid     = hold_valid & ~misframed;
  assign beat_data      = word_data;
  assign beat_offset    = starts_packet ? 14'd0       : packet_offset;
  assign beat_remaining = starts_packet ? word_len    : packet_remaining;
  assign beat_space     = starts_packet ? word_space  : packet_space;
  assign beat_tag       = starts_packet ? word_tag    : packet_tag;
  assign beat_role      = starts_packet ? word_role   : packet_role;
  assign beat_enable    = starts_packet ? word_enable : packet_enable;
  assign beat_last      = (beat_remaining <= 14'd32);

  // Step the framing state as each beat leaves
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      expect_first <= 1'b1;
    end else if (advance && beat_valid) begin
      expect_first <= beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && beat_valid) begin
      packet_offset    <= beat_offset + 14'd32;
      packet_remaining <= beat_remaining - 14'd32;
      packet_space     <= beat_space;
      packet_tag       <= beat_tag;
      packet_role      <= beat_role;
      packet_enable    <= beat_enable;
    end
  end

  // Open the port for the next cycle if the input register will then hold
  // no beat, counting a beat taken now that lacks in_sop where one is due
  // as none, or if a later stage will be empty. The skid's term comes from
  // the late hold, so it joins last.
  assign expect_next = beat_valid ? beat_last : expect_first;
  assign empty_next  = advance & (~take | (expect_next & ~in_sop));
  assign open_next   = ~rst_ports & config_loaded & (skid_free_next | beat_room_next | empty_next);

  // Report accepted packets and dropped beats
  always_ff @(posedge clk) begin
    if (rst_logic) begin
      event_packet  <= 1'b0;
      event_framing <= 1'b0;
    end else begin
      event_packet  <= advance & hold_valid & starts_packet;
      event_framing <= advance & misframed;
    end
  end

endmodule
