// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 32;
  parameter int LONGEST = 400;

  localparam int CYCLES = 2 * LONGEST + 8;

  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       chains [0:CHAINS-1];
  string             table_file;
  integer            compared = 0;
  integer            errors = 0;
  integer            chain_errors [0:CHAINS-1];

  // Run both clocks in phase at 10 ns
  always #5 begin
    clk = ~clk;
    ring_clk = ~ring_clk;
  end

  fetlar_qfp dut (
    .clk       (clk),
    .ring_clk  (ring_clk),
    .rst_n     (1'b1),
    .ring_rst_n(1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Give each chain its own pseudo-random pattern
  function automatic logic pattern(input int chain, input int cycle);
    logic [31:0] hash;
    hash = (cycle + 1) * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca6b;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    return hash[20];
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan-shift: FAIL no +chains table");
      $fatal(1, "no chain table");
    end
    $readmemh(table_file, chains);
    for (int c = 0; c < CHAINS; c++) begin
      chain_errors[c] = 0;
      if ($isunknown(chains[c])) begin
        $display("scan-shift: FAIL the table has no entry for chain %0d", c);
        $fatal(1, "short chain table");
      end
    end
    $display("scan-shift: %0d chains, longest %0d, %0d shift cycles", CHAINS, LONGEST, CYCLES);

    // Shift in and compare what comes out
    // A chain of length L shows at its output the bit applied L edges earlier, inverted where L is odd.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        int length;
        logic expected;
        length = chains[c][15:0];
        if (cycle >= length) begin
          expected = pattern(c, cycle - length) ^ chains[c][16];
          compared = compared + 1;
          if (scan_out[c] !== expected) begin
            errors = errors + 1;
            chain_errors[c] = chain_errors[c] + 1;
            if (errors <= 10) begin
              $display("scan-shift: chain %0d cycle %0d: scan_out %b, expected %b", c, cycle, scan_out[c], expected);
            end
          end
        end
        scan_in[c] = pattern(c, cycle);
      end
      if (cycle % 200 == 0) begin
        $display("scan-shift: cycle %0d, %0d bits compared, %0d errors", cycle, compared, errors);
      end
    end

    // Report
    for (int c = 0; c < CHAINS; c++) begin
      if (chain_errors[c] != 0) begin
        $display("scan-shift: chain %0d: %0d errors", c, chain_errors[c]);
      end
    end
    if (errors != 0 || compared == 0) begin
      $display("scan-shift: FAIL %0d of %0d bits wrong", errors, compared);
      $fatal(1, "scan shift failed");
    end
    $display("scan-shift: PASS %0d chains, %0d bits compared", CHAINS, compared);
    $finish;
  end

endmodule
