// Entry queue

module qfp_queue_entry #(
  parameter int WIDTH       = 128,
  parameter int MACRO_WIDTH = 128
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

  localparam int DEPTH   = 256;
  localparam int BUFFER  = 4;
  localparam int STAGING = 6;

  // Room limits
  // Room is one cycle old, and eight writes at one a cycle can meet a macro that
  // takes the staging's head only every other cycle. The staging then peaks four
  // above where it started, so room needs at most one entry in it a cycle earlier.
  localparam int BACKING_LIMIT = DEPTH - 9;
  localparam int STAGING_LIMIT = 1;

  logic [WIDTH-1:0] buffer [BUFFER];
  logic [2:0]       buffer_count;
  logic [2:0]       buffer_count_next;
  logic [2:0]       push_index;

  logic [WIDTH-1:0] staging [STAGING];
  logic [WIDTH-1:0] staging_head;
  logic [STAGING-1:0] staging_write_select;
  logic [STAGING-1:0] staging_read_select;
  logic [2:0]       staging_count;
  logic [2:0]       staging_count_up;
  logic [2:0]       staging_count_down;

  logic [7:0]       ram_write_address;
  logic [7:0]       ram_read_address;
  logic [8:0]       ram_count;
  logic [8:0]       ram_count_up;
  logic [8:0]       ram_count_down;
  logic             read_pending;
  logic             last_read;

  logic             ram_enable;
  logic             ram_write;
  logic [7:0]       ram_address;
  logic [WIDTH-1:0] ram_read_data;

  logic             pop;
  logic             buffer_space;
  logic             ram_empty;
  logic             staging_empty;
  logic [BUFFER-1:0] behind;
  logic             write_to_buffer;
  logic             write_to_staging;
  logic             staging_to_buffer;
  logic             read_wanted;
  logic             write_wanted;
  logic             read_grant;
  logic             write_grant;
  logic             staging_pop;
  logic             push;
  logic [WIDTH-1:0] push_data;

  // Route the write
  assign pop           = out_valid & out_ready;
  assign buffer_space  = buffer_count != 3'(BUFFER);

  assign write_to_buffer   = write & staging_empty & ram_empty & ~read_pending & buffer_space;
  assign write_to_staging  = write & ~write_to_buffer;
  assign staging_to_buffer = ~staging_empty & ram_empty & ~read_pending & buffer_space;

  // Share the macro port
  // Under contention reads and writes alternate, so the reader keeps every other cycle.
  assign read_wanted  = ~ram_empty & ((buffer_count + 3'(read_pending)) < 3'(BUFFER));
  assign write_wanted = ~staging_empty & ~staging_to_buffer;
  assign read_grant   = read_wanted & (~write_wanted | ~last_read);
  assign write_grant  = write_wanted & ~read_grant;
  assign staging_pop  = staging_to_buffer | write_grant;

  assign ram_enable  = read_grant | write_grant;
  assign ram_write   = write_grant;
  assign ram_address = write_grant ? ram_write_address : ram_read_address;

  // Pick the buffer's input
  assign push       = write_to_buffer | staging_to_buffer | read_pending;
  assign push_index = buffer_count - 3'(pop);

  always_comb begin
    if (read_pending) begin
      push_data = ram_read_data;
    end else if (staging_to_buffer) begin
      push_data = staging_head;
    end else begin
      push_data = write_data;
    end
  end

  // Staging entries
  for (genvar i = 0; i < STAGING; i++) begin : gen_staging
    logic             load;
    logic             gated_clk;
    logic [WIDTH-1:0] entry;

    assign load = write_to_staging & staging_write_select[i];

    qfp_clock_gate u_gate (
      .clk        (clk),
      .enable     (load),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry <= write_data;
    end

    assign staging[i] = entry;
  end

  // Select the head with a one-hot pointer, since it feeds both the macro and
  // the output buffer in the same cycle
  always_comb begin
    staging_head = '0;
    for (int i = 0; i < STAGING; i++) begin
      staging_head = staging_head | (staging[i] & {WIDTH{staging_read_select[i]}});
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

    assign load = (pop & behind[i]) | (push & (push_index == 3'(i)));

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
  // The next values of the staging and macro counts are formed from the
  // registers alone, so the read and write decisions only select among them.
  assign buffer_count_next  = buffer_count - 3'(pop) + 3'(push);
  assign staging_count_up   = staging_count + 3'd1;
  assign staging_count_down = staging_count - 3'd1;
  assign ram_count_up       = ram_count + 9'd1;
  assign ram_count_down     = ram_count - 9'd1;

  always_ff @(posedge clk) begin
    if (rst_logic) begin
      buffer_count         <= 3'd0;
      behind               <= '0;
      staging_count        <= 3'd0;
      staging_empty        <= 1'b1;
      staging_write_select <= STAGING'(1);
      staging_read_select  <= STAGING'(1);
      ram_count            <= 9'd0;
      ram_empty            <= 1'b1;
      ram_write_address    <= 8'd0;
      ram_read_address     <= 8'd0;
      read_pending         <= 1'b0;
      last_read            <= 1'b0;
      room                 <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      read_pending <= read_grant;
      last_read    <= read_grant;
      room         <= ({1'b0, ram_count} + 10'(staging_count) <= 10'(BACKING_LIMIT))
                    & (staging_count <= 3'(STAGING_LIMIT));

      for (int i = 0; i < BUFFER; i++) begin
        behind[i] <= (i < BUFFER - 1) && (buffer_count_next > 3'(i + 1));
      end

      if (write_to_staging && !staging_pop) begin
        staging_count <= staging_count_up;
        staging_empty <= 1'b0;
      end else if (staging_pop && !write_to_staging) begin
        staging_count <= staging_count_down;
        staging_empty <= staging_count == 3'd1;
      end

      if (write_grant && !read_grant) begin
        ram_count <= ram_count_up;
        ram_empty <= 1'b0;
      end else if (read_grant && !write_grant) begin
        ram_count <= ram_count_down;
        ram_empty <= ram_count == 9'd1;
      end

      if (write_to_staging) begin
        staging_write_select <= {staging_write_select[STAGING-2:0], staging_write_select[STAGING-1]};
      end

      if (staging_pop) begin
        staging_read_select <= {staging_read_select[STAGING-2:0], staging_read_select[STAGING-1]};
      end

      if (write_grant) begin
        ram_write_address <= ram_write_address + 8'd1;
      end

      if (read_grant) begin
        ram_read_address <= ram_read_address + 8'd1;
      end
    end
  end

  // Drive the port valid
  // It falls one cycle before the logic resets, so no transfer meets the reset.
  always_ff @(posedge clk) begin
    if (rst_ports) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= buffer_count_next != 3'd0;
    end
  end

  // Macros
  if (MACRO_WIDTH == 64) begin : gen_macro
    qfp_sram_256x64 u_ram_low (
      .clk       (clk),
      .enable    (ram_enable),
      .write     (ram_write),
      .address   (ram_address),
      .write_data(staging_head[63:0]),
      .read_data (ram_read_data[63:0])
    );

    qfp_sram_256x64 u_ram_high (
      .clk       (clk),
      .enable    (ram_enable),
      .write     (ram_write),
      .address   (ram_address),
      .write_data(staging_head[127:64]),
      .read_data (ram_read_data[127:64])
    );
  end else if (MACRO_WIDTH == 32) begin : gen_macro
    qfp_sram_256x32 u_ram (
      .clk       (clk),
      .enable    (ram_enable),
      .write     (ram_write),
      .address   (ram_address),
      .write_data(staging_head),
      .read_data (ram_read_data)
    );
  end else begin : gen_macro
    qfp_sram_256x128 u_ram (
      .clk       (clk),
      .enable    (ram_enable),
      .write     (ram_write),
      .address   (ram_address),
      .write_data(staging_head),
      .read_data (ram_read_data)
    );
  end

endmodule
