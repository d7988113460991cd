// ============================================================================
// bank_reset_response.sv
// Ports read bank responses only after a bank lookup
// ============================================================================

module bank_reset_response
  import stlb_pkg::*;
(
  input  logic                       start,
  input  logic                       stretch,
  input  logic                       rst_n,
  input  logic                       ring_rst_n,
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  input  logic                       itlb_req_valid,
  input  logic [VPN_BITS-1:0]        itlb_req_vpn,
  input  logic [ASID_BITS-1:0]       itlb_req_asid,
  input  logic [VMID_BITS-1:0]       itlb_req_vmid,
  input  logic [REGIME_BITS-1:0]     itlb_req_regime,
  input  logic [ID_BITS-1:0]         itlb_req_id,
  input  logic                       dtlb_req_valid,
  input  logic [VPN_BITS-1:0]        dtlb_req_vpn,
  input  logic [ASID_BITS-1:0]       dtlb_req_asid,
  input  logic [VMID_BITS-1:0]       dtlb_req_vmid,
  input  logic [REGIME_BITS-1:0]     dtlb_req_regime,
  input  logic [ID_BITS-1:0]         dtlb_req_id,
  input  logic                       walk_fill_valid,
  input  logic [VPN_BITS-1:0]        walk_fill_vpn,
  input  logic [ASID_BITS-1:0]       walk_fill_asid,
  input  logic [VMID_BITS-1:0]       walk_fill_vmid,
  input  logic [REGIME_BITS-1:0]     walk_fill_regime,
  input  logic                       walk_fill_global,
  input  logic [PPN_BITS-1:0]        walk_fill_ppn,
  input  logic [ATTR_BITS-1:0]       walk_fill_attr,
  input  logic [SIZE_BITS-1:0]       walk_fill_size,
  input  logic                       tlbi_req_valid,
  input  logic [2:0]                 tlbi_req_kind,
  input  logic [VPN_BITS-1:0]        tlbi_req_vpn,
  input  logic [VPN_BITS-1:0]        tlbi_req_last_vpn,
  input  logic [ASID_BITS-1:0]       tlbi_req_asid,
  input  logic [VMID_BITS-1:0]       tlbi_req_vmid,
  input  logic [REGIME_BITS-1:0]     tlbi_req_regime,
  input  logic                       l2_fill_in_valid,
  input  logic [L2_FILL_BITS-1:0]    l2_fill_in_data,
  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data
);

  // ---------------------------------------------------------------- clocks
  logic clk;
  logic ring_clk;

  ring_clocks u_clocks (
    .start    (start),
    .stretch  (stretch),
    .clk      (clk),
    .ring_clk (ring_clk)
  );

  // ---------------------------------------------------------------- top level
  stlb u_stlb (
    .clk               (clk),
    .ring_clk          (ring_clk),
    .scan_out          (),
    .itlb_req_ready    (),
    .itlb_rsp_valid    (),
    .itlb_rsp_id       (),
    .itlb_rsp_hit      (),
    .itlb_rsp_error    (),
    .itlb_rsp_ppn      (),
    .itlb_rsp_attr     (),
    .itlb_rsp_size     (),
    .itlb_rsp_global   (),
    .dtlb_req_ready    (),
    .dtlb_rsp_valid    (),
    .dtlb_rsp_id       (),
    .dtlb_rsp_hit      (),
    .dtlb_rsp_error    (),
    .dtlb_rsp_ppn      (),
    .dtlb_rsp_attr     (),
    .dtlb_rsp_size     (),
    .dtlb_rsp_global   (),
    .walk_fill_ready   (),
    .tlbi_req_ready    (),
    .tlbi_done         (),
    .l2_fill_out_valid (),
    .l2_fill_out_data  (),
    .ring_out_valid    (),
    .ring_out_data     (),
    .*
  );

  // ---------------------------------------------------------------- start of checks
  // Every flop starts at a free value and rst_n is free throughout. The
  // checks start after the first edge at which all three stages of the core
  // reset are active.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (u_stlb.core_rst_n == '0) begin
      armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- banks
  logic [BANKS-1:0] bank_reset;
  logic [BANKS-1:0] c4_lookup;
  logic [BANKS-1:0] wipe;

  assign bank_reset[0] = !u_stlb.u_bank_nw.rst_n;
  assign bank_reset[1] = !u_stlb.u_bank_ne.rst_n;
  assign bank_reset[2] = !u_stlb.u_bank_sw.rst_n;
  assign bank_reset[3] = !u_stlb.u_bank_se.rst_n;
  assign c4_lookup[0]  = u_stlb.u_bank_nw.c4_lookup;
  assign c4_lookup[1]  = u_stlb.u_bank_ne.c4_lookup;
  assign c4_lookup[2]  = u_stlb.u_bank_sw.c4_lookup;
  assign c4_lookup[3]  = u_stlb.u_bank_se.c4_lookup;
  assign wipe[0]       = u_stlb.u_bank_nw.u_valid.reset_copy && u_stlb.u_bank_nw.u_plru.reset_copy;
  assign wipe[1]       = u_stlb.u_bank_ne.u_valid.reset_copy && u_stlb.u_bank_ne.u_plru.reset_copy;
  assign wipe[2]       = u_stlb.u_bank_sw.u_valid.reset_copy && u_stlb.u_bank_sw.u_plru.reset_copy;
  assign wipe[3]       = u_stlb.u_bank_se.u_valid.reset_copy && u_stlb.u_bank_se.u_plru.reset_copy;

  // ---------------------------------------------------------------- previous cycle
  logic [BANKS-1:0] reset_before;
  logic [BANKS-1:0] lookup_before;

  always_ff @(posedge clk) begin
    reset_before  <= bank_reset;
    lookup_before <= c4_lookup;
  end

  // ---------------------------------------------------------------- cycles since each bank left reset
  logic [BANKS-1:0][3:0] since_reset;

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < BANKS; bank++) begin
      if (bank_reset[bank]) begin
        since_reset[bank] <= '0;
      end else if (since_reset[bank] != 4'd15) begin
        since_reset[bank] <= since_reset[bank] + 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------- port owners
  logic [BANKS-1:0] itlb_owner;
  logic [BANKS-1:0] dtlb_owner;

  assign itlb_owner = u_stlb.u_itlb_port.owner;
  assign dtlb_owner = u_stlb.u_dtlb_port.owner;

  // ---------------------------------------------------------------- skid entries
  logic             itlb_head_held;
  logic             itlb_second_held;
  logic             dtlb_head_held;
  logic             dtlb_second_held;
  logic [BANKS-1:0] itlb_head_bank;
  logic [BANKS-1:0] itlb_second_bank;
  logic [BANKS-1:0] dtlb_head_bank;
  logic [BANKS-1:0] dtlb_second_bank;

  assign itlb_head_held   = u_stlb.u_itlb_port.head_held;
  assign itlb_second_held = u_stlb.u_itlb_port.second_held;
  assign dtlb_head_held   = u_stlb.u_dtlb_port.head_held;
  assign dtlb_second_held = u_stlb.u_dtlb_port.second_held;
  assign itlb_head_bank   = u_stlb.u_itlb_port.head_entry.bank;
  assign itlb_second_bank = u_stlb.u_itlb_port.second_entry.bank;
  assign dtlb_head_bank   = u_stlb.u_dtlb_port.head_entry.bank;
  assign dtlb_second_bank = u_stlb.u_dtlb_port.second_entry.bank;

  function automatic logic one_hot(logic [BANKS-1:0] flags);
    return (flags != '0) && ((flags & (flags - 1'b1)) == '0);
  endfunction

  // ---------------------------------------------------------------- assumption
  always @* begin
    // scan_en is static and low in func
    assume (!scan_en);
  end

  // ---------------------------------------------------------------- invariants
  // A held request names exactly one bank.
  always @* begin
    if (armed) begin
      assert (!itlb_head_held || one_hot(itlb_head_bank));
      assert (!itlb_second_held || one_hot(itlb_second_bank));
      assert (!dtlb_head_held || one_hot(dtlb_head_bank));
      assert (!dtlb_second_held || one_hot(dtlb_second_bank));
    end
  end

  // ---------------------------------------------------------------- properties
  always @* begin
    if (armed) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!reset_before[bank] || wipe[bank]);
        assert (!itlb_owner[bank] || lookup_before[bank]);
        assert (!dtlb_owner[bank] || lookup_before[bank]);
      end
      cover (itlb_owner[0] && (since_reset[0] <= 4'd6));
    end
  end

endmodule
