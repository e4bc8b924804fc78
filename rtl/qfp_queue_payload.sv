// Payload queue

module qfp_queue_payload #(
  parameter int WIDTH = 256
) (
  input  logic             clk,
  input  logic             rst_logic,
  input  logic             rst_ports,
  input  logic             scan_en,

  // Write port
  input  logic             write,
  input  logic [WIDTH-1:0] write_data,
  output logic             room,

  // Output port
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  localparam int DEPTH  = 128;
  localparam int BUFFER = 3;

  // Room limit
  // Room is one cycle old and writes never wait, so eight more beats must fit in
  // the macros even if none is read meanwhile.
  localparam int RAM_LIMIT = DEPTH - 9;

  logic [WIDTH-1:0] buffer [BUFFER];
  logic [1:0]       buffer_count;
  logic [1:0]       buffer_count_next;
  logic [1:0]       push_index;

  logic [6:0]       write_index;
  logic [6:0]       read_index;
  logic [7:0]       ram_count;
  logic [7:0]       ram_count_up;
  logic [7:0]       ram_count_down;
  logic             ram_one;
  logic             read_pending;
  logic             read_bank;

  logic             even_enable;
  logic             even_write;
  logic [5:0]       even_address;
  logic [WIDTH-1:0] even_read_data;
  logic             odd_enable;
  logic             odd_write;
  logic [5:0]       odd_address;
  logic [WIDTH-1:0] odd_read_data;

  logic             pop;
  logic             buffer_space;
  logic             ram_empty;
  logic [BUFFER-1:0] behind;
  logic             write_to_buffer;
  logic             write_to_ram;
  logic             read_wanted;
  logic             read_grant;
  logic             push;
  logic [WIDTH-1:0] push_data;

  // Route the write
  assign pop          = out_valid & out_ready;
  assign buffer_space = buffer_count != 2'(BUFFER);

  assign write_to_buffer = write & ram_empty & ~read_pending & buffer_space;
  assign write_to_ram    = write & ~write_to_buffer;

  // Schedule the read
  // Beats alternate between the macros, so a read yields only when the write goes
  // to the same macro, and the next cycle's pair no longer collides.
  assign read_wanted = ~ram_empty & ((buffer_count + 2'(read_pending)) < 2'(BUFFER));
  assign read_grant  = read_wanted & ~(write_to_ram & (write_index[0] == read_index[0]));

  assign even_write   = write_to_ram & ~write_index[0];
  assign even_enable  = even_write | (read_grant & ~read_index[0]);
  assign even_address = even_write ? write_index[6:1] : read_index[6:1];

  assign odd_write    = write_to_ram & write_index[0];
  assign odd_enable   = odd_write | (read_grant & read_index[0]);
  assign odd_address  = odd_write ? write_index[6:1] : read_index[6:1];

  // Pick the buffer's input
  assign push       = write_to_buffer | read_pending;
  assign push_index = buffer_count - 2'(pop);

  always_comb begin
    if (read_pending) begin
      push_data = read_bank ? odd_read_data : even_read_data;
    end else begin
      push_data = write_data;
    end
  end

  // Output buffer entries
  // Entry 0 drives the port, and a pop shifts the valid entries down by one. The
  // data select is a register of its own and the ready input reaches only the
  // clock gates, which keeps the port's input budget off the wide fanout.
  for (genvar i = 0; i < BUFFER; i++) begin : gen_buffer
    logic             load;
    logic             gated_clk;
    logic [WIDTH-1:0] entry;

    assign load = (pop & behind[i]) | (push & (push_index == 2'(i)));

    qfp_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    if (i < BUFFER - 1) begin : gen_shift_data
      always_ff @(posedge gated_clk) begin
        entry <= behind[i] ? buffer[i + 1] : push_data;
      end
    end else begin : gen_last_data
      always_ff @(posedge gated_clk) begin
        entry <= push_data;
      end
    end

    assign buffer[i] = entry;
  end

  assign out_data = buffer[0];

  // Update the counts
  // The macro count's next values are formed from the register alone, so the
  // read and write decisions only select among them.
  assign buffer_count_next = buffer_count - 2'(pop) + 2'(push);
  assign ram_count_up      = ram_count + 8'd1;
  assign ram_count_down    = ram_count - 8'd1;
  assign ram_one           = ram_count == 8'd1;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      buffer_count <= 2'd0;
      behind       <= '0;
      write_index  <= 7'd0;
      read_index   <= 7'd0;
      ram_count    <= 8'd0;
      ram_empty    <= 1'b1;
      read_pending <= 1'b0;
      room         <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      read_pending <= read_grant;

      for (int i = 0; i < BUFFER; i++) begin
        behind[i] <= (i < BUFFER - 1) && (buffer_count_next > 2'(i + 1));
      end

      if (write_to_ram && !read_grant) begin
        ram_count <= ram_count_up;
        ram_empty <= 1'b0;
      end else if (read_grant && !write_to_ram) begin
        ram_count <= ram_count_down;
        ram_empty <= ram_one;
      end

      room <= ram_count <= 8'(RAM_LIMIT);

      if (write_to_ram) begin
        write_index <= write_index + 7'd1;
      end

      if (read_grant) begin
        read_index <= read_index + 7'd1;
      end
    end
  end

  // Note the macro being read
  always_ff @(posedge clk) begin
    read_bank <= read_index[0];
  end

  // Drive the port valid
  // It falls one cycle before the logic resets, so no transfer meets the reset.
  always_ff @(posedge clk) begin
    if (rst_ports) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= buffer_count_next != 2'd0;
    end
  end

  // Macros
  qfp_sram_64x256 u_ram_even (
    .clk       (clk),
    .enable    (even_enable),
    .write     (even_write),
    .address   (even_address),
    .write_data(write_data),
    .read_data (even_read_data)
  );

  qfp_sram_64x256 u_ram_odd (
    .clk       (clk),
    .enable    (odd_enable),
    .write     (odd_write),
    .address   (odd_address),
    .write_data(write_data),
    .read_data (odd_read_data)
  );

endmodule
