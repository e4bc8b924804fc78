// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

  // Allow in_ready 100 ring_clk cycles after the later release. The interface bound of 12 ring_clk
  // plus 18 clk cycles holds only for a ring domain that already runs when rst_n rises.
  localparam time RISE_LIMIT = 500;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         clk_run = 1'b0;
  logic         ring_clk_run = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_sop = 1'b0;
  logic [13:0]  in_len = '0;
  logic [1:0]   in_space = '0;
  logic [15:0]  in_tag = '0;
  logic         ring_in_valid = 1'b0;
  logic [47:0]  ring_in_data = '0;
  logic [575:0] tx_in = '0;
  logic         ready = 1'b1;

  logic         in_ready;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [575:0] tx_out;
  logic [5:0]   valid;
  logic [127:0] sd_data;
  logic [255:0] sp_data;
  logic [31:0]  dd_data;
  logic [255:0] dp_data;
  logic [127:0] ack_data;
  logic [127:0] ctl_data;

  string        order = "together";
  string        phase = "in reset";
  logic         skip_reset = 1'b0;
  logic         watch = 1'b0;
  logic         released = 1'b0;
  logic         risen = 1'b0;
  time          release_time = 0;
  time          rise_time = 0;
  integer       unknown = 0;
  integer       early = 0;
  integer       checked = 0;
  integer       accepted = 0;
  integer       faults = 0;

  // Clocks
  always begin
    wait (clk_run);
    #0.5 clk = ~clk;
  end

  always begin
    wait (ring_clk_run);
    #2.5 ring_clk = ~ring_clk;
  end

  fetlar_qfp dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data       (in_data),
    .in_sop        (in_sop),
    .in_len        (in_len),
    .in_space      (in_space),
    .in_tag        (in_tag),
    .q_sd_valid    (valid[0]),
    .q_sd_ready    (ready),
    .q_sd_data     (sd_data),
    .q_sp_valid    (valid[1]),
    .q_sp_ready    (ready),
    .q_sp_data     (sp_data),
    .q_dd_valid    (valid[2]),
    .q_dd_ready    (ready),
    .q_dd_data     (dd_data),
    .q_dp_valid    (valid[3]),
    .q_dp_ready    (ready),
    .q_dp_data     (dp_data),
    .q_ack_valid   (valid[4]),
    .q_ack_ready   (ready),
    .q_ack_data    (ack_data),
    .q_ctl_valid   (valid[5]),
    .q_ctl_ready   (ready),
    .q_ctl_data    (ctl_data),
    .tx_in         (tx_in),
    .tx_out        (tx_out),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      ()
  );

  // Print a progress line
  task automatic report(input string message);
    $display("fourstate %s: %s", order, message);
  endtask

  // Count a failed check
  task automatic fault(input string message);
    faults = faults + 1;
    report(message);
  endtask

  // Start a clock
  task automatic start_clk;
    clk_run = 1'b1;
    report($sformatf("clk running from %0t", $time));
  endtask

  task automatic start_ring_clk;
    ring_clk_run = 1'b1;
    report($sformatf("ring_clk running from %0t", $time));
  endtask

  // Release ring_rst_n after a number of rising edges
  // Each release is driven at a falling edge, so that no rising edge samples it in the same step.
  task automatic release_ring(input integer edges);
    repeat (edges) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    report($sformatf("ring_rst_n released at %0t", $time));
  endtask

  // Release rst_n after a number of clk cycles
  task automatic release_clk_domain(input integer cycles);
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    report($sformatf("rst_n released at %0t", $time));
  endtask

  // Start watching the control outputs
  task automatic start_watch;
    watch = 1'b1;
    report($sformatf("both resets applied, watching the control outputs from %0t", $time));
  endtask

  // Check the control outputs
  task automatic check_controls;
    logic [7:0] controls;
    controls = {in_ready, valid, ring_out_valid};
    if (^controls === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5) begin
        report($sformatf("unknown control output %s at %0t: in_ready %b valid %b ring_out_valid %b",
                         phase, $time, in_ready, valid, ring_out_valid));
      end
    end
    checked = checked + 1;
  endtask

  // Sample at every falling edge of clk
  always @(negedge clk) begin
    if (watch) begin
      check_controls();

      // Hold in_ready at 0 until both resets end
      if (!released && in_ready === 1'b1) begin
        early = early + 1;
        if (early == 1) begin
          report($sformatf("in_ready is 1 at %0t, before both resets have ended", $time));
        end
      end

      // Note when in_ready first rises
      if (released && !risen && in_ready === 1'b1) begin
        risen = 1'b1;
        rise_time = $time;
        report($sformatf("in_ready rose at %0t, %0t after the later release", rise_time, rise_time - release_time));
      end
    end
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("order=%s", order));
    void'($value$plusargs("skip_reset=%b", skip_reset));
    report($sformatf("start, skip_reset %0d", skip_reset));

    // Apply both resets
    if (skip_reset) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end

    // Run the chosen power-up order
    if (order == "together") begin
      start_clk();
      start_ring_clk();
      release_ring(4);
      start_watch();
      release_clk_domain(20);
    end else if (order == "clk_first") begin
      start_clk();
      release_clk_domain(20);
      repeat (200) @(negedge clk);
      start_ring_clk();
      release_ring(3);
      start_watch();
    end else if (order == "ring_first") begin
      start_ring_clk();
      release_ring(4);
      repeat (20) @(negedge ring_clk);
      start_clk();

      // Count the four clk edges at which rst_n takes effect
      repeat (4) @(negedge clk);
      start_watch();
      release_clk_domain(16);
    end else begin
      $display("FOURSTATE FAIL %s: no such order, use together, clk_first or ring_first", order);
      $fatal(1, "unknown order");
    end
    released = 1'b1;
    release_time = $time;

    // Watch the outputs while the configuration loads
    phase = "after reset";
    repeat (400) @(negedge ring_clk);
    if (!risen) begin
      fault($sformatf("in_ready is not 1 at %0t, 400 ring_clk cycles after the later release", $time));
    end else if (rise_time - release_time > RISE_LIMIT) begin
      fault($sformatf("in_ready rose %0t after the later release, over the limit of %0t", rise_time - release_time, RISE_LIMIT));
    end

    // Read the identifier over the ring
    report("reading the identifier over the ring");
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {6'd0, 3'd0, 7'h42, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // Send one PING packet
    report("sending one PING packet");
    @(negedge clk);
    in_valid = 1'b1;
    in_sop = 1'b1;
    in_len = 14'd1;
    in_space = 2'd3;
    in_data = 256'h01;
    repeat (200) begin
      @(posedge clk);
      if (in_ready === 1'b1) begin
        accepted = accepted + 1;
      end
      @(negedge clk);
      if (accepted != 0) begin
        break;
      end
    end
    in_valid = 1'b0;
    in_sop = 1'b0;
    if (accepted == 0) begin
      fault("the packet was never accepted");
    end else begin
      report($sformatf("packet accepted at %0t", $time));
    end

    // Watch the outputs while the frame drains
    phase = "in traffic";
    repeat (100) @(negedge clk);

    report($sformatf("%0d samples, %0d with an unknown control output", checked, unknown));
    if (unknown != 0 || early != 0 || faults != 0) begin
      $display("FOURSTATE FAIL %s", order);
      $fatal(1, "control outputs wrong after reset");
    end
    $display("FOURSTATE PASS %s", order);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("FOURSTATE FAIL %s: watchdog at %0t", order, $time);
    $fatal(1, "watchdog");
  end

endmodule
