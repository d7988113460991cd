// ============================================================================
// stlb_arbiter.sv
// Bank slot arbitration and bank request pins
// ============================================================================

module stlb_arbiter
  import stlb_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // ---------------------------------------------------------------- instruction port head
  input  logic                                  itlb_valid,
  input  logic [BANKS-1:0]                      itlb_bank,
  input  logic [SET_BITS-1:0]                   itlb_set,
  input  logic [TAG_BITS-1:0]                   itlb_tag,
  input  logic [ASID_BITS-1:0]                  itlb_asid,
  input  logic [VMID_BITS-1:0]                  itlb_vmid,
  input  logic [REGIME_BITS-1:0]                itlb_regime,
  output logic                                  itlb_grant,

  // ---------------------------------------------------------------- data port head
  input  logic                                  dtlb_valid,
  input  logic [BANKS-1:0]                      dtlb_bank,
  input  logic [SET_BITS-1:0]                   dtlb_set,
  input  logic [TAG_BITS-1:0]                   dtlb_tag,
  input  logic [ASID_BITS-1:0]                  dtlb_asid,
  input  logic [VMID_BITS-1:0]                  dtlb_vmid,
  input  logic [REGIME_BITS-1:0]                dtlb_regime,
  output logic                                  dtlb_grant,

  // ---------------------------------------------------------------- held fill
  input  logic                                  fill_valid,
  input  logic [BANKS-1:0]                      fill_bank,
  input  logic [SET_BITS-1:0]                   fill_set,
  input  logic [TAG_BITS-1:0]                   fill_tag,
  input  logic [ASID_BITS-1:0]                  fill_asid,
  input  logic [VMID_BITS-1:0]                  fill_vmid,
  input  logic [REGIME_BITS-1:0]                fill_regime,
  output logic                                  fill_grant,

  // ---------------------------------------------------------------- sweep
  input  logic [BANKS-1:0]                      sweep_valid,
  input  logic [BANKS-1:0]                      sweep_lag,
  input  logic [BANKS-1:0][SET_BITS-1:0]        sweep_set,
  output logic [BANKS-1:0]                      sweep_grant,

  // ---------------------------------------------------------------- bank request pins
  output logic [BANKS-1:0]                      bank_req_valid,
  output logic [BANKS-1:0][1:0]                 bank_req_op,
  output logic [BANKS-1:0][SET_BITS-1:0]        bank_req_set,
  output logic [BANKS-1:0][TAG_BITS-1:0]        bank_req_tag,
  output logic [BANKS-1:0][ASID_BITS-1:0]       bank_req_asid,
  output logic [BANKS-1:0][VMID_BITS-1:0]       bank_req_vmid,
  output logic [BANKS-1:0][REGIME_BITS-1:0]     bank_req_regime
);

  // ---------------------------------------------------------------- fill patience
  // A fill that has waited this many cycles goes ahead of lookups.
  localparam int FILL_PATIENCE = 4;

  logic [2:0] fill_wait;
  logic       fill_starved;

  assign fill_starved = (fill_wait == 3'(FILL_PATIENCE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_wait <= '0;
    end else if (!fill_valid || fill_grant) begin
      fill_wait <= '0;
    end else if (!fill_starved) begin
      fill_wait <= fill_wait + 3'd1;
    end
  end

  // ---------------------------------------------------------------- slot state
  // A probe at t reserves its bank's slot at t+2 for the fill write. A second
  // probe to that bank at t+1 cannot occur, because the fill buffer is empty
  // in the cycle after a probe, so only the t+2 slot is checked.
  logic [BANKS-1:0] probe_delay;
  logic [BANKS-1:0] write_slot;
  logic [BANKS-1:0] dtlb_first;
  logic [BANKS-1:0] grant_itlb;
  logic [BANKS-1:0] grant_dtlb;
  logic [BANKS-1:0] grant_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_delay <= '0;
      write_slot  <= '0;
      dtlb_first  <= '0;
    end else begin
      probe_delay <= grant_fill;
      write_slot  <= probe_delay;
      for (int bank = 0; bank < BANKS; bank++) begin
        if (grant_itlb[bank]) begin
          dtlb_first[bank] <= 1'b1;
        end else if (grant_dtlb[bank]) begin
          dtlb_first[bank] <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------- slot choice
  // Order: lagging sweep, starved fill, lookups in turn, fill, sweep.
  logic [BANKS-1:0] want_itlb;
  logic [BANKS-1:0] want_dtlb;
  logic [BANKS-1:0] want_fill;
  logic [BANKS-1:0] slot_free;
  logic [BANKS-1:0] sweep_urgent;
  logic [BANKS-1:0] fill_urgent;
  logic [BANKS-1:0] lookup_slot;
  logic [BANKS-1:0] idle_slot;

  assign want_itlb    = itlb_bank & {BANKS{itlb_valid}};
  assign want_dtlb    = dtlb_bank & {BANKS{dtlb_valid}};
  assign want_fill    = fill_bank & {BANKS{fill_valid}};
  assign slot_free    = ~write_slot;
  assign sweep_urgent = slot_free & sweep_valid & sweep_lag;
  assign fill_urgent  = slot_free & ~sweep_urgent & want_fill & {BANKS{fill_starved}};
  assign lookup_slot  = slot_free & ~sweep_urgent & ~fill_urgent;
  assign idle_slot    = lookup_slot & ~want_itlb & ~want_dtlb;
  assign grant_itlb   = lookup_slot & want_itlb & (~want_dtlb | ~dtlb_first);
  assign grant_dtlb   = lookup_slot & want_dtlb & (~want_itlb | dtlb_first);
  assign grant_fill   = fill_urgent | (idle_slot & want_fill);
  assign sweep_grant  = sweep_urgent | (idle_slot & ~want_fill & sweep_valid);

  assign itlb_grant = |grant_itlb;
  assign dtlb_grant = |grant_dtlb;
  assign fill_grant = |grant_fill;

  // ---------------------------------------------------------------- bank request pins
  // Fill payload pins (global, PPN, attributes, size) are driven straight from
  // the fill buffer in the top, since only a probe reads them.
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_req_valid[bank]  = grant_itlb[bank] | grant_dtlb[bank] | grant_fill[bank] | sweep_grant[bank];
      bank_req_op[bank]     = grant_fill[bank] ? OP_PROBE : (sweep_grant[bank] ? OP_SWEEP : OP_LOOKUP);
      bank_req_set[bank]    = (itlb_set        & {SET_BITS{grant_itlb[bank]}})
                            | (dtlb_set        & {SET_BITS{grant_dtlb[bank]}})
                            | (fill_set        & {SET_BITS{grant_fill[bank]}})
                            | (sweep_set[bank] & {SET_BITS{sweep_grant[bank]}});
      bank_req_tag[bank]    = (itlb_tag  & {TAG_BITS{grant_itlb[bank]}})
                            | (dtlb_tag  & {TAG_BITS{grant_dtlb[bank]}})
                            | (fill_tag  & {TAG_BITS{grant_fill[bank]}});
      bank_req_asid[bank]   = (itlb_asid & {ASID_BITS{grant_itlb[bank]}})
                            | (dtlb_asid & {ASID_BITS{grant_dtlb[bank]}})
                            | (fill_asid & {ASID_BITS{grant_fill[bank]}});
      bank_req_vmid[bank]   = (itlb_vmid & {VMID_BITS{grant_itlb[bank]}})
                            | (dtlb_vmid & {VMID_BITS{grant_dtlb[bank]}})
                            | (fill_vmid & {VMID_BITS{grant_fill[bank]}});
      bank_req_regime[bank] = (itlb_regime & {REGIME_BITS{grant_itlb[bank]}})
                            | (dtlb_regime & {REGIME_BITS{grant_dtlb[bank]}})
                            | (fill_regime & {REGIME_BITS{grant_fill[bank]}});
    end
  end

endmodule
