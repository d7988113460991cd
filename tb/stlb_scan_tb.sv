// ============================================================================
// stlb_scan_tb.sv
// Scan shift flush through every chain of a netlist
// ============================================================================

`timescale 1ns/1ps

// Compiled with SCAN_TOP for the stlb netlist, else for stlb_bank. The
// length of chain k comes as +length<k>=N; every SDFH flop shifts SI to QN
// inverted, so a chain of odd length returns the complement.
module stlb_scan_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 2;
`endif
  localparam int COMPARED  = 160;
  localparam real HALF     = 5.0;

  // Driven from the initial block, so that every gate sees a change at
  // time zero and leaves its unknown start value.
  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // ---------------------------------------------------------------- design
  // Only the clocks and scan ports are driven. Functional inputs float,
  // which the scan multiplexer of each flop hides while scan_en is high.
`ifdef SCAN_TOP
  stlb u_dut (
    .clk      (clk),
    .ring_clk (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  stlb_bank u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  // ---------------------------------------------------------------- pattern
  // A flush of 0011 first, then a 16-bit LFSR seeded by the chain number,
  // so that a chain longer or shorter than stated cannot match.
  int          length   [CHAINS];
  int          errors   [CHAINS];
  int          compared [CHAINS];
  logic [15:0] state    [CHAINS];
  bit          sent     [];
  int          cycles;
  int          longest = 0;
  int          failed  = 0;

  function automatic bit next_bit(input int chain, input int cycle);
    if (cycle < 16) begin
      return cycle[1];
    end
    state[chain] = {state[chain][14:0], state[chain][15] ^ state[chain][13] ^ state[chain][12] ^ state[chain][10]};
    return state[chain][0];
  endfunction

  // ---------------------------------------------------------------- shift
  // Outputs are sampled and inputs changed while the clock is low.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FLUSH FAIL: no length given for chain %0d", chain);
        $finish;
      end
      length[chain]   = given;
      longest         = (length[chain] > longest) ? length[chain] : longest;
      errors[chain]   = 0;
      compared[chain] = 0;
      state[chain]    = 16'hACE1 ^ (16'h1357 * chain[15:0]);
    end
    cycles  = longest + COMPARED;
    clk     = 1'b0;
    scan_en = 1'b1;
    sent   = new[CHAINS * cycles];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && compared[chain] < COMPARED) begin
          logic expected;
          expected = sent[chain * cycles + cycle - length[chain]] ^ (length[chain] % 2);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("scan-flush: chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle, scan_out[chain], expected);
            end
          end
        end
        sent[chain * cycles + cycle] = next_bit(chain, cycle);
        scan_in[chain] = sent[chain * cycles + cycle];
      end
      #(HALF) clk = 1'b1;
      #(HALF) clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] != 0 || compared[chain] != COMPARED) begin
        failed++;
        $display("scan-flush: chain %0d of %0d flops FAILED, %0d of %0d bits wrong",
                 chain, length[chain], errors[chain], compared[chain]);
      end else begin
        $display("scan-flush: chain %0d of %0d flops passed %0d bits (%0s)",
                 chain, length[chain], compared[chain], (length[chain] % 2) ? "inverted" : "true");
      end
    end
    if (failed != 0) begin
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN FLUSH PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
