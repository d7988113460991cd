// ============================================================================
// bank_fill_drop.sv
// Drop bit of each bank never decides a fill write
// ============================================================================

module bank_fill_drop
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
  // reset are active, which resets the ready flops, the logic and the banks
  // together.
  logic armed = 1'b0;

  always_ff @(posedge clk) begin
    if (u_stlb.core_rst_n == '0) begin
      armed <= 1'b1;
    end
  end

  // ---------------------------------------------------------------- engine and fill buffer
  logic                engine_open;
  logic                engine_done;
  logic                old_held;
  logic                buffer_held;
  logic                buffer_offered;
  logic [BANKS-1:0]    buffer_bank;
  logic [VPN_BITS-1:0] buffer_vpn;
  logic                buffer_hit;

  assign engine_open    = u_stlb.u_tlbi_engine.open_q;
  assign engine_done    = u_stlb.u_tlbi_engine.done_q;
  assign old_held       = u_stlb.u_tlbi_engine.old_held;
  assign buffer_held    = u_stlb.u_fill_port.checking || u_stlb.u_fill_port.offered;
  assign buffer_offered = u_stlb.u_fill_port.offered;
  assign buffer_bank    = u_stlb.u_fill_port.entry.bank;

  // VPN[1:0] is rebuilt from the one-hot bank flag of the buffer.
  assign buffer_vpn = {u_stlb.u_fill_port.entry.tag, u_stlb.u_fill_port.entry.set,
                       buffer_bank[3] || buffer_bank[2], buffer_bank[3] || buffer_bank[1]};

  assign buffer_hit = tlbi_match(u_stlb.tlbi_kind, u_stlb.tlbi_vpn, u_stlb.tlbi_last_vpn,
                                 u_stlb.tlbi_asid, u_stlb.tlbi_vmid, u_stlb.tlbi_regime,
                                 buffer_vpn, u_stlb.u_fill_port.entry.size,
                                 u_stlb.u_fill_port.entry.global_page, u_stlb.u_fill_port.entry.asid,
                                 u_stlb.u_fill_port.entry.vmid, u_stlb.u_fill_port.entry.regime);

  // ---------------------------------------------------------------- banks
  logic [BANKS-1:0] c3_probe;
  logic [BANKS-1:0] fill_drop;
  logic [BANKS-1:0] fill_match;

  assign c3_probe[0]   = u_stlb.u_bank_nw.u_ctrl.c3_probe;
  assign c3_probe[1]   = u_stlb.u_bank_ne.u_ctrl.c3_probe;
  assign c3_probe[2]   = u_stlb.u_bank_sw.u_ctrl.c3_probe;
  assign c3_probe[3]   = u_stlb.u_bank_se.u_ctrl.c3_probe;
  assign fill_drop[0]  = u_stlb.u_bank_nw.u_ctrl.fill_drop;
  assign fill_drop[1]  = u_stlb.u_bank_ne.u_ctrl.fill_drop;
  assign fill_drop[2]  = u_stlb.u_bank_sw.u_ctrl.fill_drop;
  assign fill_drop[3]  = u_stlb.u_bank_se.u_ctrl.fill_drop;
  assign fill_match[0] = u_stlb.u_bank_nw.u_ctrl.fill_match;
  assign fill_match[1] = u_stlb.u_bank_ne.u_ctrl.fill_match;
  assign fill_match[2] = u_stlb.u_bank_sw.u_ctrl.fill_match;
  assign fill_match[3] = u_stlb.u_bank_se.u_ctrl.fill_match;

  // ---------------------------------------------------------------- assumptions
  always @* begin
`ifndef SCAN_FREE
    // scan_en is static and low in func
    assume (!scan_en);
`endif
  end

  // ---------------------------------------------------------------- invariants
  // Left out with scan_en free, where they fail before the property does.
`ifndef SCAN_FREE
  always @* begin
    if (armed) begin
      // held fill names one bank
      assert (!buffer_held || ((buffer_bank != '0) && ((buffer_bank & (buffer_bank - 1'b1)) == '0)));

      // matching fill offered while open
      assert (!(engine_open && buffer_offered && buffer_hit) || old_held);
      assert (!old_held || !engine_done);
    end
  end
`endif

  // ---------------------------------------------------------------- property
  always @* begin
    if (armed) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        assert (!(c3_probe[bank] && fill_drop[bank]) || fill_match[bank]);
      end
      cover ((u_stlb.core_rst_n == '1) && (|(c3_probe & fill_drop)));
    end
  end

endmodule
