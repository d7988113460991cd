// ============================================================================
// formal_clocks_free.sv
// Free clk and ring_clk for the ring proofs
// ============================================================================

// Both clocks are free in every formal step, so any ratio and phase can
// occur. The ring proofs hold only at the functional ratio and must fail here.
module ring_clocks (
  input  logic start,
  input  logic stretch,
  output logic clk,
  output logic ring_clk
);

  (* anyseq *) logic free_clk;
  (* anyseq *) logic free_ring_clk;

  assign clk      = free_clk;
  assign ring_clk = free_ring_clk;

endmodule
