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

endmodule
