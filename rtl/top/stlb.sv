// ============================================================================
// stlb.sv
// Shared TLB top level: ports, arbiter, engine, ring
// ============================================================================

module stlb
  import stlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  // ---------------------------------------------------------------- clocks and resets
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       ring_clk,
  input  logic                       ring_rst_n,

  // ---------------------------------------------------------------- scan
  input  logic                       scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // ---------------------------------------------------------------- instruction lookup port
  input  logic                       itlb_req_valid,
  output logic                       itlb_req_ready,
  input  logic [VPN_BITS-1:0]        itlb_req_vpn,
  input  logic [ASID_BITS-1:0]       itlb_req_asid,
  input  logic [VMID_BITS-1:0]       itlb_req_vmid,
  input  logic [REGIME_BITS-1:0]     itlb_req_regime,
  input  logic [ID_BITS-1:0]         itlb_req_id,
  output logic                       itlb_rsp_valid,
  output logic [ID_BITS-1:0]         itlb_rsp_id,
  output logic                       itlb_rsp_hit,
  output logic                       itlb_rsp_error,
  output logic [PPN_BITS-1:0]        itlb_rsp_ppn,
  output logic [ATTR_BITS-1:0]       itlb_rsp_attr,
  output logic [SIZE_BITS-1:0]       itlb_rsp_size,
  output logic                       itlb_rsp_global,

  // ---------------------------------------------------------------- data lookup port
  input  logic                       dtlb_req_valid,
  output logic                       dtlb_req_ready,
  input  logic [VPN_BITS-1:0]        dtlb_req_vpn,
  input  logic [ASID_BITS-1:0]       dtlb_req_asid,
  input  logic [VMID_BITS-1:0]       dtlb_req_vmid,
  input  logic [REGIME_BITS-1:0]     dtlb_req_regime,
  input  logic [ID_BITS-1:0]         dtlb_req_id,
  output logic                       dtlb_rsp_valid,
  output logic [ID_BITS-1:0]         dtlb_rsp_id,
  output logic                       dtlb_rsp_hit,
  output logic                       dtlb_rsp_error,
  output logic [PPN_BITS-1:0]        dtlb_rsp_ppn,
  output logic [ATTR_BITS-1:0]       dtlb_rsp_attr,
  output logic [SIZE_BITS-1:0]       dtlb_rsp_size,
  output logic                       dtlb_rsp_global,

  // ---------------------------------------------------------------- walker fill port
  input  logic                       walk_fill_valid,
  output logic                       walk_fill_ready,
  input  logic [VPN_BITS-1:0]        walk_fill_vpn,
  input  logic [ASID_BITS-1:0]       walk_fill_asid,
  input  logic [VMID_BITS-1:0]       walk_fill_vmid,
  input  logic [REGIME_BITS-1:0]     walk_fill_regime,
  input  logic                       walk_fill_global,
  input  logic [PPN_BITS-1:0]        walk_fill_ppn,
  input  logic [ATTR_BITS-1:0]       walk_fill_attr,
  input  logic [SIZE_BITS-1:0]       walk_fill_size,

  // ---------------------------------------------------------------- invalidation port
  input  logic                       tlbi_req_valid,
  output logic                       tlbi_req_ready,
  input  logic [2:0]                 tlbi_req_kind,
  input  logic [VPN_BITS-1:0]        tlbi_req_vpn,
  input  logic [VPN_BITS-1:0]        tlbi_req_last_vpn,
  input  logic [ASID_BITS-1:0]       tlbi_req_asid,
  input  logic [VMID_BITS-1:0]       tlbi_req_vmid,
  input  logic [REGIME_BITS-1:0]     tlbi_req_regime,
  output logic                       tlbi_done,

  // ---------------------------------------------------------------- L2 fill bus pass-through
  input  logic                       l2_fill_in_valid,
  input  logic [L2_FILL_BITS-1:0]    l2_fill_in_data,
  output logic                       l2_fill_out_valid,
  output logic [L2_FILL_BITS-1:0]    l2_fill_out_data,

  // ---------------------------------------------------------------- register ring
  input  logic                       ring_in_valid,
  input  logic [RING_BITS-1:0]       ring_in_data,
  output logic                       ring_out_valid,
  output logic [RING_BITS-1:0]       ring_out_data
);

  // ---------------------------------------------------------------- ways check
  // Elaboration stops here, since the module below does not exist.
  if ((WAYS < 6) || (WAYS > 8)) begin : g_ways_check
    stlb_ways_out_of_range u_ways_out_of_range ();
  end

  // ---------------------------------------------------------------- resets
  // Ready flops are held while any stage of the core reset chain is active,
  // so ready falls first and rises only after the banks leave reset. A
  // pulse of one clk cycle walks down the chain one stage at a time, and
  // the ends alone would let ready rise while it passes the middle stage.
  logic [2:0] core_rst_n;
  logic       ready_rst_n;
  logic       logic_rst_n;
  logic       bank_rst_n;
  logic       ring_node_rst_n;

  stlb_reset_sync #(
    .STAGES (3)
  ) u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .rst_n       (core_rst_n)
  );

  stlb_reset_sync #(
    .STAGES (1)
  ) u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .rst_n       (ring_node_rst_n)
  );

  assign ready_rst_n = &core_rst_n;
  assign logic_rst_n = core_rst_n[1];
  assign bank_rst_n  = core_rst_n[2];

  // ---------------------------------------------------------------- bank buses
  logic [BANKS-1:0]                  bank_req_valid;
  logic [BANKS-1:0][1:0]             bank_req_op;
  logic [BANKS-1:0][SET_BITS-1:0]    bank_req_set;
  logic [BANKS-1:0][TAG_BITS-1:0]    bank_req_tag;
  logic [BANKS-1:0][ASID_BITS-1:0]   bank_req_asid;
  logic [BANKS-1:0][VMID_BITS-1:0]   bank_req_vmid;
  logic [BANKS-1:0][REGIME_BITS-1:0] bank_req_regime;
  logic [BANKS-1:0]                  bank_rsp_hit;
  logic [BANKS-1:0]                  bank_rsp_error;
  logic [BANKS-1:0][PPN_BITS-1:0]    bank_rsp_ppn;
  logic [BANKS-1:0][ATTR_BITS-1:0]   bank_rsp_attr;
  logic [BANKS-1:0][SIZE_BITS-1:0]   bank_rsp_size;
  logic [BANKS-1:0]                  bank_rsp_global;
  logic [BANKS-1:0]                  large_held;

  // ---------------------------------------------------------------- open invalidation
  logic                   tlbi_open;
  logic                   tlbi_clear_all;
  logic [2:0]             tlbi_kind;
  logic [VPN_BITS-1:0]    tlbi_vpn;
  logic [VPN_BITS-1:0]    tlbi_last_vpn;
  logic [ASID_BITS-1:0]   tlbi_asid;
  logic [VMID_BITS-1:0]   tlbi_vmid;
  logic [REGIME_BITS-1:0] tlbi_regime;

  // ---------------------------------------------------------------- lookup ports
  logic                   lookup_disable;
  logic                   itlb_head_valid;
  logic [BANKS-1:0]       itlb_head_bank;
  logic [SET_BITS-1:0]    itlb_head_set;
  logic [TAG_BITS-1:0]    itlb_head_tag;
  logic [ASID_BITS-1:0]   itlb_head_asid;
  logic [VMID_BITS-1:0]   itlb_head_vmid;
  logic [REGIME_BITS-1:0] itlb_head_regime;
  logic                   itlb_grant;
  logic                   dtlb_head_valid;
  logic [BANKS-1:0]       dtlb_head_bank;
  logic [SET_BITS-1:0]    dtlb_head_set;
  logic [TAG_BITS-1:0]    dtlb_head_tag;
  logic [ASID_BITS-1:0]   dtlb_head_asid;
  logic [VMID_BITS-1:0]   dtlb_head_vmid;
  logic [REGIME_BITS-1:0] dtlb_head_regime;
  logic                   dtlb_grant;

  stlb_lookup_port u_itlb_port (
    .clk             (clk),
    .ready_rst_n     (ready_rst_n),
    .rst_n           (logic_rst_n),
    .scan_en         (scan_en),
    .req_valid       (itlb_req_valid),
    .req_ready       (itlb_req_ready),
    .req_vpn         (itlb_req_vpn),
    .req_asid        (itlb_req_asid),
    .req_vmid        (itlb_req_vmid),
    .req_regime      (itlb_req_regime),
    .req_id          (itlb_req_id),
    .head_valid      (itlb_head_valid),
    .head_bank       (itlb_head_bank),
    .head_set        (itlb_head_set),
    .head_tag        (itlb_head_tag),
    .head_asid       (itlb_head_asid),
    .head_vmid       (itlb_head_vmid),
    .head_regime     (itlb_head_regime),
    .head_grant      (itlb_grant),
    .bank_rsp_hit    (bank_rsp_hit),
    .bank_rsp_error  (bank_rsp_error),
    .bank_rsp_ppn    (bank_rsp_ppn),
    .bank_rsp_attr   (bank_rsp_attr),
    .bank_rsp_size   (bank_rsp_size),
    .bank_rsp_global (bank_rsp_global),
    .lookup_disable  (lookup_disable),
    .rsp_valid       (itlb_rsp_valid),
    .rsp_id          (itlb_rsp_id),
    .rsp_hit         (itlb_rsp_hit),
    .rsp_error       (itlb_rsp_error),
    .rsp_ppn         (itlb_rsp_ppn),
    .rsp_attr        (itlb_rsp_attr),
    .rsp_size        (itlb_rsp_size),
    .rsp_global      (itlb_rsp_global)
  );

  stlb_lookup_port u_dtlb_port (
    .clk             (clk),
    .ready_rst_n     (ready_rst_n),
    .rst_n           (logic_rst_n),
    .scan_en         (scan_en),
    .req_valid       (dtlb_req_valid),
    .req_ready       (dtlb_req_ready),
    .req_vpn         (dtlb_req_vpn),
    .req_asid        (dtlb_req_asid),
    .req_vmid        (dtlb_req_vmid),
    .req_regime      (dtlb_req_regime),
    .req_id          (dtlb_req_id),
    .head_valid      (dtlb_head_valid),
    .head_bank       (dtlb_head_bank),
    .head_set        (dtlb_head_set),
    .head_tag        (dtlb_head_tag),
    .head_asid       (dtlb_head_asid),
    .head_vmid       (dtlb_head_vmid),
    .head_regime     (dtlb_head_regime),
    .head_grant      (dtlb_grant),
    .bank_rsp_hit    (bank_rsp_hit),
    .bank_rsp_error  (bank_rsp_error),
    .bank_rsp_ppn    (bank_rsp_ppn),
    .bank_rsp_attr   (bank_rsp_attr),
    .bank_rsp_size   (bank_rsp_size),
    .bank_rsp_global (bank_rsp_global),
    .lookup_disable  (lookup_disable),
    .rsp_valid       (dtlb_rsp_valid),
    .rsp_id          (dtlb_rsp_id),
    .rsp_hit         (dtlb_rsp_hit),
    .rsp_error       (dtlb_rsp_error),
    .rsp_ppn         (dtlb_rsp_ppn),
    .rsp_attr        (dtlb_rsp_attr),
    .rsp_size        (dtlb_rsp_size),
    .rsp_global      (dtlb_rsp_global)
  );

  // ---------------------------------------------------------------- walker fill port
  logic                   fill_valid;
  logic [BANKS-1:0]       fill_bank;
  logic [SET_BITS-1:0]    fill_set;
  logic [TAG_BITS-1:0]    fill_tag;
  logic [ASID_BITS-1:0]   fill_asid;
  logic [VMID_BITS-1:0]   fill_vmid;
  logic [REGIME_BITS-1:0] fill_regime;
  logic                   fill_global;
  logic [PPN_BITS-1:0]    fill_ppn;
  logic [ATTR_BITS-1:0]   fill_attr;
  logic [SIZE_BITS-1:0]   fill_size;
  logic                   fill_grant;
  logic                   fill_held;
  logic                   fill_drop;
  logic                   offer_hit;
  logic                   fill_disable;

  stlb_fill_port u_fill_port (
    .clk             (clk),
    .ready_rst_n     (ready_rst_n),
    .rst_n           (logic_rst_n),
    .scan_en         (scan_en),
    .walk_valid      (walk_fill_valid),
    .walk_ready      (walk_fill_ready),
    .walk_vpn        (walk_fill_vpn),
    .walk_asid       (walk_fill_asid),
    .walk_vmid       (walk_fill_vmid),
    .walk_regime     (walk_fill_regime),
    .walk_global     (walk_fill_global),
    .walk_ppn        (walk_fill_ppn),
    .walk_attr       (walk_fill_attr),
    .walk_size       (walk_fill_size),
    .tlbi_open       (tlbi_open),
    .tlbi_kind       (tlbi_kind),
    .tlbi_vpn        (tlbi_vpn),
    .tlbi_last_vpn   (tlbi_last_vpn),
    .tlbi_asid       (tlbi_asid),
    .tlbi_vmid       (tlbi_vmid),
    .tlbi_regime     (tlbi_regime),
    .fill_disable    (fill_disable),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_set        (fill_set),
    .fill_tag        (fill_tag),
    .fill_asid       (fill_asid),
    .fill_vmid       (fill_vmid),
    .fill_regime     (fill_regime),
    .fill_global     (fill_global),
    .fill_ppn        (fill_ppn),
    .fill_attr       (fill_attr),
    .fill_size       (fill_size),
    .fill_grant      (fill_grant),
    .fill_held       (fill_held),
    .fill_drop       (fill_drop),
    .offer_hit       (offer_hit)
  );

  // ---------------------------------------------------------------- invalidation engine
  logic [BANKS-1:0]               sweep_valid;
  logic [BANKS-1:0]               sweep_lag;
  logic [BANKS-1:0][SET_BITS-1:0] sweep_set;
  logic [BANKS-1:0]               sweep_grant;

  stlb_tlbi_engine u_tlbi_engine (
    .clk             (clk),
    .ready_rst_n     (ready_rst_n),
    .rst_n           (logic_rst_n),
    .scan_en         (scan_en),
    .req_valid       (tlbi_req_valid),
    .req_ready       (tlbi_req_ready),
    .req_kind        (tlbi_req_kind),
    .req_vpn         (tlbi_req_vpn),
    .req_last_vpn    (tlbi_req_last_vpn),
    .req_asid        (tlbi_req_asid),
    .req_vmid        (tlbi_req_vmid),
    .req_regime      (tlbi_req_regime),
    .done            (tlbi_done),
    .tlbi_open       (tlbi_open),
    .tlbi_clear_all  (tlbi_clear_all),
    .tlbi_kind       (tlbi_kind),
    .tlbi_vpn        (tlbi_vpn),
    .tlbi_last_vpn   (tlbi_last_vpn),
    .tlbi_asid       (tlbi_asid),
    .tlbi_vmid       (tlbi_vmid),
    .tlbi_regime     (tlbi_regime),
    .large_held      (large_held),
    .sweep_valid     (sweep_valid),
    .sweep_lag       (sweep_lag),
    .sweep_set       (sweep_set),
    .sweep_grant     (sweep_grant),
    .fill_held       (fill_held),
    .fill_drop       (fill_drop),
    .fill_grant      (fill_grant),
    .offer_hit       (offer_hit)
  );

  // ---------------------------------------------------------------- arbiter
  stlb_arbiter u_arbiter (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .itlb_valid      (itlb_head_valid),
    .itlb_bank       (itlb_head_bank),
    .itlb_set        (itlb_head_set),
    .itlb_tag        (itlb_head_tag),
    .itlb_asid       (itlb_head_asid),
    .itlb_vmid       (itlb_head_vmid),
    .itlb_regime     (itlb_head_regime),
    .itlb_grant      (itlb_grant),
    .dtlb_valid      (dtlb_head_valid),
    .dtlb_bank       (dtlb_head_bank),
    .dtlb_set        (dtlb_head_set),
    .dtlb_tag        (dtlb_head_tag),
    .dtlb_asid       (dtlb_head_asid),
    .dtlb_vmid       (dtlb_head_vmid),
    .dtlb_regime     (dtlb_head_regime),
    .dtlb_grant      (dtlb_grant),
    .fill_valid      (fill_valid),
    .fill_bank       (fill_bank),
    .fill_set        (fill_set),
    .fill_tag        (fill_tag),
    .fill_asid       (fill_asid),
    .fill_vmid       (fill_vmid),
    .fill_regime     (fill_regime),
    .fill_grant      (fill_grant),
    .sweep_valid     (sweep_valid),
    .sweep_lag       (sweep_lag),
    .sweep_set       (sweep_set),
    .sweep_grant     (sweep_grant),
    .bank_req_valid  (bank_req_valid),
    .bank_req_op     (bank_req_op),
    .bank_req_set    (bank_req_set),
    .bank_req_tag    (bank_req_tag),
    .bank_req_asid   (bank_req_asid),
    .bank_req_vmid   (bank_req_vmid),
    .bank_req_regime (bank_req_regime)
  );

  // ---------------------------------------------------------------- banks
  // Bank b takes scan chains 2b and 2b+1.
  stlb_bank #(
    .WAYS (WAYS)
  ) u_bank_nw (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .bank_index     (2'd0),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1:0]),
    .scan_out       (scan_out[1:0]),
    .req_valid      (bank_req_valid[0]),
    .req_op         (bank_req_op[0]),
    .req_set        (bank_req_set[0]),
    .req_tag        (bank_req_tag[0]),
    .req_asid       (bank_req_asid[0]),
    .req_vmid       (bank_req_vmid[0]),
    .req_regime     (bank_req_regime[0]),
    .req_global     (fill_global),
    .req_ppn        (fill_ppn),
    .req_attr       (fill_attr),
    .req_size       (fill_size),
    .tlbi_open      (tlbi_open),
    .tlbi_clear_all (tlbi_clear_all),
    .tlbi_kind      (tlbi_kind),
    .tlbi_vpn       (tlbi_vpn),
    .tlbi_last_vpn  (tlbi_last_vpn),
    .tlbi_asid      (tlbi_asid),
    .tlbi_vmid      (tlbi_vmid),
    .tlbi_regime    (tlbi_regime),
    .rsp_hit        (bank_rsp_hit[0]),
    .rsp_error      (bank_rsp_error[0]),
    .rsp_ppn        (bank_rsp_ppn[0]),
    .rsp_attr       (bank_rsp_attr[0]),
    .rsp_size       (bank_rsp_size[0]),
    .rsp_global     (bank_rsp_global[0]),
    .large_held     (large_held[0])
  );

  stlb_bank #(
    .WAYS (WAYS)
  ) u_bank_ne (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .bank_index     (2'd1),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3:2]),
    .scan_out       (scan_out[3:2]),
    .req_valid      (bank_req_valid[1]),
    .req_op         (bank_req_op[1]),
    .req_set        (bank_req_set[1]),
    .req_tag        (bank_req_tag[1]),
    .req_asid       (bank_req_asid[1]),
    .req_vmid       (bank_req_vmid[1]),
    .req_regime     (bank_req_regime[1]),
    .req_global     (fill_global),
    .req_ppn        (fill_ppn),
    .req_attr       (fill_attr),
    .req_size       (fill_size),
    .tlbi_open      (tlbi_open),
    .tlbi_clear_all (tlbi_clear_all),
    .tlbi_kind      (tlbi_kind),
    .tlbi_vpn       (tlbi_vpn),
    .tlbi_last_vpn  (tlbi_last_vpn),
    .tlbi_asid      (tlbi_asid),
    .tlbi_vmid      (tlbi_vmid),
    .tlbi_regime    (tlbi_regime),
    .rsp_hit        (bank_rsp_hit[1]),
    .rsp_error      (bank_rsp_error[1]),
    .rsp_ppn        (bank_rsp_ppn[1]),
    .rsp_attr       (bank_rsp_attr[1]),
    .rsp_size       (bank_rsp_size[1]),
    .rsp_global     (bank_rsp_global[1]),
    .large_held     (large_held[1])
  );

  stlb_bank #(
    .WAYS (WAYS)
  ) u_bank_sw (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .bank_index     (2'd2),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5:4]),
    .scan_out       (scan_out[5:4]),
    .req_valid      (bank_req_valid[2]),
    .req_op         (bank_req_op[2]),
    .req_set        (bank_req_set[2]),
    .req_tag        (bank_req_tag[2]),
    .req_asid       (bank_req_asid[2]),
    .req_vmid       (bank_req_vmid[2]),
    .req_regime     (bank_req_regime[2]),
    .req_global     (fill_global),
    .req_ppn        (fill_ppn),
    .req_attr       (fill_attr),
    .req_size       (fill_size),
    .tlbi_open      (tlbi_open),
    .tlbi_clear_all (tlbi_clear_all),
    .tlbi_kind      (tlbi_kind),
    .tlbi_vpn       (tlbi_vpn),
    .tlbi_last_vpn  (tlbi_last_vpn),
    .tlbi_asid      (tlbi_asid),
    .tlbi_vmid      (tlbi_vmid),
    .tlbi_regime    (tlbi_regime),
    .rsp_hit        (bank_rsp_hit[2]),
    .rsp_error      (bank_rsp_error[2]),
    .rsp_ppn        (bank_rsp_ppn[2]),
    .rsp_attr       (bank_rsp_attr[2]),
    .rsp_size       (bank_rsp_size[2]),
    .rsp_global     (bank_rsp_global[2]),
    .large_held     (large_held[2])
  );

  stlb_bank #(
    .WAYS (WAYS)
  ) u_bank_se (
    .clk            (clk),
    .rst_n          (bank_rst_n),
    .bank_index     (2'd3),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7:6]),
    .scan_out       (scan_out[7:6]),
    .req_valid      (bank_req_valid[3]),
    .req_op         (bank_req_op[3]),
    .req_set        (bank_req_set[3]),
    .req_tag        (bank_req_tag[3]),
    .req_asid       (bank_req_asid[3]),
    .req_vmid       (bank_req_vmid[3]),
    .req_regime     (bank_req_regime[3]),
    .req_global     (fill_global),
    .req_ppn        (fill_ppn),
    .req_attr       (fill_attr),
    .req_size       (fill_size),
    .tlbi_open      (tlbi_open),
    .tlbi_clear_all (tlbi_clear_all),
    .tlbi_kind      (tlbi_kind),
    .tlbi_vpn       (tlbi_vpn),
    .tlbi_last_vpn  (tlbi_last_vpn),
    .tlbi_asid      (tlbi_asid),
    .tlbi_vmid      (tlbi_vmid),
    .tlbi_regime    (tlbi_regime),
    .rsp_hit        (bank_rsp_hit[3]),
    .rsp_error      (bank_rsp_error[3]),
    .rsp_ppn        (bank_rsp_ppn[3]),
    .rsp_attr       (bank_rsp_attr[3]),
    .rsp_size       (bank_rsp_size[3]),
    .rsp_global     (bank_rsp_global[3]),
    .large_held     (large_held[3])
  );

  // ---------------------------------------------------------------- top scan chains
  // Chains 8 (clk) and 9 (ring_clk) are stitched by the flow.
  assign scan_out[8] = 1'b0;
  assign scan_out[9] = 1'b0;

  // ---------------------------------------------------------------- register ring
  logic       access_req;
  logic       access_write;
  logic [7:0] access_address;
  logic [7:0] access_data;
  logic       access_ack;
  logic       core_ready;
  logic       result_error;
  logic [7:0] result_data;

  stlb_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .rst_n          (ring_node_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_ack     (access_ack),
    .core_ready     (core_ready),
    .result_error   (result_error),
    .result_data    (result_data)
  );

  // Error responses only ever come with rsp_valid, so the error bits are counted alone.
  stlb_ring_regs #(
    .WAYS (WAYS)
  ) u_ring_regs (
    .clk            (clk),
    .rst_n          (logic_rst_n),
    .access_req     (access_req),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .access_ack     (access_ack),
    .core_ready     (core_ready),
    .result_error   (result_error),
    .result_data    (result_data),
    .tlbi_open      (tlbi_open),
    .large_held     (large_held),
    .lookup_errors  ({dtlb_rsp_error, itlb_rsp_error}),
    .lookup_disable (lookup_disable),
    .fill_disable   (fill_disable)
  );

  // ---------------------------------------------------------------- L2 fill bus
  stlb_l2_fill_pipe u_l2_fill_pipe (
    .clk       (clk),
    .rst_n     (logic_rst_n),
    .scan_en   (scan_en),
    .in_valid  (l2_fill_in_valid),
    .in_data   (l2_fill_in_data),
    .out_valid (l2_fill_out_valid),
    .out_data  (l2_fill_out_data)
  );

endmodule
