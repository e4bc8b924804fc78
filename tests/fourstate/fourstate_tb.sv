// Four-state reset check

`timescale 1ns/1ps

module fourstate_tb;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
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

  integer       unknown = 0;
  integer       checked = 0;
  integer       accepted = 0;
  logic         skip_reset = 1'b0;

  always #0.5 clk = ~clk;
  always #2.5 ring_clk = ~ring_clk;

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

  // Check control outputs once both resets have acted
  task automatic check_controls(input string when);
    logic [7:0] controls;
    controls = {in_ready, valid, ring_out_valid};
    if (^controls === 1'bx) begin
      unknown = unknown + 1;
      if (unknown <= 5) begin
        $display("fourstate: unknown control output %s at %0t: in_ready %b valid %b ring_out_valid %b",
                 when, $time, in_ready, valid, ring_out_valid);
      end
    end
    checked = checked + 1;
  endtask

  initial begin
    void'($value$plusargs("skip_reset=%b", skip_reset));
    $display("fourstate: start, skip_reset %0d", skip_reset);

    // Apply both resets
    if (skip_reset) begin
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    $display("fourstate: resets released at %0t", $time);

    // Watch the outputs while the configuration loads
    repeat (200) begin
      @(negedge clk);
      check_controls("after reset");
    end

    // Read the identifier over the ring
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {6'd0, 3'd0, 7'h42, 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;

    // Send one PING packet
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

    // Watch the outputs while the frame drains
    repeat (100) begin
      @(negedge clk);
      check_controls("in traffic");
    end

    $display("fourstate: %0d samples, %0d with an unknown control output", checked, unknown);
    if (accepted == 0) begin
      $display("fourstate: the packet was never accepted");
    end
    if (unknown != 0 || accepted == 0) begin
      $display("FOURSTATE FAIL");
      $fatal(1, "unknown control outputs after reset");
    end
    $display("FOURSTATE PASS");
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #20000;
    $display("FOURSTATE FAIL: watchdog");
    $fatal(1, "watchdog");
  end

endmodule
