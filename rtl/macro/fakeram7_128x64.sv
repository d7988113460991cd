// ============================================================================
// fakeram7_128x64.sv
// Simulation model of the 128 x 64 SRAM macro
// ============================================================================

// Read data is registered on the rising edge when ce_in is high and we_in
// low. A write leaves rd_out unchanged, as the macro's Liberty gives no
// write-through arc. The testbench can corrupt a stored word through
// stlb_sram_fault_pkg to model an upset.
module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [128];
  logic        upset;

  assign upset = stlb_sram_fault_pkg::armed && (wd_in == stlb_sram_fault_pkg::match_word);

  always_ff @(posedge clk) begin
    if (ce_in && we_in && upset) begin
      memory[addr_in] <= wd_in ^ stlb_sram_fault_pkg::flip_mask;
    end
    if (ce_in && we_in && !upset) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
