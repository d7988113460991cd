// ============================================================================
// stlb_l2_fill_pipe.sv
// Two register stages of the L2 fill bus
// ============================================================================

module stlb_l2_fill_pipe
  import stlb_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    in_valid,
  input  logic [L2_FILL_BITS-1:0] in_data,
  output logic                    out_valid,
  output logic [L2_FILL_BITS-1:0] out_data
);

  // ---------------------------------------------------------------- valid
  logic stage1_valid;
  logic stage2_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // ---------------------------------------------------------------- stage 1 data
  logic                    stage1_clk;
  logic [L2_FILL_BITS-1:0] stage1_data;

  stlb_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= in_data;
  end

  // ---------------------------------------------------------------- stage 2 data
  logic                    stage2_clk;
  logic [L2_FILL_BITS-1:0] stage2_data;

  stlb_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_data <= stage1_data;
  end

  assign out_valid = stage2_valid;
  assign out_data  = stage2_data;

endmodule
