// ============================================================================
// stlb_valid_array.sv
// Valid flops, 128 rows by WAYS, row clock gates
// ============================================================================

module stlb_valid_array
  import stlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // ---------------------------------------------------------------- row read
  input  logic [SET_BITS-1:0] read_set,
  input  logic                c2_same_c4,
  input  logic                c3_same_c4,
  output logic [WAYS-1:0]     c3_row,
  output logic [WAYS-1:0]     c3_current_row,

  // ---------------------------------------------------------------- row update at C4
  input  logic                update,
  input  logic [SET_BITS-1:0] update_set,
  input  logic [WAYS-1:0]     clear_ways,
  input  logic [WAYS-1:0]     set_ways,
  input  logic                clear_all
);

  // ---------------------------------------------------------------- next row value
  // Every row takes its D from one shared bus, and only the clock of the
  // written row is enabled. Reset and clear-all open every row with a zero bus.
  logic                      wipe;
  logic [WAYS-1:0]           c4_row;
  logic [WAYS-1:0]           row_next;
  logic [SETS-1:0][WAYS-1:0] rows;

  // The row buses take a registered copy of the reset, which keeps the reset
  // pin off their fanout. The copy is one cycle late at both ends of a reset,
  // when no request can be in the pipeline.
  logic reset_copy;

  always_ff @(posedge clk) begin
    reset_copy <= !rst_n;
  end

  assign wipe     = reset_copy || clear_all;
  assign row_next = wipe ? '0 : ((c4_row & ~clear_ways) | set_ways);

  // ---------------------------------------------------------------- storage
  for (genvar row = 0; row < SETS; row++) begin : g_row
    logic            row_enable;
    logic            row_clk;
    logic [WAYS-1:0] bits;

    assign row_enable = wipe || (update && (update_set == SET_BITS'(row)));

    stlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      bits <= row_next;
    end

    assign rows[row] = bits;
  end

  // ---------------------------------------------------------------- row pipeline
  // The row read in C2 is carried to C4 for the read-modify-write. An update
  // to the same set at either edge in between is merged in, so the C4 copy
  // always equals the stored row. The C3 row with the update of its own
  // edge merged in serves the probe's way choice.
  logic c2_merge;
  logic c3_merge;

  assign c2_merge       = wipe || (update && c2_same_c4);
  assign c3_merge       = wipe || (update && c3_same_c4);
  assign c3_current_row = c3_merge ? row_next : c3_row;

  always_ff @(posedge clk) begin
    c3_row <= c2_merge ? row_next : rows[read_set];
    c4_row <= c3_current_row;
  end

endmodule
