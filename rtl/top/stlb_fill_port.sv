// ============================================================================
// stlb_fill_port.sv
// Walker fill buffer and invalidation drop
// ============================================================================

module stlb_fill_port
  import stlb_pkg::*;
(
  // ---------------------------------------------------------------- clock, resets, scan
  input  logic                   clk,
  input  logic                   ready_rst_n,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // ---------------------------------------------------------------- walker fill
  input  logic                   walk_valid,
  output logic                   walk_ready,
  input  logic [VPN_BITS-1:0]    walk_vpn,
  input  logic [ASID_BITS-1:0]   walk_asid,
  input  logic [VMID_BITS-1:0]   walk_vmid,
  input  logic [REGIME_BITS-1:0] walk_regime,
  input  logic                   walk_global,
  input  logic [PPN_BITS-1:0]    walk_ppn,
  input  logic [ATTR_BITS-1:0]   walk_attr,
  input  logic [SIZE_BITS-1:0]   walk_size,

  // ---------------------------------------------------------------- open invalidation
  input  logic                   tlbi_open,
  input  logic [2:0]             tlbi_kind,
  input  logic [VPN_BITS-1:0]    tlbi_vpn,
  input  logic [VPN_BITS-1:0]    tlbi_last_vpn,
  input  logic [ASID_BITS-1:0]   tlbi_asid,
  input  logic [VMID_BITS-1:0]   tlbi_vmid,
  input  logic [REGIME_BITS-1:0] tlbi_regime,

  // ---------------------------------------------------------------- held fill to the arbiter
  output logic                   fill_valid,
  output logic                   fill_accept,
  output logic [BANKS-1:0]       fill_bank,
  output logic [SET_BITS-1:0]    fill_set,
  output logic [TAG_BITS-1:0]    fill_tag,
  output logic [ASID_BITS-1:0]   fill_asid,
  output logic [VMID_BITS-1:0]   fill_vmid,
  output logic [REGIME_BITS-1:0] fill_regime,
  output logic                   fill_global,
  output logic [PPN_BITS-1:0]    fill_ppn,
  output logic [ATTR_BITS-1:0]   fill_attr,
  output logic [SIZE_BITS-1:0]   fill_size,
  input  logic                   fill_grant,

  // ---------------------------------------------------------------- to the engine
  output logic                   offer_match
);

  // ---------------------------------------------------------------- buffer entry
  typedef struct packed {
    logic [BANKS-1:0]       bank;
    logic [SIZE_BITS-1:0]   size;
    logic [ATTR_BITS-1:0]   attr;
    logic [PPN_BITS-1:0]    ppn;
    logic                   global_page;
    logic [REGIME_BITS-1:0] regime;
    logic [VMID_BITS-1:0]   vmid;
    logic [ASID_BITS-1:0]   asid;
    logic [TAG_BITS-1:0]    tag;
    logic [SET_BITS-1:0]    set;
  } entry_t;

  entry_t incoming;

  always_comb begin
    incoming.bank        = BANKS'(1) << walk_vpn[1:0];
    incoming.size        = walk_size;
    incoming.attr        = walk_attr;
    incoming.ppn         = walk_ppn;
    incoming.global_page = walk_global;
    incoming.regime      = walk_regime;
    incoming.vmid        = walk_vmid;
    incoming.asid        = walk_asid;
    incoming.tag         = walk_vpn[VPN_BITS-1:SET_BITS+2];
    incoming.set         = walk_vpn[SET_BITS+1:2];
  end

  // ---------------------------------------------------------------- offered fill against the open invalidation
  logic offer_hits_criterion;

  assign offer_hits_criterion = tlbi_match(tlbi_kind, tlbi_vpn, tlbi_last_vpn, tlbi_asid, tlbi_vmid, tlbi_regime,
                                           walk_vpn, walk_size, walk_global, walk_asid, walk_vmid, walk_regime);
  assign offer_match          = walk_valid && tlbi_open && offer_hits_criterion;

  // ---------------------------------------------------------------- buffer control
  // A matching fill is accepted and discarded, so it takes neither the buffer nor a slot.
  logic ready_q;
  logic accept;
  logic held;
  logic held_next;

  assign accept    = walk_valid && ready_q;
  assign held_next = (held && !fill_grant) || (accept && !offer_match);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else begin
      held <= held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !held_next;
    end
  end

  assign walk_ready = ready_q;

  // ---------------------------------------------------------------- buffer data
  // Loaded on every acceptance, dropped fills included, to keep the match off the gate enable.
  logic   entry_clk;
  entry_t entry;

  stlb_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= incoming;
  end

  assign fill_valid  = held;
  assign fill_accept = accept;
  assign fill_bank   = entry.bank;
  assign fill_set    = entry.set;
  assign fill_tag    = entry.tag;
  assign fill_asid   = entry.asid;
  assign fill_vmid   = entry.vmid;
  assign fill_regime = entry.regime;
  assign fill_global = entry.global_page;
  assign fill_ppn    = entry.ppn;
  assign fill_attr   = entry.attr;
  assign fill_size   = entry.size;

endmodule
