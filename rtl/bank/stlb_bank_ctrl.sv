// ============================================================================
// stlb_bank_ctrl.sv
// Bank input register, slot decode, fill write
// ============================================================================

module stlb_bank_ctrl
  import stlb_pkg::*;
#(
  parameter int WAYS       = 8,
  parameter int ENTRY_BITS = DATA_PARITY_BIT + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [1:0]             bank_index,
  input  logic                   scan_en,

  // ---------------------------------------------------------------- slot request pins
  input  logic                   req_valid,
  input  logic [1:0]             req_op,
  input  logic [SET_BITS-1:0]    req_set,
  input  logic [TAG_BITS-1:0]    req_tag,
  input  logic [ASID_BITS-1:0]   req_asid,
  input  logic [VMID_BITS-1:0]   req_vmid,
  input  logic [REGIME_BITS-1:0] req_regime,
  input  logic                   req_global,
  input  logic [PPN_BITS-1:0]    req_ppn,
  input  logic [ATTR_BITS-1:0]   req_attr,
  input  logic [SIZE_BITS-1:0]   req_size,

  // ---------------------------------------------------------------- open invalidation pins
  input  logic                   tlbi_open,
  input  logic                   tlbi_clear_all,
  input  logic [2:0]             tlbi_kind,
  input  logic [VPN_BITS-1:0]    tlbi_vpn,
  input  logic [VPN_BITS-1:0]    tlbi_last_vpn,
  input  logic [ASID_BITS-1:0]   tlbi_asid,
  input  logic [VMID_BITS-1:0]   tlbi_vmid,
  input  logic [REGIME_BITS-1:0] tlbi_regime,

  // ---------------------------------------------------------------- macro port, C2
  output logic [SET_BITS-1:0]    ram_address,
  output logic [WAYS-1:0]        ram_enable,
  output logic [WAYS-1:0]        ram_write,
  output logic [WORD_BITS-1:0]   tag_write_word,
  output logic [WORD_BITS-1:0]   data_write_word,

  // ---------------------------------------------------------------- way match, C3
  output logic [SET_BITS-1:0]    c3_set,
  output logic [TAG_BITS-1:0]    c3_tag,
  output logic [ASID_BITS-1:0]   c3_asid,
  output logic [VMID_BITS-1:0]   c3_vmid,
  output logic [REGIME_BITS-1:0] c3_regime,
  output logic [2:0]             match_kind,
  output logic [VPN_BITS-1:0]    match_vpn,
  output logic [VPN_BITS-1:0]    match_last_vpn,
  output logic [ASID_BITS-1:0]   match_asid,
  output logic [VMID_BITS-1:0]   match_vmid,
  output logic [REGIME_BITS-1:0] match_regime,
  output logic [WAYS-1:0]        forward_ways,
  output logic                   forward_hit,
  output logic [ENTRY_BITS-1:0]  forward_entry,
  input  logic [WAYS-1:0]        way_sweep_match,

  // ---------------------------------------------------------------- valid and pseudo-LRU arrays
  output logic [SET_BITS-1:0]    c2_set,
  output logic [SET_BITS-1:0]    c4_set,
  output logic                   c2_same_c4,
  output logic                   c3_same_c4,
  input  logic [WAYS-1:0]        valid_row,
  input  logic [WAYS-1:0]        plru_victim,
  output logic                   valid_update,
  output logic [WAYS-1:0]        valid_clear,
  output logic [WAYS-1:0]        valid_set,
  output logic                   clear_all,
  output logic                   plru_update,
  output logic [WAYS-1:0]        plru_way,

  // ---------------------------------------------------------------- way select and output
  output logic                   c3_lookup,
  output logic                   c4_lookup,
  output logic [5:0]             c4_filter,
  input  logic [WAYS-1:0]        hit_ways,
  input  logic                   lookup_hit,
  input  logic                   lookup_error,

  // ---------------------------------------------------------------- status
  output logic                   large_held
);

  // ---------------------------------------------------------------- input register, C2
  logic                   request_clk;
  logic                   c2_valid;
  logic [1:0]             c2_op;
  logic [TAG_BITS-1:0]    c2_tag;
  logic [ASID_BITS-1:0]   c2_asid;
  logic [VMID_BITS-1:0]   c2_vmid;
  logic [REGIME_BITS-1:0] c2_regime;
  logic                   c2_open;
  logic [2:0]             c2_kind;
  logic [VPN_BITS-1:0]    c2_first_vpn;
  logic [VPN_BITS-1:0]    c2_last_vpn;
  logic [ASID_BITS-1:0]   c2_tlbi_asid;
  logic [VMID_BITS-1:0]   c2_tlbi_vmid;
  logic [REGIME_BITS-1:0] c2_tlbi_regime;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid  <= 1'b0;
      clear_all <= 1'b0;
    end else begin
      c2_valid  <= req_valid;
      clear_all <= tlbi_clear_all;
    end
  end

  stlb_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    c2_op     <= req_op;
    c2_set    <= req_set;
    c2_tag    <= req_tag;
    c2_asid   <= req_asid;
    c2_vmid   <= req_vmid;
    c2_regime <= req_regime;
  end

  // The criterion copy is loaded in every cycle, with or without a request,
  // so the fill compare below always sees the pins of the cycle before.
  always_ff @(posedge clk) begin
    c2_open        <= tlbi_open;
    c2_kind        <= tlbi_kind;
    c2_first_vpn   <= tlbi_vpn;
    c2_last_vpn    <= tlbi_last_vpn;
    c2_tlbi_asid   <= tlbi_asid;
    c2_tlbi_vmid   <= tlbi_vmid;
    c2_tlbi_regime <= tlbi_regime;
  end

  // ---------------------------------------------------------------- fill register
  // Loaded from the pins with the probe and held until its write slot.
  logic                   fill_load;
  logic                   fill_clk;
  logic [SET_BITS-1:0]    fill_set;
  logic [TAG_BITS-1:0]    fill_tag;
  logic [ASID_BITS-1:0]   fill_asid;
  logic [VMID_BITS-1:0]   fill_vmid;
  logic [REGIME_BITS-1:0] fill_regime;
  logic                   fill_global;
  logic [PPN_BITS-1:0]    fill_ppn;
  logic [ATTR_BITS-1:0]   fill_attr;
  logic [SIZE_BITS-1:0]   fill_size;

  assign fill_load = req_valid && (req_op == OP_PROBE);

  stlb_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_set    <= req_set;
    fill_tag    <= req_tag;
    fill_asid   <= req_asid;
    fill_vmid   <= req_vmid;
    fill_regime <= req_regime;
    fill_global <= req_global;
    fill_ppn    <= req_ppn;
    fill_attr   <= req_attr;
    fill_size   <= req_size;
  end

  // ---------------------------------------------------------------- slot decode
  logic       c2_probe;
  logic       c2_sweep;
  logic       c3_valid;
  logic [1:0] c3_op;
  logic       c3_probe;
  logic       c4_valid;
  logic [1:0] c4_op;
  logic       c4_sweep;

  assign c2_probe  = c2_valid && (c2_op == OP_PROBE);
  assign c2_sweep  = c2_valid && (c2_op == OP_SWEEP);
  assign c3_lookup = c3_valid && (c3_op == OP_LOOKUP);
  assign c3_probe  = c3_valid && (c3_op == OP_PROBE);
  assign c4_lookup = c4_valid && (c4_op == OP_LOOKUP);
  assign c4_sweep  = c4_valid && (c4_op == OP_SWEEP);

  // ---------------------------------------------------------------- filter copies, C2
  // The lookup's key is matched against its own copy of the criterion for
  // every splintered size and both values of the global bit, and C4 picks the
  // one that belongs to the hit way (bit 3 x global + size class).
  logic [VPN_BITS-1:0] c2_vpn;
  logic [5:0]          c2_filter;

  assign c2_vpn = {c2_tag, c2_set, bank_index};

  for (genvar global_value = 0; global_value < 2; global_value++) begin : g_global
    for (genvar size = 0; size < 3; size++) begin : g_size
      assign c2_filter[3 * global_value + size] = c2_open
                                               && tlbi_match(c2_kind, c2_first_vpn, c2_last_vpn,
                                                             c2_tlbi_asid, c2_tlbi_vmid, c2_tlbi_regime,
                                                             c2_vpn, SIZE_BITS'(size), 1'(global_value),
                                                             c2_asid, c2_vmid, c2_regime);
    end
  end

  // ---------------------------------------------------------------- fill drop
  // The fill is compared with the criterion copy, which holds the pins of the
  // cycle before. The copy of the probe's slot is compared in C2 and sets the
  // drop bit, and that of the next slot is compared in C3 and decides the
  // write. An invalidation that opens in the write slot itself finds the
  // entry in the macros, because its first sweep read is in the slot after.
  logic [VPN_BITS-1:0] fill_vpn;
  logic                fill_match;
  logic                fill_drop;
  logic                write_now;

  assign fill_vpn   = {fill_tag, fill_set, bank_index};
  assign fill_match = c2_open
                   && tlbi_match(c2_kind, c2_first_vpn, c2_last_vpn, c2_tlbi_asid, c2_tlbi_vmid, c2_tlbi_regime,
                                 fill_vpn, fill_size, fill_global, fill_asid, fill_vmid, fill_regime);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_drop <= 1'b0;
      write_now <= 1'b0;
    end else begin
      fill_drop <= !fill_load && (fill_drop || (c2_probe && fill_match));
      write_now <= c3_probe && !fill_drop && !fill_match;
    end
  end

  // ---------------------------------------------------------------- C3 register
  logic       key_clk;
  logic [5:0] c3_filter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
    end else begin
      c3_valid <= c2_valid;
    end
  end

  stlb_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (c2_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    c3_op     <= c2_op;
    c3_set    <= c2_set;
    c3_tag    <= c2_tag;
    c3_asid   <= c2_asid;
    c3_vmid   <= c2_vmid;
    c3_regime <= c2_regime;
    c3_filter <= c2_filter;
  end

  // ---------------------------------------------------------------- sweep criterion, C3
  // A sweep keeps its own copy of the criterion for its C3 match, which also
  // keeps the eight ways' comparators off the C2 copy.
  logic sweep_clk;

  stlb_clock_gate u_sweep_gate (
    .clk         (clk),
    .enable      (c2_sweep),
    .test_enable (scan_en),
    .gated_clk   (sweep_clk)
  );

  always_ff @(posedge sweep_clk) begin
    match_kind     <= c2_kind;
    match_vpn      <= c2_first_vpn;
    match_last_vpn <= c2_last_vpn;
    match_asid     <= c2_tlbi_asid;
    match_vmid     <= c2_tlbi_vmid;
    match_regime   <= c2_tlbi_regime;
  end

  // ---------------------------------------------------------------- set compares
  // Whether the requests in C2 and C3 read the set that C4 updates is found
  // one cycle ahead, which keeps the set compares off the row merges and the
  // forwarding select.
  always_ff @(posedge clk) begin
    c2_same_c4 <= (req_set == c3_set);
    c3_same_c4 <= (c2_set == c3_set);
  end

  // ---------------------------------------------------------------- probe fallback way, C3
  // The lowest invalid way, else the pseudo-LRU victim, from rows that
  // include the update made at the end of this cycle by the slot before the
  // probe.
  logic [WAYS-1:0] invalid_way;
  logic [WAYS-1:0] fallback_way;

  always_comb begin
    logic found;
    found       = 1'b0;
    invalid_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      invalid_way[way] = !valid_row[way] && !found;
      found            = found || !valid_row[way];
    end
  end

  assign fallback_way = (&valid_row) ? plru_victim : invalid_way;

  // ---------------------------------------------------------------- C4 register
  // The way mask holds the fallback way of a probe or the matching ways of a
  // sweep.
  logic            stage_clk;
  logic [WAYS-1:0] c4_ways;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
    end else begin
      c4_valid <= c3_valid;
    end
  end

  stlb_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (c3_valid),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    c4_op     <= c3_op;
    c4_set    <= c3_set;
    c4_filter <= c3_filter;
    c4_ways   <= c3_probe ? fallback_way : way_sweep_match;
  end

  // ---------------------------------------------------------------- probe way choice, C4
  // The probe's key match arrives as its registered hit vector. The lowest
  // matching way wins over the fallback way.
  logic [WAYS-1:0] matching_way;
  logic [WAYS-1:0] probe_way;
  logic [WAYS-1:0] write_ways;

  always_comb begin
    logic found;
    found        = 1'b0;
    matching_way = '0;
    for (int way = 0; way < WAYS; way++) begin
      matching_way[way] = hit_ways[way] && !found;
      found             = found || hit_ways[way];
    end
  end

  assign probe_way  = (|hit_ways) ? matching_way : c4_ways;
  assign write_ways = write_now ? probe_way : '0;

  // ---------------------------------------------------------------- macro port, C2 and write slot
  // The macro address has its own register, apart from the set that drives
  // the row read of the flop arrays. The write slot carries no request, so
  // the fill's set is loaded for it.
  logic [TAG_PARITY_LOW-1:0]  tag_fields;
  logic [DATA_PARITY_BIT-1:0] data_fields;

  always_ff @(posedge clk) begin
    ram_address <= req_valid ? req_set : fill_set;
  end

  assign ram_enable = {WAYS{c2_valid}} | write_ways;
  assign ram_write  = write_ways;

  assign tag_fields[TAG_LSB +: TAG_BITS]       = fill_tag;
  assign tag_fields[ASID_LSB +: ASID_BITS]     = fill_asid;
  assign tag_fields[VMID_LSB +: VMID_BITS]     = fill_vmid;
  assign tag_fields[GLOBAL_BIT]                = fill_global;
  assign tag_fields[REGIME_LSB +: REGIME_BITS] = fill_regime;
  assign tag_write_word                        = {^tag_fields[TAG_PARITY_LOW-1:32], ^tag_fields[31:0], tag_fields};

  assign data_fields[PPN_LSB +: PPN_BITS]      = fill_ppn;
  assign data_fields[ATTR_LSB +: ATTR_BITS]    = fill_attr;
  assign data_fields[SIZE_LSB +: SIZE_BITS]    = fill_size;
  assign data_write_word                       = {{(WORD_BITS-DATA_PARITY_BIT-1){1'b0}}, ^data_fields, data_fields};

  // ---------------------------------------------------------------- forwarding, C3
  // A lookup or sweep in C3 read its set one cycle before the write of that
  // set. The written way's macro word is stale, so a lookup takes the new
  // entry instead and a sweep skips the way.
  assign forward_ways  = (write_now && c3_same_c4) ? probe_way : '0;
  assign forward_entry = {fill_global, data_fields};
  assign forward_hit   = (fill_tag == c3_tag)
                      && (fill_regime == c3_regime)
                      && (fill_vmid == c3_vmid)
                      && (fill_global || (fill_asid == c3_asid));

  // ---------------------------------------------------------------- array updates, C4
  assign valid_update = write_now || (c4_sweep && (|c4_ways)) || lookup_error;
  assign valid_set    = write_ways;
  assign valid_clear  = c4_sweep ? c4_ways : (lookup_error ? hit_ways : '0);
  assign plru_update  = write_now || lookup_hit;
  assign plru_way     = write_now ? probe_way : hit_ways;

  // ---------------------------------------------------------------- large page flag
  always_ff @(posedge clk) begin
    if (!rst_n || clear_all) begin
      large_held <= 1'b0;
    end else if (write_now && (fill_size != SIZE_4K)) begin
      large_held <= 1'b1;
    end
  end

endmodule
