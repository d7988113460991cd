// ============================================================================
// bank_sweep_gate_sram.sv
// SRAM macro with free read data, driven by one free word
// ============================================================================

// The read word is a free value in every step, so the proof holds for any
// macro content. It is driven by a wire of its own rather than left
// undriven, so that a reference from the harness reads the same value as
// the bank.
module fakeram7_128x64 (
  input  wire        clk,
  input  wire        ce_in,
  input  wire        we_in,
  input  wire [6:0]  addr_in,
  input  wire [63:0] wd_in,
  output wire [63:0] rd_out
);

  (* anyseq *) wire [63:0] free_word;

  assign rd_out = free_word;

endmodule
