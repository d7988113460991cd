// ============================================================================
// stlb_tlbi_engine.sv
// Invalidation criterion, sweep pointers and completion
// ============================================================================

module stlb_tlbi_engine
  import stlb_pkg::*;
(
  // ---------------------------------------------------------------- clock, resets, scan
  input  logic                           clk,
  input  logic                           ready_rst_n,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // ---------------------------------------------------------------- invalidation port
  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic [2:0]                     req_kind,
  input  logic [VPN_BITS-1:0]            req_vpn,
  input  logic [VPN_BITS-1:0]            req_last_vpn,
  input  logic [ASID_BITS-1:0]           req_asid,
  input  logic [VMID_BITS-1:0]           req_vmid,
  input  logic [REGIME_BITS-1:0]         req_regime,
  output logic                           done,

  // ---------------------------------------------------------------- criterion to banks and fill port
  output logic                           tlbi_open,
  output logic                           tlbi_clear_all,
  output logic [2:0]                     tlbi_kind,
  output logic [VPN_BITS-1:0]            tlbi_vpn,
  output logic [VPN_BITS-1:0]            tlbi_last_vpn,
  output logic [ASID_BITS-1:0]           tlbi_asid,
  output logic [VMID_BITS-1:0]           tlbi_vmid,
  output logic [REGIME_BITS-1:0]         tlbi_regime,
  input  logic [BANKS-1:0]               large_held,

  // ---------------------------------------------------------------- sweep slots
  output logic [BANKS-1:0]               sweep_valid,
  output logic [BANKS-1:0]               sweep_lag,
  output logic [BANKS-1:0][SET_BITS-1:0] sweep_set,
  input  logic [BANKS-1:0]               sweep_grant,

  // ---------------------------------------------------------------- fills
  input  logic                           fill_held,
  input  logic                           fill_drop,
  input  logic                           fill_grant,
  input  logic                           offer_hit
);

  // ---------------------------------------------------------------- acceptance
  logic ready_q;
  logic open_q;
  logic done_q;
  logic accept;
  logic open_next;
  logic done_next;

  assign accept    = req_valid && ready_q;
  assign open_next = accept || (open_q && !done_q);

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
      done_q  <= 1'b0;
    end else begin
      ready_q <= !open_next;
      done_q  <= done_next;
    end
  end

  assign req_ready = ready_q;
  assign done      = done_q;

  // ---------------------------------------------------------------- kind decode
  // Reserved kinds clear everything, like ALL.
  logic kind_address;
  logic kind_clear;
  logic address_q;

  assign kind_address = (req_kind == TLBI_ADDRESS);
  assign kind_clear   = (req_kind != TLBI_VMID) && (req_kind != TLBI_ASID) && (req_kind != TLBI_RANGE) && !kind_address;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q         <= 1'b0;
      tlbi_clear_all <= 1'b0;
      address_q      <= 1'b0;
    end else begin
      open_q         <= open_next;
      tlbi_clear_all <= accept && kind_clear;
      if (accept) begin
        address_q <= kind_address;
      end
    end
  end

  assign tlbi_open = open_q;

  // ---------------------------------------------------------------- criterion registers
  logic criterion_clk;

  stlb_clock_gate u_criterion_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (criterion_clk)
  );

  always_ff @(posedge criterion_clk) begin
    tlbi_kind     <= req_kind;
    tlbi_vpn      <= req_vpn;
    tlbi_last_vpn <= req_last_vpn;
    tlbi_asid     <= req_asid;
    tlbi_vmid     <= req_vmid;
    tlbi_regime   <= req_regime;
  end

  // ---------------------------------------------------------------- sweep of each bank
  // The pace is one set every 1.9 cycles, kept as 20 credits a cycle
  // against 38 a set. 128 sets then take 243 cycles, which with the start and
  // the drain of 8 cycles ends a sweep by cycle 252 of the 256 allowed. At
  // one set every 1.85 cycles the workload completed only 1.497 lookups a
  // cycle. A bank whose credit reaches one set is lagging and
  // takes priority over lookups and probes. The credit starts at one set so
  // that the first read is due at once.
  localparam int CREDIT_BITS  = 13;
  localparam int CYCLE_CREDIT = 20;
  localparam int SET_CREDIT   = 38;

  logic [BANKS-1:0] sweeping;
  logic [BANKS-1:0] upgrade;
  logic             first_open;
  logic             start_whole;
  logic             start_address;

  // The sweep starts in the cycle after acceptance, from the criterion
  // registers, because the request pins arrive too late in the cycle to
  // reach the sweep registers of all four banks.
  logic [1:0] watch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_open <= 1'b0;
      watch      <= '0;
    end else begin
      first_open <= accept;
      watch      <= {watch[0], first_open};
    end
  end

  assign start_whole   = (tlbi_kind == TLBI_VMID) || (tlbi_kind == TLBI_ASID) || (tlbi_kind == TLBI_RANGE);
  assign start_address = (tlbi_kind == TLBI_ADDRESS);

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic                          whole;
    logic                          own_bank;
    logic                          last_set;
    logic [SET_BITS-1:0]           pointer;
    logic signed [CREDIT_BITS-1:0] credit;
    logic signed [CREDIT_BITS-1:0] credit_idle;
    logic signed [CREDIT_BITS-1:0] credit_read;
    logic                          lag;

    assign own_bank      = (tlbi_vpn[1:0] == 2'(bank));
    assign last_set      = !whole || (pointer == SET_BITS'(SETS - 1));
    assign credit_idle   = credit + CREDIT_BITS'(CYCLE_CREDIT);
    assign credit_read   = credit + CREDIT_BITS'(CYCLE_CREDIT - SET_CREDIT);

    // A bank reading one set starts a whole sweep when its flag rises in a+2
    // or a+3, from a splinter probed in a-2 or a-1 and written after the
    // flags were read in a+1. A fill probed in a or later is compared with
    // the open criterion and dropped if it matches, so a later rise is
    // ignored.
    assign upgrade[bank] = (|watch) && address_q && large_held[bank] && !whole;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sweeping[bank] <= 1'b0;
        whole          <= 1'b0;
      end else if (first_open) begin
        sweeping[bank] <= start_whole || (start_address && (large_held[bank] || own_bank));
        whole          <= start_whole || (start_address && large_held[bank]);
      end else if (upgrade[bank]) begin
        sweeping[bank] <= 1'b1;
        whole          <= 1'b1;
      end else if (sweep_grant[bank] && last_set) begin
        sweeping[bank] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (first_open) begin
        pointer <= (start_address && !large_held[bank]) ? tlbi_vpn[SET_BITS+1:2] : '0;
      end else if (upgrade[bank]) begin
        pointer <= '0;
      end else if (sweep_grant[bank]) begin
        pointer <= pointer + SET_BITS'(1);
      end
    end

    always_ff @(posedge clk) begin
      if (first_open) begin
        credit <= CREDIT_BITS'(SET_CREDIT);
        lag    <= 1'b1;
      end else if (sweep_grant[bank]) begin
        credit <= credit_read;
        lag    <= (credit_read >= CREDIT_BITS'(SET_CREDIT));
      end else if (sweeping[bank]) begin
        credit <= credit_idle;
        lag    <= (credit_idle >= CREDIT_BITS'(SET_CREDIT));
      end
    end

    assign sweep_valid[bank] = sweeping[bank];
    assign sweep_lag[bank]   = lag;
    assign sweep_set[bank]   = pointer;
  end

  // ---------------------------------------------------------------- drain after the last clear
  // A sweep read at t clears at the end of t+3, and a lookup that read its set
  // up to then presents its response by t+7. Reloading the count with every
  // sweep read, and at acceptance for invalidate-all and for lookups already
  // in the banks, holds tlbi_done until then.
  localparam int DRAIN_CYCLES = 5;

  logic [2:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else if (accept || (|sweep_grant)) begin
      drain <= 3'(DRAIN_CYCLES);
    end else if (drain != 3'd0) begin
      drain <= drain - 3'd1;
    end
  end

  // ---------------------------------------------------------------- fills older than the invalidation
  // A fill in the buffer when the invalidation opens must be written or
  // dropped first, including one in its check cycle, which is held but not
  // yet offered. Its write takes the slot two cycles after its probe. A fill
  // accepted in the acceptance cycle is checked while the invalidation is
  // open, so it is dropped at the port if it matches and is not waited for.
  logic       old_held;
  logic       old_next;
  logic [1:0] old_probe;
  logic       old_pending;

  assign old_next = (accept ? fill_held : old_held) && !fill_grant && !fill_drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      old_held  <= 1'b0;
      old_probe <= '0;
    end else begin
      old_held  <= old_next;
      old_probe <= {old_probe[0], old_held && fill_grant};
    end
  end

  assign old_pending = old_held || (|old_probe);

  // ---------------------------------------------------------------- offer waiting at acceptance
  // A fill offered in the acceptance cycle can come from a walk that read the
  // table before it, and the walker holds it until it is accepted. The offer
  // hit of the next cycle compares it, and unless its check cycle drops it
  // there, completion waits until the port drops it. Offers made after the
  // acceptance cycle come from later walks and never hold completion.
  logic stale_offer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_offer <= 1'b0;
    end else begin
      stale_offer <= ((first_open && offer_hit) || stale_offer) && !fill_drop;
    end
  end

  // ---------------------------------------------------------------- completion
  assign done_next = open_q && !done_q && (drain == 3'd0) && !(|sweeping) && !(|upgrade) && !old_pending && !stale_offer;

endmodule
