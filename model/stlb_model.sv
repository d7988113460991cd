// ============================================================================
// stlb_model.sv
// Transaction-level reference model of the shared TLB
// ============================================================================

`timescale 1ns/1ps

package stlb_model;

  import stlb_pkg::*;

  // ---------------------------------------------------------------- constants
  localparam longint NEVER           = 64'sh3fff_ffff_ffff_ffff;
  localparam int     PRUNE_MARGIN    = 2000;
  localparam int     HISTORY         = 8;
  localparam int     ERROR_DRAIN     = 200;
  localparam int     LARGE_IN_FLIGHT = 16;

  // ---------------------------------------------------------------- transactions
  typedef struct packed {
    logic [VPN_BITS-1:0]    vpn;
    logic [ASID_BITS-1:0]   asid;
    logic [VMID_BITS-1:0]   vmid;
    logic [REGIME_BITS-1:0] regime;
  } lookup_key_t;

  typedef struct packed {
    logic [VPN_BITS-1:0]    vpn;
    logic [ASID_BITS-1:0]   asid;
    logic [VMID_BITS-1:0]   vmid;
    logic [REGIME_BITS-1:0] regime;
    logic                   global_page;
    logic [PPN_BITS-1:0]    ppn;
    logic [ATTR_BITS-1:0]   attr;
    logic [SIZE_BITS-1:0]   size;
  } translation_t;

  typedef struct packed {
    logic [2:0]             kind;
    logic [VPN_BITS-1:0]    vpn;
    logic [VPN_BITS-1:0]    last_vpn;
    logic [ASID_BITS-1:0]   asid;
    logic [VMID_BITS-1:0]   vmid;
    logic [REGIME_BITS-1:0] regime;
  } invalidation_t;

  typedef struct packed {
    logic                   hit;
    logic                   error;
    logic [PPN_BITS-1:0]    ppn;
    logic [ATTR_BITS-1:0]   attr;
    logic [SIZE_BITS-1:0]   size;
    logic                   global_page;
  } result_t;

  typedef enum int {
    FILL_WRITTEN,
    FILL_DROPPED,
    FILL_UNDECIDED
  } fill_outcome_t;

  typedef struct {
    translation_t offered;
    translation_t stored;
    bit           corrupt;
    longint       accepted;
  } held_fill_t;

  // ---------------------------------------------------------------- addressing
  function automatic int bank_of(logic [VPN_BITS-1:0] vpn);
    return int'(vpn[1:0]);
  endfunction

  function automatic int set_of(logic [VPN_BITS-1:0] vpn);
    return int'(vpn[8:2]);
  endfunction

  function automatic int slot_of(logic [VPN_BITS-1:0] vpn);
    return bank_of(vpn) * SETS + set_of(vpn);
  endfunction

  // Reserved size codes cover 1 GB, as the 1 GB code does.
  function automatic int page_shift(logic [SIZE_BITS-1:0] size);
    if (size == 3'd0) return 0;
    if (size == 3'd1) return 9;
    return 18;
  endfunction

  function automatic logic [VPN_BITS-1:0] page_first(logic [VPN_BITS-1:0] vpn, logic [SIZE_BITS-1:0] size);
    logic [VPN_BITS-1:0] low;
    low = (VPN_BITS'(1) << page_shift(size)) - VPN_BITS'(1);
    return vpn & ~low;
  endfunction

  function automatic logic [VPN_BITS-1:0] page_last(logic [VPN_BITS-1:0] vpn, logic [SIZE_BITS-1:0] size);
    logic [VPN_BITS-1:0] low;
    low = (VPN_BITS'(1) << page_shift(size)) - VPN_BITS'(1);
    return vpn | low;
  endfunction

  // ---------------------------------------------------------------- pseudo-LRU tree
  // Node 0 splits the halves, nodes 1 and 2 the pairs of each half and
  // nodes 3 to 6 the ways of each pair. A node whose upper branch holds no
  // way is not stored and reads 0.
  function automatic bit plru_node_stored(int node, int ways);
    if (node == 0) return ways > 4;
    if (node <= 2) return ways > 4 * (node - 1) + 2;
    return ways > 2 * (node - 3) + 1;
  endfunction

  function automatic logic [6:0] plru_stored(logic [6:0] row, int ways);
    for (int node = 0; node < 7; node++) begin
      if (!plru_node_stored(node, ways)) row[node] = 1'b0;
    end
    return row;
  endfunction

  function automatic int plru_victim(logic [6:0] row, int ways);
    int way;
    row = plru_stored(row, ways);
    way = row[0] ? 4 : 0;
    if (row[1 + way / 4]) way += 2;
    if (row[3 + way / 2]) way += 1;
    return way;
  endfunction

  // An access points every node on the way's path away from it.
  function automatic logic [6:0] plru_touch(logic [6:0] row, int way, int ways);
    logic [2:0] bits;
    bits               = 3'(way);
    row[0]             = ~bits[2];
    row[1 + bits[2]]   = ~bits[1];
    row[3 + bits[2:1]] = ~bits[0];
    return plru_stored(row, ways);
  endfunction

  // ---------------------------------------------------------------- matching rules
  function automatic lookup_key_t key_of(translation_t entry);
    lookup_key_t key;
    key.vpn    = entry.vpn;
    key.asid   = entry.asid;
    key.vmid   = entry.vmid;
    key.regime = entry.regime;
    return key;
  endfunction

  function automatic bit key_hits(lookup_key_t key, translation_t entry);
    if (key.vpn != entry.vpn) return 1'b0;
    if (key.regime != entry.regime) return 1'b0;
    if (key.vmid != entry.vmid) return 1'b0;
    return entry.global_page || (key.asid == entry.asid);
  endfunction

  function automatic bit is_invalidate_all(logic [2:0] kind);
    return !(kind inside {TLBI_VMID, TLBI_ASID, TLBI_ADDRESS, TLBI_RANGE});
  endfunction

  function automatic bit invalidation_hits(invalidation_t request, translation_t entry);
    bit                  space;
    bit                  owner;
    logic [VPN_BITS-1:0] first;
    logic [VPN_BITS-1:0] last;
    space = (entry.regime == request.regime) && (entry.vmid == request.vmid);
    owner = entry.global_page || (entry.asid == request.asid);
    first = page_first(entry.vpn, entry.size);
    last  = page_last(entry.vpn, entry.size);
    case (request.kind)
      TLBI_VMID:    return space;
      TLBI_ASID:    return space && !entry.global_page && (entry.asid == request.asid);
      TLBI_ADDRESS: return space && owner && (request.vpn >= first) && (request.vpn <= last);
      TLBI_RANGE:   return space && owner && (first <= request.last_vpn) && (last >= request.vpn);
      default:      return 1'b1;
    endcase
  endfunction

  // ---------------------------------------------------------------- macro words
  function automatic logic [63:0] tag_word(translation_t entry);
    logic [63:0] word;
    word = '0;
    word[ASID_LSB-1:TAG_LSB]              = entry.vpn[VPN_BITS-1:9];
    word[VMID_LSB-1:ASID_LSB]             = entry.asid;
    word[GLOBAL_BIT-1:VMID_LSB]           = entry.vmid;
    word[GLOBAL_BIT]                      = entry.global_page;
    word[TAG_PARITY_LOW-1:REGIME_LSB]     = entry.regime;
    word[TAG_PARITY_LOW]                  = ^word[31:0];
    word[TAG_PARITY_HIGH]                 = ^word[61:32];
    return word;
  endfunction

  function automatic logic [63:0] data_word(translation_t entry);
    logic [63:0] word;
    word = '0;
    word[ATTR_LSB-1:PPN_LSB]              = entry.ppn;
    word[SIZE_LSB-1:ATTR_LSB]             = entry.attr;
    word[DATA_PARITY_BIT-1:SIZE_LSB]      = entry.size;
    word[DATA_PARITY_BIT]                 = ^word[40:0];
    return word;
  endfunction

  // Stored fields of an entry whose tag word was written as tag_word(entry) ^ flip.
  function automatic translation_t tag_upset(translation_t entry, logic [63:0] flip);
    logic [63:0]  word;
    translation_t stored;
    word               = tag_word(entry) ^ flip;
    stored             = entry;
    stored.vpn[VPN_BITS-1:9] = word[ASID_LSB-1:TAG_LSB];
    stored.asid        = word[VMID_LSB-1:ASID_LSB];
    stored.vmid        = word[GLOBAL_BIT-1:VMID_LSB];
    stored.global_page = word[GLOBAL_BIT];
    stored.regime      = word[TAG_PARITY_LOW-1:REGIME_LSB];
    return stored;
  endfunction

  function automatic result_t hit_result(translation_t entry);
    result_t result;
    result             = '0;
    result.hit         = 1'b1;
    result.ppn         = entry.ppn;
    result.attr        = entry.attr;
    result.size        = entry.size;
    result.global_page = entry.global_page;
    return result;
  endfunction

  function automatic string key_text(lookup_key_t key);
    return $sformatf("vpn %09h asid %04h vmid %04h regime %0d", key.vpn, key.asid, key.vmid, key.regime);
  endfunction

  function automatic string result_text(result_t result);
    return $sformatf("hit %0b error %0b ppn %08h attr %02h size %0d global %0b", result.hit, result.error,
                     result.ppn, result.attr, result.size, result.global_page);
  endfunction

  // ---------------------------------------------------------------- entry
  class model_entry;
    translation_t offered;
    translation_t stored;
    longint       accepted;
    longint       visible;
    longint       killed_at;
    longint       killed_done;
    longint       replaced_from;
    model_entry   replacement;
    bit           uncertain;
    bit           corrupt;
    bit           error_cleared;

    function new(translation_t offered, translation_t stored, longint accepted, longint visible);
      this.offered       = offered;
      this.stored        = stored;
      this.accepted      = accepted;
      this.visible       = visible;
      this.killed_at     = NEVER;
      this.killed_done   = NEVER;
      this.replaced_from = NEVER;
      this.replacement   = null;
      this.uncertain     = 1'b0;
      this.corrupt       = 1'b0;
      this.error_cleared = 1'b0;
    endfunction

    // A lookup accepted at accepted_cycle and answered at response_cycle may
    // see this entry.
    function bit possible(longint accepted_cycle, longint response_cycle);
      if (accepted > response_cycle) return 1'b0;
      if (accepted_cycle > killed_at) return 1'b0;
      if (response_cycle > killed_done) return 1'b0;
      if (accepted_cycle > replaced_from) return 1'b0;
      return 1'b1;
    endfunction

    // An error takes precedence over the invalidation filter, so an entry
    // that an open invalidation removes can still give an error until the
    // invalidation completes.
    function bit possible_for_error(longint accepted_cycle, longint response_cycle);
      if (accepted > response_cycle) return 1'b0;
      if (error_cleared && accepted_cycle > killed_at) return 1'b0;
      if (response_cycle > killed_done) return 1'b0;
      if (accepted_cycle > replaced_from) return 1'b0;
      return 1'b1;
    endfunction

    // The entry was certainly present for the whole lookup.
    function bit certain(longint accepted_cycle, longint response_cycle);
      if (!possible(accepted_cycle, response_cycle)) return 1'b0;
      if (uncertain) return 1'b0;
      if (accepted_cycle < visible) return 1'b0;
      if (killed_at <= response_cycle) return 1'b0;
      return 1'b1;
    endfunction

    function bit occupies(longint cycle);
      if (replacement != null) return 1'b0;
      if (killed_done < cycle) return 1'b0;
      return 1'b1;
    endfunction
  endclass

  // ---------------------------------------------------------------- invalidation record
  class invalidation_record;
    invalidation_t request;
    longint        accepted;
    longint        done;
    model_entry    matched[$];

    function new(invalidation_t request, longint accepted);
      this.request  = request;
      this.accepted = accepted;
      this.done     = NEVER;
    endfunction
  endclass

  // ---------------------------------------------------------------- reference model
  class stlb_reference;
    int                 ways;
    model_entry         slots[BANKS*SETS][$];
    invalidation_record open_record;
    invalidation_record closed[$];

    // lookup disable, CONTROL[0]
    bit                 disable_before;
    bit                 disable_after;
    longint             disable_change_from;
    longint             disable_change_to;

    // fill disable, CONTROL[1], and the fills that a write in flight leaves open
    bit                 fill_disable;
    bit                 control_pending;
    logic [7:0]         control_data;
    held_fill_t         undecided[$];
    bit                 resolving;

    // ring registers
    logic [7:0]         scratch;
    logic [7:0]         control;
    logic [7:0]         errors;
    bit                 large_held[BANKS];
    bit                 large_unsure;
    longint             large_changed;
    model_entry         last_entry;
    model_entry         unseen[$];

    // counts
    int                 fills_written;
    int                 fills_dropped;

    function new(int ways);
      if (ways < 6 || ways > 8) $error("stlb_reference: %0d ways, 6 to 8 are supported", ways);
      this.ways = ways;
      reset();
    endfunction

    // victim and update of a pseudo-LRU row at this number of ways
    function int victim(logic [6:0] row);
      return plru_victim(row, ways);
    endfunction

    function logic [6:0] touch(logic [6:0] row, int way);
      return plru_touch(row, way, ways);
    endfunction

    // ---------------------------------------------------------- core reset
    function void reset();
      foreach (slots[slot]) slots[slot].delete();
      open_record         = null;
      closed.delete();
      disable_before      = 1'b0;
      disable_after       = 1'b0;
      disable_change_from = NEVER;
      disable_change_to   = NEVER;
      fill_disable        = 1'b0;
      control_pending     = 1'b0;
      control_data        = 8'h00;
      resolving           = 1'b0;
      undecided.delete();
      scratch             = 8'h00;
      control             = 8'h00;
      errors              = 8'h00;
      foreach (large_held[bank]) large_held[bank] = 1'b0;
      large_unsure        = 1'b0;
      large_changed       = -NEVER;
      last_entry          = null;
      unseen.delete();
    endfunction

    function bit any_large();
      return large_held[0] || large_held[1] || large_held[2] || large_held[3];
    endfunction

    function void prune(int slot, longint cycle);
      model_entry kept[$];
      foreach (slots[slot][index]) begin
        if (slots[slot][index].killed_done < cycle - PRUNE_MARGIN) continue;
        if (slots[slot][index].replaced_from < cycle - PRUNE_MARGIN) continue;
        kept.push_back(slots[slot][index]);
      end
      slots[slot] = kept;
    endfunction

    // ---------------------------------------------------------- fill
    // offered is what the walker sent; stored is what the macros hold, which
    // differs only when an upset was injected. Called in the fill's check
    // cycle, the cycle after its acceptance, so that an invalidation accepted
    // in the same cycle as the fill is already recorded.
    function fill_outcome_t fill(translation_t offered, translation_t stored, bit corrupt, longint accepted_cycle);
      model_entry         entry;
      model_entry         matching[$];
      int                 slot;
      int                 occupancy;
      invalidation_record records[$];

      // The port drops a matching fill when the invalidation is open in the
      // fill's acceptance cycle or its check cycle, that is when it is
      // accepted from cycle a through the tlbi_done cycle. Fills accepted
      // earlier are older fills, which the invalidation removes or the bank
      // drops.
      records = closed;
      if (open_record != null) records.push_back(open_record);
      foreach (records[index]) begin
        if (!invalidation_hits(records[index].request, offered)) continue;
        if (accepted_cycle >= records[index].accepted && accepted_cycle <= records[index].done) begin
          fills_dropped++;
          return FILL_DROPPED;
        end
      end

      // A write that changes CONTROL[1] takes effect in an access cycle that
      // the ports do not show, so walk_fill_ready decides the fills meanwhile.
      if (!resolving) begin
        if (control_pending && control_data[1] != fill_disable) begin
          undecided.push_back('{offered, stored, corrupt, accepted_cycle});
          return FILL_UNDECIDED;
        end
        if (fill_disable) begin
          fills_dropped++;
          return FILL_DROPPED;
        end
      end

      slot  = slot_of(offered.vpn);
      prune(slot, accepted_cycle);
      entry = new(offered, stored, accepted_cycle, NEVER);
      entry.corrupt = corrupt;
      last_entry    = entry;
      unseen.push_back(entry);

      // way reuse on a matching key
      foreach (slots[slot][index]) begin
        model_entry old;
        old = slots[slot][index];
        if (old.replacement != null) continue;
        if (old.killed_done < accepted_cycle) continue;
        if (key_hits(key_of(offered), old.stored)) matching.push_back(old);
      end
      if (matching.size() > 1) begin
        foreach (matching[index]) matching[index].uncertain = 1'b1;
      end
      else if (matching.size() == 1) begin
        matching[0].replacement = entry;
      end

      // a full set gives an unknown victim
      occupancy = 0;
      foreach (slots[slot][index]) begin
        if (slots[slot][index].occupies(accepted_cycle)) occupancy++;
      end
      if (occupancy >= ways) begin
        foreach (slots[slot][index]) begin
          if (slots[slot][index].occupies(accepted_cycle)) slots[slot][index].uncertain = 1'b1;
        end
      end

      slots[slot].push_back(entry);
      if (offered.size != 3'd0) begin
        large_held[bank_of(offered.vpn)] = 1'b1;
        large_changed = accepted_cycle;
      end
      fills_written++;
      return FILL_WRITTEN;
    endfunction

    // A written fill is seen by every lookup accepted in or after the first
    // cycle with walk_fill_ready high after its acceptance.
    function void fill_ready_seen(longint cycle);
      while (unseen.size() > 0 && unseen[0].accepted < cycle) begin
        model_entry entry;
        entry = unseen.pop_front();
        entry.visible = cycle;
        foreach (slots[slot_of(entry.offered.vpn)][index]) begin
          if (slots[slot_of(entry.offered.vpn)][index].replacement == entry) begin
            slots[slot_of(entry.offered.vpn)][index].replaced_from = cycle - 1;
          end
        end
      end
    endfunction

    function bit fills_unseen();
      return unseen.size() > 0;
    endfunction

    // The oldest undecided fill, dropped or written as the port showed.
    function void fill_resolve(bit dropped);
      held_fill_t held;
      if (undecided.size() == 0) return;
      held = undecided.pop_front();
      if (dropped) fills_dropped++;
      else begin
        resolving = 1'b1;
        void'(fill(held.offered, held.stored, held.corrupt, held.accepted));
        resolving = 1'b0;
      end
    endfunction

    // ---------------------------------------------------------- invalidation
    function void invalidation_accept(invalidation_t request, longint cycle);
      invalidation_record record;
      record = new(request, cycle);
      foreach (slots[slot]) begin
        foreach (slots[slot][index]) begin
          model_entry entry;
          entry = slots[slot][index];
          if (!invalidation_hits(request, entry.stored)) continue;
          if (entry.killed_at > cycle) entry.killed_at = cycle;
          record.matched.push_back(entry);
          // A splinter still in flight may be dropped by the bank's compare,
          // and then its bank's large_held stays low.
          if (entry.stored.size != 3'd0 && entry.accepted + LARGE_IN_FLIGHT > cycle) large_unsure = 1'b1;
        end
      end
      if (is_invalidate_all(request.kind)) begin
        foreach (large_held[bank]) large_held[bank] = 1'b0;
        large_unsure  = 1'b0;
        large_changed = cycle;
      end
      open_record = record;
    endfunction

    function void invalidation_done(longint cycle);
      if (open_record == null) return;
      foreach (open_record.matched[index]) begin
        if (open_record.matched[index].killed_done >= cycle) open_record.matched[index].killed_done = cycle - 1;
      end
      open_record.done = cycle;
      open_record.matched.delete();
      closed.push_back(open_record);
      if (closed.size() > HISTORY) void'(closed.pop_front());
      open_record = null;
    endfunction

    function bit invalidation_open();
      return open_record != null;
    endfunction

    // ---------------------------------------------------------- error clear
    // An error clears every way that the lookup matched, before any lookup
    // accepted in or after the cycle of the error response reads the set.
    // Lookups already in flight may still see the ways, so they stay in the
    // model for a while.
    function void error_clear(lookup_key_t key, longint cycle, bit counted);
      int slot;
      slot = slot_of(key.vpn);
      foreach (slots[slot][index]) begin
        if (key_hits(key, slots[slot][index].stored) && slots[slot][index].killed_at >= cycle) begin
          slots[slot][index].killed_at     = cycle - 1;
          slots[slot][index].killed_done   = cycle + ERROR_DRAIN;
          slots[slot][index].error_cleared = 1'b1;
        end
      end
      if (counted && errors != 8'hFF) errors = errors + 8'h01;
    endfunction

    // Marks the entries that a key hits as possibly cleared.
    function void error_possible(lookup_key_t key);
      int slot;
      slot = slot_of(key.vpn);
      foreach (slots[slot][index]) begin
        if (key_hits(key, slots[slot][index].stored)) slots[slot][index].uncertain = 1'b1;
      end
    endfunction

    // Settles an entry whose presence was left open, from lookups that the
    // testbench made afterwards.
    function void resolve(lookup_key_t key, bit present, longint cycle);
      int slot;
      slot = slot_of(key.vpn);
      foreach (slots[slot][index]) begin
        model_entry entry;
        entry = slots[slot][index];
        if (!key_hits(key, entry.stored) || entry.replacement != null || entry.killed_at < cycle) continue;
        if (present) entry.uncertain = 1'b0;
        else begin
          entry.killed_at   = cycle;
          entry.killed_done = cycle;
        end
      end
    endfunction

    // ---------------------------------------------------------- CONTROL writes
    function void control_change_started(longint cycle, logic [7:0] data);
      disable_before      = disable_after;
      disable_change_from = cycle;
      disable_change_to   = NEVER;
      control_pending     = 1'b1;
      control_data        = data;
    endfunction

    function void control_change_settled(longint cycle);
      disable_after     = control[0];
      disable_change_to = cycle;
      fill_disable      = control[1];
      control_pending   = 1'b0;
    endfunction

    // 0 enabled, 1 disabled, 2 either
    function int disable_state(longint accepted_cycle, longint response_cycle);
      if (disable_change_from == NEVER) return int'(disable_after);
      if (response_cycle < disable_change_from) return int'(disable_before);
      if (accepted_cycle > disable_change_to) return int'(disable_after);
      if (disable_before == disable_after && disable_change_to != NEVER) return int'(disable_after);
      return 2;
    endfunction

    // ---------------------------------------------------------- lookup check
    // Returns an empty string when the response is one that the
    // specification allows, and applies the clears that the response
    // implies.
    function string check_lookup(lookup_key_t key, longint accepted_cycle, longint response_cycle, result_t got);
      model_entry possible_entries[$];
      model_entry certain_entries[$];
      int         possible_ways;
      int         certain_ways;
      bit         corrupt_possible;
      bit         corrupt_certain;
      bit         error_allowed;
      bit         error_required;
      bit         fields_match;
      int         disabled;
      int         slot;

      slot = slot_of(key.vpn);
      prune(slot, response_cycle);
      corrupt_possible = 1'b0;
      corrupt_certain  = 1'b0;
      possible_ways    = 0;
      certain_ways     = 0;
      foreach (slots[slot][index]) begin
        model_entry entry;
        entry = slots[slot][index];
        if (!key_hits(key, entry.stored)) continue;
        if (entry.possible_for_error(accepted_cycle, response_cycle)) begin
          if (entry.corrupt) corrupt_possible = 1'b1;
          if (entry.replacement == null || !entry.replacement.possible_for_error(accepted_cycle, response_cycle)) begin
            possible_ways++;
          end
        end
        if (!entry.possible(accepted_cycle, response_cycle)) continue;
        possible_entries.push_back(entry);
        if (entry.certain(accepted_cycle, response_cycle)) begin
          certain_entries.push_back(entry);
          if (entry.corrupt) corrupt_certain = 1'b1;
          if (entry.replacement == null || !entry.replacement.certain(accepted_cycle, response_cycle)) certain_ways++;
        end
      end
      error_allowed  = corrupt_possible || (possible_ways > 1);
      error_required = corrupt_certain || (certain_ways > 1);
      disabled       = disable_state(accepted_cycle, response_cycle);

      // field discipline
      if (got.hit && got.error) return "hit and error both set";
      if (!got.hit && (got.ppn != '0 || got.attr != '0 || got.size != '0 || got.global_page != 1'b0)) begin
        return $sformatf("miss with nonzero fields: %s", result_text(got));
      end

      // errors
      if (got.error) begin
        if (disabled == 1) return "error response while CONTROL[0] disables lookups";
        if (!error_allowed) begin
          return $sformatf("unexpected error response (%0d possible entries)", possible_entries.size());
        end
        error_clear(key, response_cycle, 1'b1);
        return "";
      end

      // lookups disabled by CONTROL[0]
      if (disabled == 1) begin
        if (got.hit) return $sformatf("lookup disabled by CONTROL[0] but got %s", result_text(got));
        if (error_required) error_clear(key, response_cycle, 1'b0);
        else if (error_allowed) error_possible(key);
        return "";
      end

      // hits
      if (got.hit) begin
        if (error_required) return $sformatf("hit where an error is required: %s", result_text(got));
        fields_match = 1'b0;
        foreach (possible_entries[index]) begin
          if (!possible_entries[index].corrupt && hit_result(possible_entries[index].stored) == got) fields_match = 1'b1;
        end
        if (!fields_match) begin
          if (possible_entries.size() == 0) return $sformatf("hit on no present entry: %s", result_text(got));
          return $sformatf("hit with wrong fields: %s, expected %s", result_text(got),
                           result_text(hit_result(possible_entries[0].stored)));
        end
        return "";
      end

      // misses
      if (disabled == 2) begin
        if (error_allowed) error_possible(key);
        return "";
      end
      if (error_required) return "miss where an error is required";
      if (certain_entries.size() > 0) begin
        return $sformatf("miss where a hit is required: %s", result_text(hit_result(certain_entries[0].stored)));
      end
      return "";
    endfunction

    // ---------------------------------------------------------- ring registers
    function void ring_access(bit write, logic [7:0] address, logic [7:0] write_data, bit core_reset,
                              output bit error, output logic [7:0] read_data);
      error     = 1'b0;
      read_data = 8'h00;
      if (core_reset) begin
        error = 1'b1;
        return;
      end
      case (address)
        RING_REG_ID: begin
          if (write) error = 1'b1;
          else read_data = RING_ID_VALUE;
        end
        RING_REG_CONFIG: begin
          if (write) error = 1'b1;
          else read_data = {4'(BANKS), 4'(ways)};
        end
        RING_REG_STATUS: begin
          if (write) error = 1'b1;
          else read_data = {3'b000, large_held[3], large_held[2], large_held[1], large_held[0], invalidation_open()};
        end
        RING_REG_ERRORS: begin
          if (write) errors = 8'h00;
          read_data = errors;
        end
        RING_REG_CONTROL: begin
          if (write) control = {6'b0, write_data[1:0]};
          read_data = control;
        end
        RING_REG_SCRATCH: begin
          if (write) scratch = write_data;
          read_data = scratch;
        end
        default: error = 1'b1;
      endcase
    endfunction
  endclass

endpackage
