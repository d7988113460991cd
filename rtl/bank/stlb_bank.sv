// ============================================================================
// stlb_bank.sv
// One TLB bank: 128 sets by WAYS ways
// ============================================================================

module stlb_bank
  import stlb_pkg::*;
#(
  parameter int WAYS = 8
) (
  // ---------------------------------------------------------------- clock, reset, tie
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  bank_index,

  // ---------------------------------------------------------------- scan
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  // ---------------------------------------------------------------- slot request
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

  // ---------------------------------------------------------------- open invalidation
  input  logic                        tlbi_open,
  input  logic                        tlbi_clear_all,
  input  logic [2:0]                  tlbi_kind,
  input  logic [VPN_BITS-1:0]         tlbi_vpn,
  input  logic [VPN_BITS-1:0]         tlbi_last_vpn,
  input  logic [ASID_BITS-1:0]        tlbi_asid,
  input  logic [VMID_BITS-1:0]        tlbi_vmid,
  input  logic [REGIME_BITS-1:0]      tlbi_regime,

  // ---------------------------------------------------------------- lookup response
  output logic                        rsp_valid,
  output logic                        rsp_hit,
  output logic                        rsp_error,
  output logic [PPN_BITS-1:0]         rsp_ppn,
  output logic [ATTR_BITS-1:0]        rsp_attr,
  output logic [SIZE_BITS-1:0]        rsp_size,
  output logic                        rsp_global,

  // ---------------------------------------------------------------- status
  output logic                        large_held
);

endmodule
