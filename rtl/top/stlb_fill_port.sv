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

  // ---------------------------------------------------------------- fill disable
  input  logic                   fill_disable,

  // ---------------------------------------------------------------- held fill to the arbiter
  output logic                   fill_valid,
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
  output logic                   fill_held,
  output logic                   fill_drop,
  output logic                   offer_hit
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

  // ---------------------------------------------------------------- offer register
  // The compare reads the previous cycle's offer from here, so the input
  // delay of the walker pins never adds to the compare.
  logic                   offer_valid;
  logic                   offer_clk;
  logic [VPN_BITS-1:0]    offer_vpn;
  logic [ASID_BITS-1:0]   offer_asid;
  logic [VMID_BITS-1:0]   offer_vmid;
  logic [REGIME_BITS-1:0] offer_regime;
  logic                   offer_global;
  logic [SIZE_BITS-1:0]   offer_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid <= 1'b0;
    end else begin
      offer_valid <= walk_valid;
    end
  end

  stlb_clock_gate u_offer_gate (
    .clk         (clk),
    .enable      (walk_valid),
    .test_enable (scan_en),
    .gated_clk   (offer_clk)
  );

  always_ff @(posedge offer_clk) begin
    offer_vpn    <= walk_vpn;
    offer_asid   <= walk_asid;
    offer_vmid   <= walk_vmid;
    offer_regime <= walk_regime;
    offer_global <= walk_global;
    offer_size   <= walk_size;
  end

  // ---------------------------------------------------------------- offer against the open invalidation
  // The window reaches one cycle past tlbi_done, so that a fill accepted in
  // the tlbi_done cycle is still dropped. The criterion registers hold the
  // closed request then, because a new one loads them one cycle later.
  logic open_last;
  logic offer_hits_criterion;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_last <= 1'b0;
    end else begin
      open_last <= tlbi_open;
    end
  end

  assign offer_hits_criterion = tlbi_match(tlbi_kind, tlbi_vpn, tlbi_last_vpn, tlbi_asid, tlbi_vmid, tlbi_regime,
                                           offer_vpn, offer_size, offer_global, offer_asid, offer_vmid, offer_regime);
  assign offer_hit            = offer_valid && (tlbi_open || open_last) && offer_hits_criterion;

  // ---------------------------------------------------------------- buffer control
  // In the cycle after its acceptance the fill is checked and not yet
  // offered to the arbiter. The offer hit then compares exactly that fill.
  // The fill disable drops it there too, and stays out of the offer hit,
  // which the engine reads for completion.
  // The offered state has its own flop, because fill_valid starts the
  // arbiter's paths to the bank inputs.
  logic ready_q;
  logic accept;
  logic checking;
  logic offered;
  logic drop;
  logic offered_next;
  logic held_next;

  assign accept       = walk_valid && ready_q;
  assign drop         = checking && (offer_hit || fill_disable);
  assign offered_next = (checking && !drop) || (offered && !fill_grant);
  assign held_next    = offered_next || accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
      offered  <= 1'b0;
    end else begin
      checking <= accept;
      offered  <= offered_next;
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

  assign fill_valid  = offered;
  assign fill_held   = checking || offered;
  assign fill_drop   = drop;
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
