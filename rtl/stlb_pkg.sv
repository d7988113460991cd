// ============================================================================
// stlb_pkg.sv
// Shared widths, codes and entry formats
// ============================================================================

package stlb_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int BANKS        = 4;
  localparam int SETS         = 128;
  localparam int SET_BITS     = 7;
  localparam int VPN_BITS     = 36;
  localparam int PPN_BITS     = 32;
  localparam int TAG_BITS     = 27;
  localparam int ASID_BITS    = 16;
  localparam int VMID_BITS    = 16;
  localparam int REGIME_BITS  = 2;
  localparam int ATTR_BITS    = 6;
  localparam int SIZE_BITS    = 3;
  localparam int ID_BITS      = 6;
  localparam int WORD_BITS    = 64;
  localparam int L2_FILL_BITS = 288;
  localparam int RING_BITS    = 8;

  // ---------------------------------------------------------------- scan
  localparam int BANK_SCAN_CHAINS = 2;
  localparam int TOP_SCAN_CHAINS  = BANKS * BANK_SCAN_CHAINS + 2;

  // ---------------------------------------------------------------- bank slot operations
  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_PROBE  = 2'd1;
  localparam logic [1:0] OP_SWEEP  = 2'd2;

  // ---------------------------------------------------------------- invalidation kinds
  localparam logic [2:0] TLBI_ALL     = 3'd0;
  localparam logic [2:0] TLBI_VMID    = 3'd1;
  localparam logic [2:0] TLBI_ASID    = 3'd2;
  localparam logic [2:0] TLBI_ADDRESS = 3'd3;
  localparam logic [2:0] TLBI_RANGE   = 3'd4;

  // ---------------------------------------------------------------- splintered sizes
  // A size code s covers 2^(9*s) 4 KB pages: 4 KB, 2 MB, 1 GB.
  localparam logic [2:0] SIZE_4K = 3'd0;
  localparam logic [2:0] SIZE_2M = 3'd1;
  localparam logic [2:0] SIZE_1G = 3'd2;

  // ---------------------------------------------------------------- tag word, macro bits 63:0
  // {parity_high, parity_low, regime, global, vmid, asid, tag}
  // parity_low covers bits 31:0, parity_high bits 61:32
  localparam int TAG_LSB        = 0;
  localparam int ASID_LSB       = 27;
  localparam int VMID_LSB       = 43;
  localparam int GLOBAL_BIT     = 59;
  localparam int REGIME_LSB     = 60;
  localparam int TAG_PARITY_LOW = 62;
  localparam int TAG_PARITY_HIGH = 63;

  // ---------------------------------------------------------------- data word, macro bits 63:0
  // {spare (22, zero), parity, size, attr, ppn}; parity covers bits 40:0
  localparam int PPN_LSB         = 0;
  localparam int ATTR_LSB        = 32;
  localparam int SIZE_LSB        = 38;
  localparam int DATA_PARITY_BIT = 41;

  // ---------------------------------------------------------------- register ring
  localparam logic [7:0] RING_REG_ID       = 8'h00;
  localparam logic [7:0] RING_REG_CONFIG   = 8'h01;
  localparam logic [7:0] RING_REG_STATUS   = 8'h02;
  localparam logic [7:0] RING_REG_ERRORS   = 8'h03;
  localparam logic [7:0] RING_REG_CONTROL  = 8'h04;
  localparam logic [7:0] RING_REG_SCRATCH  = 8'h05;
  localparam logic [7:0] RING_ID_VALUE     = 8'h5B;

  // ---------------------------------------------------------------- page of an entry
  // Sizes above 1 GB are reserved and are treated as 1 GB, which only widens
  // what an invalidation removes.
  function automatic logic [VPN_BITS-1:0] page_mask(input logic [SIZE_BITS-1:0] size);
    case (size)
      SIZE_4K: page_mask = {VPN_BITS{1'b1}};
      SIZE_2M: page_mask = {{(VPN_BITS-9){1'b1}}, 9'd0};
      default: page_mask = {{(VPN_BITS-18){1'b1}}, 18'd0};
    endcase
  endfunction

  // ---------------------------------------------------------------- invalidation match
  // Reserved kinds match every entry.
  function automatic logic tlbi_match(
    input logic [2:0]             kind,
    input logic [VPN_BITS-1:0]    first_vpn,
    input logic [VPN_BITS-1:0]    last_vpn,
    input logic [ASID_BITS-1:0]   asid,
    input logic [VMID_BITS-1:0]   vmid,
    input logic [REGIME_BITS-1:0] regime,
    input logic [VPN_BITS-1:0]    entry_vpn,
    input logic [SIZE_BITS-1:0]   entry_size,
    input logic                   entry_global,
    input logic [ASID_BITS-1:0]   entry_asid,
    input logic [VMID_BITS-1:0]   entry_vmid,
    input logic [REGIME_BITS-1:0] entry_regime
  );
    logic [VPN_BITS-1:0] mask;
    logic [VPN_BITS-1:0] page_first;
    logic [VPN_BITS-1:0] page_last;
    logic                space;
    logic                owner;
    mask       = page_mask(entry_size);
    page_first = entry_vpn & mask;
    page_last  = entry_vpn | ~mask;
    space      = (entry_regime == regime) && (entry_vmid == vmid);
    owner      = entry_global || (entry_asid == asid);
    case (kind)
      TLBI_VMID:    tlbi_match = space;
      TLBI_ASID:    tlbi_match = space && !entry_global && (entry_asid == asid);
      TLBI_ADDRESS: tlbi_match = space && owner && ((first_vpn & mask) == page_first);
      TLBI_RANGE:   tlbi_match = space && owner && (page_first <= last_vpn) && (page_last >= first_vpn);
      default:      tlbi_match = 1'b1;
    endcase
  endfunction

endpackage
