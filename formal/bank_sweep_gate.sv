// ============================================================================
// bank_sweep_gate.sv
// Sweep criterion loaded in every cycle gives the same way masks
// ============================================================================

module bank_sweep_gate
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

  localparam int ENTRY_BITS = DATA_PARITY_BIT + 1;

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

  // ---------------------------------------------------------------- shadow sweep criterion
  // Loaded at every clk edge, as the mutant's gate with its enable held at 1
  // loads it. The bad input loads it from the pins instead of the C2 copy.
  logic [2:0]             shadow_kind;
  logic [VPN_BITS-1:0]    shadow_vpn;
  logic [VPN_BITS-1:0]    shadow_last_vpn;
  logic [ASID_BITS-1:0]   shadow_asid;
  logic [VMID_BITS-1:0]   shadow_vmid;
  logic [REGIME_BITS-1:0] shadow_regime;

  always_ff @(posedge clk) begin
`ifdef PIN_CRITERION
    shadow_kind     <= tlbi_kind;
    shadow_vpn      <= tlbi_vpn;
    shadow_last_vpn <= tlbi_last_vpn;
    shadow_asid     <= tlbi_asid;
    shadow_vmid     <= tlbi_vmid;
    shadow_regime   <= tlbi_regime;
`else
    shadow_kind     <= u_bank.u_ctrl.c2_kind;
    shadow_vpn      <= u_bank.u_ctrl.c2_first_vpn;
    shadow_last_vpn <= u_bank.u_ctrl.c2_last_vpn;
    shadow_asid     <= u_bank.u_ctrl.c2_tlbi_asid;
    shadow_vmid     <= u_bank.u_ctrl.c2_tlbi_vmid;
    shadow_regime   <= u_bank.u_ctrl.c2_tlbi_regime;
`endif
  end

  // ---------------------------------------------------------------- shadow sweep match
  // Each way's compare again, on the same macro words, valid bit, key and
  // forwarding as the bank's, with the shadow criterion.
  logic [WAYS-1:0] shadow_match;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    stlb_way_match #(
      .ENTRY_BITS (ENTRY_BITS)
    ) u_match (
      .tag_word      (u_bank.g_way[way].u_match.tag_word),
      .data_word     (u_bank.g_way[way].u_match.data_word),
      .valid         (u_bank.valid_row[way]),
      .key_tag       (u_bank.c3_tag),
      .key_asid      (u_bank.c3_asid),
      .key_vmid      (u_bank.c3_vmid),
      .key_regime    (u_bank.c3_regime),
      .key_set       (u_bank.c3_set),
      .bank_index    (u_bank.bank_number),
      .tlbi_kind     (shadow_kind),
      .tlbi_vpn      (shadow_vpn),
      .tlbi_last_vpn (shadow_last_vpn),
      .tlbi_asid     (shadow_asid),
      .tlbi_vmid     (shadow_vmid),
      .tlbi_regime   (shadow_regime),
      .forward       (u_bank.forward_ways[way]),
      .forward_hit   (u_bank.forward_hit),
      .forward_entry (u_bank.forward_entry),
      .hit           (),
      .tag_error     (),
      .data_error    (),
      .sweep_match   (shadow_match[way]),
      .entry         ()
    );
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
    shadow_ways <= u_bank.u_ctrl.c3_probe ? u_bank.u_ctrl.fallback_way : shadow_match;
  end

  // ---------------------------------------------------------------- assumption
  // scan_en is static and low in func.
  always @* begin
    assume (!scan_en);
  end

  // ---------------------------------------------------------------- property
  // The way mask is read only with a sweep in C4 (valid clear) or a probe in
  // C4 (the write's fallback way), and there the mutant's mask equals the
  // bank's. The criterion registers agree whenever C3 holds a sweep, and the
  // shadow mask's gate holds the same latched enable as the bank's.
  logic c3_sweep;
  logic c4_probe;

  assign c3_sweep = u_bank.u_ctrl.c3_valid && (u_bank.u_ctrl.c3_op == OP_SWEEP);
  assign c4_probe = u_bank.u_ctrl.c4_valid && (u_bank.u_ctrl.c4_op == OP_PROBE);

  always @* begin
    assert (u_shadow_gate.u_icg.enable_latched == u_bank.u_ctrl.u_stage_gate.u_icg.enable_latched);
    assert (!c3_sweep || ({shadow_kind, shadow_vpn, shadow_last_vpn, shadow_asid, shadow_vmid, shadow_regime} ==
                          {u_bank.match_kind, u_bank.match_vpn, u_bank.match_last_vpn, u_bank.match_asid,
                           u_bank.match_vmid, u_bank.match_regime}));
    assert (!(u_bank.u_ctrl.c4_sweep || c4_probe) || (shadow_ways == u_bank.u_ctrl.c4_ways));
    cover (u_bank.u_ctrl.c4_sweep && (u_bank.u_ctrl.c4_ways != '0));
  end

endmodule
