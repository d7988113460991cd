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
  output logic                        rsp_hit,
  output logic                        rsp_error,
  output logic [PPN_BITS-1:0]         rsp_ppn,
  output logic [ATTR_BITS-1:0]        rsp_attr,
  output logic [SIZE_BITS-1:0]        rsp_size,
  output logic                        rsp_global,

  // ---------------------------------------------------------------- status
  output logic                        large_held
);

  localparam int ENTRY_BITS = DATA_PARITY_BIT + 1;

  // ---------------------------------------------------------------- way count check
  // Elaboration stops on the missing module below when WAYS is out of range.
  if ((WAYS < 6) || (WAYS > 8)) begin : g_ways_check
    stlb_ways_out_of_range u_ways_out_of_range ();
  end

  // ---------------------------------------------------------------- scan
  assign scan_out = '0;

  // ---------------------------------------------------------------- control
  logic [SET_BITS-1:0]    ram_address;
  logic [WAYS-1:0]        ram_enable;
  logic [WAYS-1:0]        ram_write;
  logic [WORD_BITS-1:0]   tag_write_word;
  logic [WORD_BITS-1:0]   data_write_word;
  logic [SET_BITS-1:0]    c2_set;
  logic [SET_BITS-1:0]    c3_set;
  logic [SET_BITS-1:0]    c4_set;
  logic                   c2_same_c4;
  logic                   c3_same_c4;
  logic [TAG_BITS-1:0]    c3_tag;
  logic [ASID_BITS-1:0]   c3_asid;
  logic [VMID_BITS-1:0]   c3_vmid;
  logic [REGIME_BITS-1:0] c3_regime;
  logic [2:0]             match_kind;
  logic [VPN_BITS-1:0]    match_vpn;
  logic [VPN_BITS-1:0]    match_last_vpn;
  logic [ASID_BITS-1:0]   match_asid;
  logic [VMID_BITS-1:0]   match_vmid;
  logic [REGIME_BITS-1:0] match_regime;
  logic [WAYS-1:0]        forward_ways;
  logic                   forward_hit;
  logic [ENTRY_BITS-1:0]  forward_entry;
  logic [WAYS-1:0]        way_hit;
  logic [WAYS-1:0]        way_tag_error;
  logic [WAYS-1:0]        way_data_error;
  logic [WAYS-1:0]        way_sweep_match;
  logic [ENTRY_BITS-1:0]  way_entry [WAYS];
  logic [WAYS-1:0]        valid_row;
  logic [WAYS-1:0]        valid_current_row;
  logic [WAYS-1:0]        plru_victim;
  logic                   valid_update;
  logic [WAYS-1:0]        valid_clear;
  logic [WAYS-1:0]        valid_set;
  logic                   clear_all;
  logic                   plru_update;
  logic [WAYS-1:0]        plru_way;
  logic                   c3_lookup;
  logic                   c4_lookup;
  logic [5:0]             c4_filter;
  logic [WAYS-1:0]        hit_ways;
  logic                   lookup_hit;
  logic                   lookup_error;

  // ---------------------------------------------------------------- bank number
  // The tie is registered so that the input budget, which a tie does not
  // need, stays off the sweep's range compare.
  logic [1:0] bank_number;

  always_ff @(posedge clk) begin
    bank_number <= bank_index;
  end

  stlb_bank_ctrl #(
    .WAYS       (WAYS),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .bank_index      (bank_number),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_set         (req_set),
    .req_tag         (req_tag),
    .req_asid        (req_asid),
    .req_vmid        (req_vmid),
    .req_regime      (req_regime),
    .req_global      (req_global),
    .req_ppn         (req_ppn),
    .req_attr        (req_attr),
    .req_size        (req_size),
    .tlbi_open       (tlbi_open),
    .tlbi_clear_all  (tlbi_clear_all),
    .tlbi_kind       (tlbi_kind),
    .tlbi_vpn        (tlbi_vpn),
    .tlbi_last_vpn   (tlbi_last_vpn),
    .tlbi_asid       (tlbi_asid),
    .tlbi_vmid       (tlbi_vmid),
    .tlbi_regime     (tlbi_regime),
    .ram_address     (ram_address),
    .ram_enable      (ram_enable),
    .ram_write       (ram_write),
    .tag_write_word  (tag_write_word),
    .data_write_word (data_write_word),
    .c3_set          (c3_set),
    .c3_tag          (c3_tag),
    .c3_asid         (c3_asid),
    .c3_vmid         (c3_vmid),
    .c3_regime       (c3_regime),
    .match_kind      (match_kind),
    .match_vpn       (match_vpn),
    .match_last_vpn  (match_last_vpn),
    .match_asid      (match_asid),
    .match_vmid      (match_vmid),
    .match_regime    (match_regime),
    .forward_ways    (forward_ways),
    .forward_hit     (forward_hit),
    .forward_entry   (forward_entry),
    .way_sweep_match (way_sweep_match),
    .c2_set          (c2_set),
    .c4_set          (c4_set),
    .c2_same_c4      (c2_same_c4),
    .c3_same_c4      (c3_same_c4),
    .valid_row       (valid_current_row),
    .plru_victim     (plru_victim),
    .valid_update    (valid_update),
    .valid_clear     (valid_clear),
    .valid_set       (valid_set),
    .clear_all       (clear_all),
    .plru_update     (plru_update),
    .plru_way        (plru_way),
    .c3_lookup       (c3_lookup),
    .c4_lookup       (c4_lookup),
    .c4_filter       (c4_filter),
    .hit_ways        (hit_ways),
    .lookup_hit      (lookup_hit),
    .lookup_error    (lookup_error),
    .large_held      (large_held)
  );

  // ---------------------------------------------------------------- ways
  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic [WORD_BITS-1:0] tag_word;
    logic [WORD_BITS-1:0] data_word;

    stlb_sram u_tag_ram (
      .clk        (clk),
      .enable     (ram_enable[way]),
      .write      (ram_write[way]),
      .address    (ram_address),
      .write_data (tag_write_word),
      .read_data  (tag_word)
    );

    stlb_sram u_data_ram (
      .clk        (clk),
      .enable     (ram_enable[way]),
      .write      (ram_write[way]),
      .address    (ram_address),
      .write_data (data_write_word),
      .read_data  (data_word)
    );

    stlb_way_match #(
      .ENTRY_BITS (ENTRY_BITS)
    ) u_match (
      .tag_word      (tag_word),
      .data_word     (data_word),
      .valid         (valid_row[way]),
      .key_tag       (c3_tag),
      .key_asid      (c3_asid),
      .key_vmid      (c3_vmid),
      .key_regime    (c3_regime),
      .key_set       (c3_set),
      .bank_index    (bank_number),
      .tlbi_kind     (match_kind),
      .tlbi_vpn      (match_vpn),
      .tlbi_last_vpn (match_last_vpn),
      .tlbi_asid     (match_asid),
      .tlbi_vmid     (match_vmid),
      .tlbi_regime   (match_regime),
      .forward       (forward_ways[way]),
      .forward_hit   (forward_hit),
      .forward_entry (forward_entry),
      .hit           (way_hit[way]),
      .tag_error     (way_tag_error[way]),
      .data_error    (way_data_error[way]),
      .sweep_match   (way_sweep_match[way]),
      .entry         (way_entry[way])
    );
  end

  // ---------------------------------------------------------------- valid and pseudo-LRU arrays
  stlb_valid_array #(
    .WAYS (WAYS)
  ) u_valid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_set   (c2_set),
    .c2_same_c4 (c2_same_c4),
    .c3_same_c4 (c3_same_c4),
    .c3_row     (valid_row),
    .c3_current_row (valid_current_row),
    .update     (valid_update),
    .update_set (c4_set),
    .clear_ways (valid_clear),
    .set_ways   (valid_set),
    .clear_all  (clear_all)
  );

  stlb_plru_array #(
    .WAYS (WAYS)
  ) u_plru (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_set   (c2_set),
    .c2_same_c4 (c2_same_c4),
    .c3_same_c4 (c3_same_c4),
    .victim     (plru_victim),
    .update     (plru_update),
    .update_set (c4_set),
    .update_way (plru_way)
  );

  // ---------------------------------------------------------------- way select and output register
  stlb_bank_select #(
    .WAYS       (WAYS),
    .ENTRY_BITS (ENTRY_BITS)
  ) u_select (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .c3_lookup        (c3_lookup),
    .way_hit          (way_hit),
    .way_tag_error    (way_tag_error),
    .way_data_error   (way_data_error),
    .way_entry        (way_entry),
    .c4_lookup        (c4_lookup),
    .c4_filter        (c4_filter),
    .hit_ways         (hit_ways),
    .lookup_hit       (lookup_hit),
    .lookup_error     (lookup_error),
    .rsp_hit          (rsp_hit),
    .rsp_error        (rsp_error),
    .rsp_ppn          (rsp_ppn),
    .rsp_attr         (rsp_attr),
    .rsp_size         (rsp_size),
    .rsp_global       (rsp_global)
  );

endmodule
