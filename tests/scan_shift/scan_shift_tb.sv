// Scan shift testbench for the stitched batfish_pme netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  parameter int CHAINS = 16;
  parameter int FLOPS = 1;
  parameter int WINDOW = 64;
  parameter int MARGIN = 64;

  localparam int MAX_CYCLES = FLOPS + WINDOW + MARGIN + 1;

  // Shift mode, both clocks at 10 ns and in phase
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  // Functional inputs are left floating. Through the SI path of a scan flop
  // they must never reach a scan_out.
  batfish_pme dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Sent and seen bits, one word a cycle
  logic [CHAINS-1:0] sent [0:MAX_CYCLES-1];
  logic [CHAINS-1:0] seen [0:MAX_CYCLES-1];

  int length [CHAINS];
  int first_error [CHAINS];
  int errors [CHAINS];
  int unknowns [CHAINS];
  int checked [CHAINS];
  bit found [CHAINS];

  logic [63:0] prbs_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic logic [63:0] prbs_next(logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic odd(int value);
    return value % 2 != 0;
  endfunction

  // Icarus 13 gets $isunknown wrong on a bit of an array word with a variable
  // index, so the test is spelled out
  function automatic bit unknown(logic value);
    return value !== 1'b0 && value !== 1'b1;
  endfunction

  // The window that starts at cycle start on one chain holds the first WINDOW
  // bits sent, inverted when start is odd
  function automatic bit window_matches(int chain, int start);
    for (int k = 0; k < WINDOW; k++) begin
      if (seen[start + k][chain] !== (sent[k][chain] ^ odd(start)))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  int cycle;
  int longest;
  int located;
  int located_flops;
  int bound;
  bit done;
  bit failed;
  int total;

  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
      first_error[c] = -1;
      errors[c] = 0;
      unknowns[c] = 0;
      checked[c] = 0;
      found[c] = 1'b0;
    end

    done = 1'b0;
    cycle = 0;
    while (!done) begin
      @(negedge clk);

      // Sample scan_out before the next bit goes in, so a chain of L flops
      // shows the bit sent at cycle t at cycle t + L
      seen[cycle] = scan_out;
      prbs_state = prbs_next(prbs_state);
      sent[cycle] = prbs_state[CHAINS-1:0];
      scan_in = sent[cycle];

      // Chain length from the first full window of the sequence
      for (int c = 0; c < CHAINS; c++) begin
        if (!found[c] && cycle - WINDOW + 1 >= 1) begin
          if (window_matches(c, cycle - WINDOW + 1)) begin
            found[c] = 1'b1;
            length[c] = cycle - WINDOW + 1;
          end
        end
      end

      // Every later bit of a located chain
      for (int c = 0; c < CHAINS; c++) begin
        if (found[c]) begin
          checked[c]++;
          if (seen[cycle][c] !== (sent[cycle - length[c]][c] ^ odd(length[c]))) begin
            errors[c]++;
            if (unknown(seen[cycle][c]))
              unknowns[c]++;
            if (first_error[c] < 0)
              first_error[c] = cycle;
          end
        end
      end

      // Stop once the longest chain has delivered WINDOW + MARGIN bits. A chain
      // not yet located can be at most as long as the flops left over by the
      // located ones, so the run ends there when a chain is broken.
      longest = 0;
      located = 0;
      located_flops = 0;
      for (int c = 0; c < CHAINS; c++) begin
        if (found[c]) begin
          located++;
          located_flops += length[c];
          if (length[c] > longest)
            longest = length[c];
        end
      end
      if (located == CHAINS)
        bound = longest;
      else
        bound = FLOPS - located_flops - (CHAINS - located - 1);
      if (bound < longest)
        bound = longest;
      if (cycle >= bound + WINDOW + MARGIN || cycle == MAX_CYCLES - 1)
        done = 1'b1;
      cycle++;
    end

    // Report
    failed = 1'b0;
    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!found[c]) begin
        failed = 1'b1;
        for (int t = cycle - WINDOW; t < cycle; t++) begin
          if (unknown(seen[t][c]))
            unknowns[c]++;
        end
        $display("chain %2d  FAIL  sequence not seen at scan_out[%0d] in %0d cycles (%0d of the last %0d bits unknown)",
                 c, c, cycle, unknowns[c], WINDOW);
      end else begin
        total += length[c];
        if (errors[c] != 0) begin
          failed = 1'b1;
          $display("chain %2d  FAIL  length %5d  %0d of %0d bits wrong (%0d unknown), first at cycle %0d",
                   c, length[c], errors[c], checked[c], unknowns[c], first_error[c]);
        end else begin
          $display("chain %2d  ok    length %5d  %s  %0d bits checked",
                   c, length[c], odd(length[c]) ? "inverting" : "in phase ", checked[c]);
        end
      end
    end

    $display("scan shift: %0d cycles, %0d flops in located chains, %0d scan flops in the netlist",
             cycle, total, FLOPS);
    if (located == CHAINS && total != FLOPS) begin
      failed = 1'b1;
      $display("scan shift: chain lengths add up to %0d, the netlist has %0d scan flops", total, FLOPS);
    end

    if (failed) begin
      $display("FAIL scan shift");
      $fatal(1, "scan shift check failed");
    end
    $display("PASS scan shift");
    $finish;
  end

endmodule
