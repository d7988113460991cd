// ============================================================================
// bank_sweep_valid.sv
// Sweep match without the valid term clears nothing more
// ============================================================================

module bank_sweep_valid
  import stlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                        start,
  input  logic                        stretch,
  input  logic                        rst_n,
  input  logic [1:0]                  bank_index,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  input  logic                        req_valid,
  input  logic [1:0]                  req_op,
  input  logic [SET_BITS-1:0]         req_set,
  input  logic [TAG_BITS-1:0]         req_tag,
  input  logic [ASID_BITS-1:0]        req_asid,
  input  logic [VMID_BITS-1:0]        req_vmid,
  input  logic [REGIME_BITS-1:0]      req_regime,
  input  logic                        req_global,
  input  logic [PPN_BITS-1:0]         req_ppn,
  input  logic [ATTR_BITS-1:0]        req_attr,
  input  logic [SIZE_BITS-1:0]        req_size,
  input  logic                        tlbi_open,
  input  logic                        tlbi_clear_all,
  input  logic [2:0]                  tlbi_kind,
  input  logic [VPN_BITS-1:0]         tlbi_vpn,
  input  logic [VPN_BITS-1:0]         tlbi_last_vpn,
  input  logic [ASID_BITS-1:0]        tlbi_asid,
  input  logic [VMID_BITS-1:0]        tlbi_vmid,
  input  logic [REGIME_BITS-1:0]      tlbi_regime
);

  // ---------------------------------------------------------------- clock
  logic clk;

  ring_clocks u_clocks (
    .start    (start),
    .stretch  (stretch),
    .clk      (clk),
    .ring_clk ()
  );

  // ---------------------------------------------------------------- bank
  stlb_bank #(
    .WAYS (WAYS)
  ) u_bank (
    .clk        (clk),
    .scan_out   (),
    .rsp_hit    (),
    .rsp_error  (),
    .rsp_ppn    (),
    .rsp_attr   (),
    .rsp_size   (),
    .rsp_global (),
    .large_held (),
    .*
  );

  // ---------------------------------------------------------------- sweep match without the valid term
  logic [WAYS-1:0] loose_match;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign loose_match[way] = !u_bank.g_way[way].u_match.forward && u_bank.g_way[way].u_match.entry_match;
  end

  // ---------------------------------------------------------------- shadow C4 way mask
  // Loaded as u_ctrl.c4_ways is, through a gate of its own on the same enable.
  logic            shadow_clk;
  logic [WAYS-1:0] shadow_ways;

  stlb_clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      (u_bank.u_ctrl.c3_valid),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    shadow_ways <= u_bank.u_ctrl.c3_probe ? u_bank.u_ctrl.fallback_way : loose_match;
  end

  // ---------------------------------------------------------------- shadow valid array
  logic            write_now;
  logic            c4_sweep;
  logic            lookup_error;
  logic [WAYS-1:0] hit_ways;
  logic [WAYS-1:0] shadow_probe_way;
  logic            shadow_update;
  logic [WAYS-1:0] shadow_clear;
  logic [WAYS-1:0] shadow_set;
  logic [WAYS-1:0] shadow_c3_row;
  logic [WAYS-1:0] shadow_c3_current_row;

  assign write_now    = u_bank.u_ctrl.write_now;
  assign c4_sweep     = u_bank.u_ctrl.c4_sweep;
  assign lookup_error = u_bank.lookup_error;
  assign hit_ways     = u_bank.hit_ways;

  assign shadow_probe_way = (|hit_ways) ? u_bank.u_ctrl.matching_way : shadow_ways;
  assign shadow_set       = write_now ? shadow_probe_way : '0;
  assign shadow_update    = write_now || (c4_sweep && (|shadow_ways)) || lookup_error;
  assign shadow_clear     = c4_sweep ? shadow_ways : (lookup_error ? hit_ways : '0);

  stlb_valid_array #(
    .WAYS (WAYS)
  ) u_shadow (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .read_set       (u_bank.c2_set),
    .c2_same_c4     (u_bank.c2_same_c4),
    .c3_same_c4     (u_bank.c3_same_c4),
    .c3_row         (shadow_c3_row),
    .c3_current_row (shadow_c3_current_row),
    .update         (shadow_update),
    .update_set     (u_bank.c4_set),
    .clear_ways     (shadow_clear),
    .set_ways       (shadow_set),
    .clear_all      (u_bank.clear_all)
  );

  // ---------------------------------------------------------------- assumption
  // scan_en is static and low in func. With it high every row gate opens,
  // and all 128 rows load the row being written.
  always @* begin
`ifndef SCAN_FREE
    assume (!scan_en);
`endif
  end

  // ---------------------------------------------------------------- invariants
  // The row copy of a stage that holds a request equals the stored row of its
  // set, the registered set compare is exact, a write comes only with its
  // probe in C4, and both arrays take the same registered reset.
  always @* begin
    assert (!write_now || (u_bank.u_ctrl.c4_valid && (u_bank.u_ctrl.c4_op == OP_PROBE)));
    assert (u_shadow.reset_copy == u_bank.u_valid.reset_copy);
    assert (!u_bank.u_ctrl.c3_valid || (u_bank.u_valid.c3_row == u_bank.u_valid.rows[u_bank.c3_set]));
    assert (!u_bank.u_ctrl.c4_valid || (u_bank.u_valid.c4_row == u_bank.u_valid.rows[u_bank.c4_set]));
    assert (!u_bank.u_ctrl.c3_valid || (u_shadow.c3_row == u_shadow.rows[u_bank.c3_set]));
    assert (!u_bank.u_ctrl.c4_valid || (u_shadow.c4_row == u_shadow.rows[u_bank.c4_set]));
    assert (!(u_bank.u_ctrl.c2_valid && u_bank.u_ctrl.c4_valid) || (u_bank.c2_same_c4 == (u_bank.c2_set == u_bank.c4_set)));
    assert (!(u_bank.u_ctrl.c3_valid && u_bank.u_ctrl.c4_valid) || (u_bank.c3_same_c4 == (u_bank.c3_set == u_bank.c4_set)));
  end

  // ---------------------------------------------------------------- property
  // The shadow array holds the bank's rows, and the ways that the loose match
  // adds to a sweep's mask are already invalid in the row that C4 writes back.
  always @* begin
    assert (u_shadow.rows == u_bank.u_valid.rows);
    assert (!u_bank.u_ctrl.c3_valid || (u_shadow.c3_row == u_bank.u_valid.c3_row));
    assert (!u_bank.u_ctrl.c4_valid || (u_shadow.c4_row == u_bank.u_valid.c4_row));
    assert (!write_now || (shadow_ways == u_bank.u_ctrl.c4_ways));
    assert (!c4_sweep || ((u_bank.u_ctrl.c4_ways & ~shadow_ways) == '0));
    assert (!c4_sweep || ((shadow_ways & ~u_bank.u_ctrl.c4_ways & u_bank.u_valid.c4_row) == '0));
    cover (c4_sweep && ((shadow_ways & ~u_bank.u_ctrl.c4_ways) != '0));
  end

endmodule
