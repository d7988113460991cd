// ============================================================================
// stlb_lookup_port.sv
// Lookup skid buffer, response tracking and register
// ============================================================================

module stlb_lookup_port
  import stlb_pkg::*;
(
  // ---------------------------------------------------------------- clock, resets, scan
  input  logic                                clk,
  input  logic                                ready_rst_n,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // ---------------------------------------------------------------- request
  input  logic                                req_valid,
  output logic                                req_ready,
  input  logic [VPN_BITS-1:0]                 req_vpn,
  input  logic [ASID_BITS-1:0]                req_asid,
  input  logic [VMID_BITS-1:0]                req_vmid,
  input  logic [REGIME_BITS-1:0]              req_regime,
  input  logic [ID_BITS-1:0]                  req_id,

  // ---------------------------------------------------------------- head to the arbiter
  output logic                                head_valid,
  output logic [BANKS-1:0]                    head_bank,
  output logic [SET_BITS-1:0]                 head_set,
  output logic [TAG_BITS-1:0]                 head_tag,
  output logic [ASID_BITS-1:0]                head_asid,
  output logic [VMID_BITS-1:0]                head_vmid,
  output logic [REGIME_BITS-1:0]              head_regime,
  input  logic                                head_grant,

  // ---------------------------------------------------------------- bank responses
  input  logic [BANKS-1:0]                    bank_rsp_hit,
  input  logic [BANKS-1:0]                    bank_rsp_error,
  input  logic [BANKS-1:0][PPN_BITS-1:0]      bank_rsp_ppn,
  input  logic [BANKS-1:0][ATTR_BITS-1:0]     bank_rsp_attr,
  input  logic [BANKS-1:0][SIZE_BITS-1:0]     bank_rsp_size,
  input  logic [BANKS-1:0]                    bank_rsp_global,
  input  logic                                lookup_disable,

  // ---------------------------------------------------------------- response
  output logic                                rsp_valid,
  output logic [ID_BITS-1:0]                  rsp_id,
  output logic                                rsp_hit,
  output logic                                rsp_error,
  output logic [PPN_BITS-1:0]                 rsp_ppn,
  output logic [ATTR_BITS-1:0]                rsp_attr,
  output logic [SIZE_BITS-1:0]                rsp_size,
  output logic                                rsp_global
);

  // ---------------------------------------------------------------- skid entry
  typedef struct packed {
    logic [BANKS-1:0]       bank;
    logic [ID_BITS-1:0]     id;
    logic [REGIME_BITS-1:0] regime;
    logic [VMID_BITS-1:0]   vmid;
    logic [ASID_BITS-1:0]   asid;
    logic [TAG_BITS-1:0]    tag;
    logic [SET_BITS-1:0]    set;
  } entry_t;

  // ---------------------------------------------------------------- incoming entry
  // The bank is decoded here so that arbitration reads a one-hot flag.
  entry_t incoming;

  always_comb begin
    incoming.bank   = BANKS'(1) << req_vpn[1:0];
    incoming.id     = req_id;
    incoming.regime = req_regime;
    incoming.vmid   = req_vmid;
    incoming.asid   = req_asid;
    incoming.tag    = req_vpn[VPN_BITS-1:SET_BITS+2];
    incoming.set    = req_vpn[SET_BITS+1:2];
  end

  // ---------------------------------------------------------------- skid control
  // Entry 0 is always the head, so the arbiter sees a register and no mux.
  logic head_held;
  logic second_held;
  logic ready_q;
  logic push;
  logic pop;
  logic head_load;
  logic second_load;
  logic head_held_next;
  logic second_held_next;

  assign push             = req_valid && ready_q;
  assign pop              = head_grant;
  assign head_load        = (!head_held && push) || (head_held && pop && (push || second_held));
  assign second_load      = head_held && !second_held && push && !pop;
  assign head_held_next   = push || second_held || (head_held && !pop);
  assign second_held_next = (second_held && !pop) || second_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_held   <= 1'b0;
      second_held <= 1'b0;
    end else begin
      head_held   <= head_held_next;
      second_held <= second_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !second_held_next;
    end
  end

  assign req_ready = ready_q;

  // ---------------------------------------------------------------- skid entries
  logic   head_clk;
  logic   second_clk;
  entry_t head_entry;
  entry_t second_entry;

  stlb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  stlb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge head_clk) begin
    head_entry <= second_held ? second_entry : incoming;
  end

  always_ff @(posedge second_clk) begin
    second_entry <= incoming;
  end

  assign head_valid  = head_held;
  assign head_bank   = head_entry.bank;
  assign head_set    = head_entry.set;
  assign head_tag    = head_entry.tag;
  assign head_asid   = head_entry.asid;
  assign head_vmid   = head_entry.vmid;
  assign head_regime = head_entry.regime;

  // ---------------------------------------------------------------- response tracking
  // One stage per bank cycle from the bank pins (C1) to the bank response (C5).
  localparam int TRACK_STAGES = 4;

  logic [TRACK_STAGES-1:0][BANKS-1:0]   track_bank;
  logic [TRACK_STAGES-1:0][ID_BITS-1:0] track_id;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_bank <= '0;
    end else begin
      track_bank[0] <= head_grant ? head_entry.bank : '0;
      for (int stage = 1; stage < TRACK_STAGES; stage++) begin
        track_bank[stage] <= track_bank[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    track_id[0] <= head_entry.id;
    for (int stage = 1; stage < TRACK_STAGES; stage++) begin
      track_id[stage] <= track_id[stage-1];
    end
  end

  // ---------------------------------------------------------------- port merge
  logic [BANKS-1:0]     owner;
  logic [BANKS-1:0]     keep;
  logic                 merged_valid;
  logic                 merged_hit;
  logic                 merged_error;
  logic [PPN_BITS-1:0]  merged_ppn;
  logic [ATTR_BITS-1:0] merged_attr;
  logic [SIZE_BITS-1:0] merged_size;
  logic                 merged_global;
  logic [ID_BITS-1:0]   merged_id;

  assign owner        = track_bank[TRACK_STAGES-1];
  assign keep         = owner & bank_rsp_hit & {BANKS{!lookup_disable}};
  assign merged_valid = |owner;
  assign merged_hit   = |keep;
  assign merged_error = |(owner & bank_rsp_error) && !lookup_disable;
  assign merged_id    = merged_valid ? track_id[TRACK_STAGES-1] : '0;

  always_comb begin
    merged_ppn    = '0;
    merged_attr   = '0;
    merged_size   = '0;
    merged_global = 1'b0;
    for (int bank = 0; bank < BANKS; bank++) begin
      merged_ppn    = merged_ppn    | (bank_rsp_ppn[bank]  & {PPN_BITS{keep[bank]}});
      merged_attr   = merged_attr   | (bank_rsp_attr[bank] & {ATTR_BITS{keep[bank]}});
      merged_size   = merged_size   | (bank_rsp_size[bank] & {SIZE_BITS{keep[bank]}});
      merged_global = merged_global | (bank_rsp_global[bank] && keep[bank]);
    end
  end

  // ---------------------------------------------------------------- response register
  // Reset with the ready flops, so every field is 0 whenever rsp_valid is low.
  always_ff @(posedge clk) begin
    if (!ready_rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_id     <= '0;
      rsp_hit    <= 1'b0;
      rsp_error  <= 1'b0;
      rsp_ppn    <= '0;
      rsp_attr   <= '0;
      rsp_size   <= '0;
      rsp_global <= 1'b0;
    end else begin
      rsp_valid  <= merged_valid;
      rsp_id     <= merged_id;
      rsp_hit    <= merged_hit;
      rsp_error  <= merged_error;
      rsp_ppn    <= merged_ppn;
      rsp_attr   <= merged_attr;
      rsp_size   <= merged_size;
      rsp_global <= merged_global;
    end
  end

endmodule
