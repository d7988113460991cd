// ============================================================================
// stlb_sram_fault_pkg.sv
// Upset injection controls for the SRAM model
// ============================================================================

// While armed, every write whose data equals match_word stores
// match_word ^ flip_mask instead, in every macro instance.
package stlb_sram_fault_pkg;

  logic        armed      = 1'b0;
  logic [63:0] match_word = 64'd0;
  logic [63:0] flip_mask  = 64'd0;

endpackage
