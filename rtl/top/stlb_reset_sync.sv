// ============================================================================
// stlb_reset_sync.sv
// Reset synchronizer with staged copies
// ============================================================================

module stlb_reset_sync #(
  parameter int STAGES = 1
) (
  input  logic              clk,
  input  logic              async_rst_n,
  output logic [STAGES-1:0] rst_n
);

  // ---------------------------------------------------------------- synchronizer
  logic synced_rst_n;

  stlb_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .async_in (async_rst_n),
    .sync_out (synced_rst_n)
  );

  assign rst_n[0] = synced_rst_n;

  // ---------------------------------------------------------------- staged copies
  for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
    logic copy_n;

    always_ff @(posedge clk) begin
      copy_n <= rst_n[stage-1];
    end

    assign rst_n[stage] = copy_n;
  end

endmodule
