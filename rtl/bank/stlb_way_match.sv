// ============================================================================
// stlb_way_match.sv
// One way: key compare, parity, invalidation match
// ============================================================================

module stlb_way_match
  import stlb_pkg::*;
#(
  parameter int ENTRY_BITS = DATA_PARITY_BIT + 1
) (
  // ---------------------------------------------------------------- macro words and valid bit
  input  logic [WORD_BITS-1:0]   tag_word,
  // verilator lint_off UNUSEDSIGNAL
  // The spare bits of the data word are written 0 and never read.
  input  logic [WORD_BITS-1:0]   data_word,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                   valid,

  // ---------------------------------------------------------------- request key
  input  logic [TAG_BITS-1:0]    key_tag,
  input  logic [ASID_BITS-1:0]   key_asid,
  input  logic [VMID_BITS-1:0]   key_vmid,
  input  logic [REGIME_BITS-1:0] key_regime,
  input  logic [SET_BITS-1:0]    key_set,
  input  logic [1:0]             bank_index,

  // ---------------------------------------------------------------- sweep criterion
  input  logic [2:0]             tlbi_kind,
  input  logic [VPN_BITS-1:0]    tlbi_vpn,
  input  logic [VPN_BITS-1:0]    tlbi_last_vpn,
  input  logic [ASID_BITS-1:0]   tlbi_asid,
  input  logic [VMID_BITS-1:0]   tlbi_vmid,
  input  logic [REGIME_BITS-1:0] tlbi_regime,

  // ---------------------------------------------------------------- entry being written
  input  logic                   forward,
  input  logic                   forward_hit,
  input  logic [ENTRY_BITS-1:0]  forward_entry,

  // ---------------------------------------------------------------- results
  output logic                   hit,
  output logic                   tag_error,
  output logic                   data_error,
  output logic                   sweep_match,
  output logic [ENTRY_BITS-1:0]  entry
);

  // ---------------------------------------------------------------- tag word fields
  logic [TAG_BITS-1:0]    entry_tag;
  logic [ASID_BITS-1:0]   entry_asid;
  logic [VMID_BITS-1:0]   entry_vmid;
  logic [REGIME_BITS-1:0] entry_regime;
  logic                   entry_global;
  logic [SIZE_BITS-1:0]   entry_size;
  logic [VPN_BITS-1:0]    entry_vpn;

  assign entry_tag    = tag_word[TAG_LSB +: TAG_BITS];
  assign entry_asid   = tag_word[ASID_LSB +: ASID_BITS];
  assign entry_vmid   = tag_word[VMID_LSB +: VMID_BITS];
  assign entry_regime = tag_word[REGIME_LSB +: REGIME_BITS];
  assign entry_global = tag_word[GLOBAL_BIT];
  assign entry_size   = data_word[SIZE_LSB +: SIZE_BITS];
  assign entry_vpn    = {entry_tag, key_set, bank_index};

  // ---------------------------------------------------------------- key compare
  logic key_equal;

  assign key_equal = (entry_tag == key_tag)
                  && (entry_regime == key_regime)
                  && (entry_vmid == key_vmid)
                  && (entry_global || (entry_asid == key_asid));

  // The way being written this cycle holds a stale word in the macro, so its
  // result is replaced by the compare against the new entry.
  assign hit = forward ? forward_hit : (valid && key_equal);

  // ---------------------------------------------------------------- parity
  // Data parity is checked in each way beside the tag parity. Only the hit
  // way's result is used, which gives the outcome of a check after the
  // select and keeps the parity tree out of C4.
  logic parity_low_error;
  logic parity_high_error;

  assign parity_low_error  = ^{tag_word[TAG_PARITY_LOW], tag_word[31:0]};
  assign parity_high_error = ^{tag_word[TAG_PARITY_HIGH], tag_word[TAG_PARITY_LOW-1:32]};
  assign tag_error         = !forward && (parity_low_error || parity_high_error);
  assign data_error        = !forward && (^data_word[DATA_PARITY_BIT:0]);

  // ---------------------------------------------------------------- sweep match
  // The match is formed for each splintered size and the stored size picks
  // one at the end, so the size bits stay off the range compare. A way
  // written after the sweep read it is skipped.
  logic [2:0] size_match;

  for (genvar size = 0; size < 3; size++) begin : g_size
    assign size_match[size] = tlbi_match(tlbi_kind, tlbi_vpn, tlbi_last_vpn, tlbi_asid, tlbi_vmid, tlbi_regime,
                                         entry_vpn, SIZE_BITS'(size), entry_global, entry_asid, entry_vmid, entry_regime);
  end

  logic entry_match;

  assign entry_match = (entry_size == SIZE_4K) ? size_match[0]
                     : (entry_size == SIZE_2M) ? size_match[1]
                     : size_match[2];

  assign sweep_match = !forward && valid && entry_match;

  // ---------------------------------------------------------------- entry for the way select
  assign entry = forward ? forward_entry : {entry_global, data_word[DATA_PARITY_BIT-1:0]};

endmodule
