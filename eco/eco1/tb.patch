diff --git model/stlb_model.sv model/stlb_model.sv
index 9e28983..04cb70e 100644
--- model/stlb_model.sv
+++ model/stlb_model.sv
@@ -55,9 +55,17 @@ package stlb_model;
 
   typedef enum int {
     FILL_WRITTEN,
-    FILL_DROPPED
+    FILL_DROPPED,
+    FILL_UNDECIDED
   } fill_outcome_t;
 
+  typedef struct {
+    translation_t offered;
+    translation_t stored;
+    bit           corrupt;
+    longint       accepted;
+  } held_fill_t;
+
   // ---------------------------------------------------------------- addressing
   function automatic int bank_of(logic [VPN_BITS-1:0] vpn);
     return int'(vpn[1:0]);
@@ -279,6 +287,13 @@ package stlb_model;
     longint             disable_change_from;
     longint             disable_change_to;
 
+    // fill disable, CONTROL[1], and the fills that a write in flight leaves open
+    bit                 fill_disable;
+    bit                 control_pending;
+    logic [7:0]         control_data;
+    held_fill_t         undecided[$];
+    bit                 resolving;
+
     // ring registers
     logic [7:0]         scratch;
     logic [7:0]         control;
@@ -307,6 +322,11 @@ package stlb_model;
       disable_after       = 1'b0;
       disable_change_from = NEVER;
       disable_change_to   = NEVER;
+      fill_disable        = 1'b0;
+      control_pending     = 1'b0;
+      control_data        = 8'h00;
+      resolving           = 1'b0;
+      undecided.delete();
       scratch             = 8'h00;
       control             = 8'h00;
       errors              = 8'h00;
@@ -358,6 +378,19 @@ package stlb_model;
         end
       end
 
+      // A write that changes CONTROL[1] takes effect in an access cycle that
+      // the ports do not show, so walk_fill_ready decides the fills meanwhile.
+      if (!resolving) begin
+        if (control_pending && control_data[1] != fill_disable) begin
+          undecided.push_back('{offered, stored, corrupt, accepted_cycle});
+          return FILL_UNDECIDED;
+        end
+        if (fill_disable) begin
+          fills_dropped++;
+          return FILL_DROPPED;
+        end
+      end
+
       slot  = slot_of(offered.vpn);
       prune(slot, accepted_cycle);
       entry = new(offered, stored, accepted_cycle, NEVER);
@@ -419,6 +452,19 @@ package stlb_model;
       return unseen.size() > 0;
     endfunction
 
+    // The oldest undecided fill, dropped or written as the port showed.
+    function void fill_resolve(bit dropped);
+      held_fill_t held;
+      if (undecided.size() == 0) return;
+      held = undecided.pop_front();
+      if (dropped) fills_dropped++;
+      else begin
+        resolving = 1'b1;
+        void'(fill(held.offered, held.stored, held.corrupt, held.accepted));
+        resolving = 1'b0;
+      end
+    endfunction
+
     // ---------------------------------------------------------- invalidation
     function void invalidation_accept(invalidation_t request, longint cycle);
       invalidation_record record;
@@ -503,16 +549,20 @@ package stlb_model;
       end
     endfunction
 
-    // ---------------------------------------------------------- lookup disable
-    function void control_change_started(longint cycle);
+    // ---------------------------------------------------------- CONTROL writes
+    function void control_change_started(longint cycle, logic [7:0] data);
       disable_before      = disable_after;
       disable_change_from = cycle;
       disable_change_to   = NEVER;
+      control_pending     = 1'b1;
+      control_data        = data;
     endfunction
 
     function void control_change_settled(longint cycle);
       disable_after     = control[0];
       disable_change_to = cycle;
+      fill_disable      = control[1];
+      control_pending   = 1'b0;
     endfunction
 
     // 0 enabled, 1 disabled, 2 either
@@ -647,7 +697,7 @@ package stlb_model;
           read_data = errors;
         end
         RING_REG_CONTROL: begin
-          if (write) control = {7'b0, write_data[0]};
+          if (write) control = {6'b0, write_data[1:0]};
           read_data = control;
         end
         RING_REG_SCRATCH: begin
diff --git tb/stlb_tb.sv tb/stlb_tb.sv
index ec79e17..837134c 100644
--- tb/stlb_tb.sv
+++ tb/stlb_tb.sv
@@ -1416,7 +1416,7 @@ module stlb_tb;
     bit           control_write;
 
     control_write = write && (address == RING_REG_CONTROL) && !core_reset;
-    if (control_write) model.control_change_started(cycle);
+    if (control_write) model.control_change_started(cycle, data);
     ring_send({1'b0, write, 6'd0}, address, write ? data : 8'($urandom), last_cycle, first_clk);
     ring_wait_packet(RING_REPLY + 8, got, packet);
     if (!got) begin
@@ -4626,6 +4626,8 @@ module stlb_tb;
     if (window_misses * 100 > window_completed * 5) fail($sformatf("miss ratio %0d of %0d above 5%%", window_misses, window_completed));
   endtask
 
+  `include "stlb_tb_fill_disable.svh"
+
   // ================================================================ run
   initial begin
     longint limit_ns;
@@ -4646,6 +4648,12 @@ module stlb_tb;
       "l2_pipe":     test_l2_pipe();
       "sweep_fills": test_sweep_fills();
       "workload":    test_workload();
+      // The bench holds twelve runs at most, so this run also takes the
+      // ring test's place.
+      "fill_disable": begin
+        test_ring();
+        test_fill_disable();
+      end
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     l2_percent = 0;
diff --git tb/stlb_tb_fill_disable.svh tb/stlb_tb_fill_disable.svh
new file mode 100644
index 0000000..fed85de
--- /dev/null
+++ tb/stlb_tb_fill_disable.svh
@@ -0,0 +1,777 @@
+// ============================================================================
+// stlb_tb_fill_disable.svh
+// Fill disable test of the top-level testbench
+// ============================================================================
+
+  // ---------------------------------------------------------------- undecided fills
+  // The model leaves a fill open when its check cycle falls while a write
+  // that changes CONTROL[1] is in flight, and walk_fill_ready in t+2 then
+  // tells whether it was dropped. At the falling edge cycle already numbers
+  // the cycle under way.
+  always @(negedge clk) begin
+    foreach (fill_checks[index]) begin
+      if (fill_checks[index].accepted == cycle - 2 && fill_checks[index].outcome == FILL_UNDECIDED) begin
+        model.fill_resolve(fill_ready);
+      end
+    end
+    trace_fills();
+  end
+
+  // clk cycle of each recent ring_clk edge, by the ring monitor's count
+  longint ring_edge_clk [16];
+  longint ring_edges = 0;
+
+  always @(posedge ring_clk) begin
+    ring_edge_clk[ring_edges % 16] = cycle;
+    ring_edges++;
+  end
+
+  // ---------------------------------------------------------------- fill trace
+  localparam int WRITE_TRIALS = 24;
+  localparam int TRACED_KEYS  = 24;
+
+  typedef struct {
+    translation_t entry;
+    longint       accepted;
+    longint       ready_again;
+    bit           exempt;
+    bit           dropped;
+    bit           present;
+  } traced_fill_t;
+
+  typedef struct {
+    longint sampled;
+    longint launched;
+    bit     old_value;
+    bit     new_value;
+  } control_write_t;
+
+  traced_fill_t   traced[$];
+  control_write_t control_writes[$];
+  bit             traffic_disable = 1'b0;
+  bit             tracing         = 1'b0;
+  longint         traced_count    = 0;
+  bit             offering        = 1'b0;
+  translation_t   offer_templates[$];
+  int             offer_bank      = -1;
+  int             offer_count     = 0;
+  int             offer_first_set = 0;
+
+  // Each accepted fill with its acceptance cycle and the next cycle with
+  // walk_fill_ready high; its key joins the lookup streams.
+  function automatic void trace_fills();
+    traced_fill_t record;
+    bit           found;
+    if (!tracing) return;
+    if (fill_accepted_count != traced_count) begin
+      traced_count       = fill_accepted_count;
+      found              = 1'b0;
+      record.accepted    = fill_last_accepted;
+      record.ready_again = NEVER;
+      record.exempt      = 1'b0;
+      record.dropped     = 1'b0;
+      record.present     = 1'b1;
+      foreach (fill_checks[index]) begin
+        if (fill_checks[index].accepted == fill_last_accepted) begin
+          record.entry = fill_checks[index].request.offered;
+          found        = 1'b1;
+        end
+      end
+      if (!found) fail("bench: an accepted fill left no record");
+      else begin
+        traced.push_back(record);
+        for (int port = 0; port < 2; port++) begin
+          stream_keys[port].push_back(key_of(record.entry));
+          if (stream_keys[port].size() > TRACED_KEYS) void'(stream_keys[port].pop_front());
+        end
+      end
+    end
+    if (traced.size() > 0 && traced[$].ready_again == NEVER && cycle > traced[$].accepted && fill_ready) begin
+      traced[$].ready_again = cycle;
+    end
+  endfunction
+
+  // ---------------------------------------------------------------- traffic
+  // The walker offers a fill in every cycle, from the templates in turn,
+  // spread over the sets of every bank.
+  task automatic offer_fills();
+    translation_t entry;
+    int           bank;
+    while (offering) begin
+      if (fill_queue.size() == 0) begin
+        bank       = (offer_bank >= 0) ? offer_bank : offer_count % BANKS;
+        entry      = offer_templates[offer_count % offer_templates.size()];
+        entry.vpn  = make_vpn(bank, (offer_first_set + offer_count / BANKS) % SETS, fresh_tag());
+        entry.ppn  = $urandom;
+        entry.attr = ATTR_BITS'($urandom);
+        fill(entry);
+        offer_count++;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  task automatic start_traffic(translation_t entries[$], int bank);
+    stream_keys[0].delete();
+    stream_keys[1].delete();
+    foreach (entries[index]) begin
+      stream_keys[0].push_back(key_of(entries[index]));
+      stream_keys[1].push_back(key_of(entries[index]));
+    end
+    stream_mode[0]  = STREAM_KEYS;
+    stream_mode[1]  = STREAM_KEYS;
+    traced.delete();
+    control_writes.delete();
+    traffic_disable = model.fill_disable;
+    traced_count    = fill_accepted_count;
+    tracing         = 1'b1;
+    offer_bank      = bank;
+    offer_count     = 0;
+    offer_first_set = $urandom % SETS;
+    resume_fills();
+  endtask
+
+  task automatic resume_fills();
+    offering = 1'b1;
+    fork
+      offer_fills();
+    join_none
+  endtask
+
+  task automatic stop_traffic();
+    offering       = 1'b0;
+    stream_mode[0] = STREAM_OFF;
+    stream_mode[1] = STREAM_OFF;
+    settle(4);
+    tracing        = 1'b0;
+  endtask
+
+  // ---------------------------------------------------------------- checks
+  // A CONTROL write, whose reply carries bits 1:0 of the data. The cycles of
+  // the ring_clk edges that sample the request's last byte and launch the
+  // reply's first byte bound the fills whose outcome the write leaves open.
+  task automatic write_control(logic [7:0] value);
+    control_write_t record;
+    bit             got;
+    bit             error;
+    logic [7:0]     data;
+    ring_packet_t   packet;
+    longint         last_cycle;
+    longint         first_clk;
+
+    record.old_value = model.fill_disable;
+    record.new_value = value[1];
+    model.control_change_started(cycle, value);
+    ring_send(8'h40, RING_REG_CONTROL, value, last_cycle, first_clk);
+    record.sampled = ring_last_in_clk;
+    ring_wait_packet(RING_REPLY + 8, got, packet);
+    if (!got) begin
+      fail($sformatf("no ring reply to the CONTROL write of %02h", value));
+      return;
+    end
+    record.launched = ring_edge_clk[(packet.first_cycle - 1) % 16];
+    control_writes.push_back(record);
+    model.ring_access(1'b1, RING_REG_CONTROL, value, 1'b0, error, data);
+    model.control_change_settled(packet.last_clk);
+    if (packet.byte0 != 8'h80 || packet.byte1 != RING_REG_CONTROL || packet.byte2 != {6'd0, value[1:0]}) begin
+      fail($sformatf("CONTROL write of %02h: reply %02h %02h %02h", value, packet.byte0, packet.byte1, packet.byte2));
+    end
+    if (packet.first_cycle - last_cycle > RING_REPLY) begin
+      fail($sformatf("ring reply started %0d cycles after the request", packet.first_cycle - last_cycle));
+    end
+    wait_ring_cycles(1);
+    if (ring_received.size() > 0) fail("extra packet on ring_out after a reply");
+  endtask
+
+  // Takes the outcome of every traced fill from walk_fill_ready in t+2. A
+  // fill accepted before a write's request was sampled keeps the old value
+  // of the bit, one accepted after its reply was launched gets the new one,
+  // and between the two the outcome switches once. Fills that an
+  // invalidation decides are exempt. At each switch that sets the bit the
+  // last fill written is counted when it had waited for its probe slot and
+  // when its write was still to come.
+  task automatic check_switches(string label, output int switches [2], output int waited, output int writing);
+    int last_kept;
+    int write;
+    bit dropped;
+    bit expected;
+    bit open;
+    bit switched [$];
+
+    switches  = '{0, 0};
+    waited    = 0;
+    writing   = 0;
+    last_kept = -1;
+    foreach (control_writes[index]) switched.push_back(control_writes[index].old_value == control_writes[index].new_value);
+    foreach (traced[index]) begin
+      if (traced[index].exempt) continue;
+      dropped               = (traced[index].ready_again == traced[index].accepted + 2);
+      traced[index].dropped = dropped;
+      traced[index].present = !dropped;
+      write = -1;
+      foreach (control_writes[number]) begin
+        if (control_writes[number].sampled <= traced[index].accepted) write = number;
+      end
+      expected = (write < 0) ? traffic_disable : control_writes[write].new_value;
+      open     = (write >= 0) && !switched[write];
+      if (open && traced[index].accepted < control_writes[write].launched) expected = dropped;
+      if (dropped != expected) begin
+        fail($sformatf("%s: fill accepted in %0d %s, with CONTROL[1] %0b", label, traced[index].accepted,
+                       dropped ? "dropped" : "written", expected));
+      end
+      else if (open && dropped == control_writes[write].new_value) begin
+        switched[write] = 1'b1;
+        switches[control_writes[write].new_value]++;
+        if (last_kept >= 0 && control_writes[write].new_value) begin
+          if (traced[last_kept].ready_again > traced[last_kept].accepted + 3) waited++;
+          if (traced[last_kept].ready_again + 2 >= traced[index].accepted) writing++;
+        end
+      end
+      last_kept = index;
+    end
+  endtask
+
+  task automatic expect_register(logic [7:0] address, logic [7:0] expected, string label);
+    bit         error;
+    logic [7:0] value;
+    ring_read_value(address, error, value);
+    if (error || value != expected) begin
+      fail($sformatf("%s: register 0x%02h reads %02h (error %0b), expected %02h", label, address, value, error, expected));
+    end
+  endtask
+
+  // walk_fill_ready is high in t+2 after a dropped fill and no earlier than
+  // t+3 after a written one, and lookups find exactly the present entries.
+  task automatic check_traced(string label, int least = 8);
+    int dropped;
+    int present;
+    dropped = 0;
+    present = 0;
+    foreach (traced[index]) begin
+      if (!reset_window(traced[index].accepted + 2)) begin
+        if (traced[index].dropped && traced[index].ready_again != traced[index].accepted + 2) begin
+          fail($sformatf("%s: fill accepted in %0d should be dropped, walk_fill_ready high again in t+%0d", label,
+                         traced[index].accepted, traced[index].ready_again - traced[index].accepted));
+        end
+        if (!traced[index].dropped && traced[index].ready_again < traced[index].accepted + 3) begin
+          fail($sformatf("%s: fill accepted in %0d should be written, walk_fill_ready high again in t+%0d", label,
+                         traced[index].accepted, traced[index].ready_again - traced[index].accepted));
+        end
+      end
+      if (traced[index].dropped) dropped++;
+      if (traced[index].present) begin
+        present++;
+        expect_hit(index % 2, traced[index].entry);
+      end
+      else expect_miss(index % 2, key_of(traced[index].entry));
+      if (index % 32 == 31) settle(2);
+    end
+    settle(2);
+    note($sformatf("%s: %0d fills, %0d dropped at the port, %0d present afterwards", label, traced.size(), dropped, present));
+    if (traced.size() < least) fail($sformatf("%s: only %0d fills traced", label, traced.size()));
+  endtask
+
+  // ---------------------------------------------------------------- registers
+  task automatic fill_disable_registers();
+    logic [7:0] written [8];
+    logic [7:0] expected [8];
+
+    written  = '{8'h02, 8'hFF, 8'hFE, 8'hFD, 8'hFC, 8'h06, 8'h03, 8'h00};
+    expected = '{8'h02, 8'h03, 8'h02, 8'h01, 8'h00, 8'h02, 8'h03, 8'h00};
+    ring_access(1'b0, RING_REG_CONTROL, 8'h00);
+    foreach (written[index]) begin
+      write_control(written[index]);
+      ring_access(1'b0, RING_REG_CONTROL, 8'h00);
+      expect_register(RING_REG_CONTROL, expected[index], $sformatf("after a write of %02h", written[index]));
+    end
+  endtask
+
+  // ---------------------------------------------------------------- lookups beside dropped fills
+  // A dropped fill takes no bank slot, so lone lookups keep the uncontended
+  // latency while the walker streams fills.
+  task automatic fill_disable_latency();
+    translation_t entries[$];
+    int           port;
+
+    clear_all();
+    for (int index = 0; index < 8; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
+    fill_all(entries);
+    write_control(8'h02);
+    offer_templates.delete();
+    offer_templates.push_back(random_entry(0, 0));
+    start_traffic(entries, -1);
+    stream_mode[0] = STREAM_OFF;
+    stream_mode[1] = STREAM_OFF;
+    wait_cycles(10);
+    result_by_tag.delete();
+    accepted_by_tag.delete();
+    foreach (entries[index]) begin
+      port = index % 2;
+      expect_hit(port, entries[index], index);
+      while (!result_by_tag.exists(index)) @(negedge clk);
+      if (last_response[port] - accepted_by_tag[index] != LATENCY) begin
+        fail($sformatf("lone lookup beside dropped fills took %0d cycles", last_response[port] - accepted_by_tag[index]));
+      end
+      wait_cycles(1 + index % 3);
+    end
+    stop_traffic();
+    foreach (traced[index]) begin
+      traced[index].dropped = 1'b1;
+      traced[index].present = 1'b0;
+    end
+    check_traced("lone lookups beside dropped fills");
+    write_control(8'h00);
+  endtask
+
+  // ---------------------------------------------------------------- dropped fills change nothing
+  // Full sets whose rows point at a known victim take dropped fills of new
+  // keys and of a held key. One written fill afterwards must still evict
+  // that victim, and the held key keeps its translation. Dropped splinters
+  // of 2 MB and 1 GB pages leave every large_held flag low.
+  task automatic fill_disable_state();
+    translation_t      held [BANKS][WAYS_EXPECTED];
+    translation_t      dropped[$];
+    translation_t      entries[$];
+    translation_t      entry;
+    translation_t      added [BANKS];
+    invalidation_log_t record;
+    int                victims [BANKS];
+    int                sets [BANKS];
+    int                renamed;
+
+    clear_all();
+
+    // full sets, every row pointing at its victim
+    for (int bank = 0; bank < BANKS; bank++) begin
+      sets[bank]    = 20 + 29 * bank;
+      victims[bank] = (3 * bank + 2) % WAYS_EXPECTED;
+      for (int way = 0; way < WAYS_EXPECTED; way++) held[bank][way] = random_entry(bank, sets[bank]);
+      for (int way = 0; way < WAYS_EXPECTED; way++) fill(held[bank][way]);
+      settle(2);
+      foreach (VICTIM_HITS[hit]) expect_hit(bank % 2, held[bank][victims[bank] ^ VICTIM_HITS[hit]]);
+      settle(2);
+    end
+
+    // dropped fills
+    write_control(8'h02);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      for (int index = 0; index < 3; index++) dropped.push_back(random_entry(bank, sets[bank]));
+      renamed    = (victims[bank] + 1 + bank) % WAYS_EXPECTED;
+      entry      = held[bank][renamed];
+      entry.ppn  = ~entry.ppn;
+      entry.attr = ~entry.attr;
+      fill(entry);
+      dropped.push_back(make_entry(make_vpn(bank, 90 + bank, fresh_tag()), 16'h0031, 16'h0032, 2'd1, 1'b0, SIZE_2M));
+      dropped.push_back(make_entry(make_vpn(bank, 95 + bank, fresh_tag()), 16'h0031, 16'h0032, 2'd1, 1'b1, SIZE_1G));
+      dropped.push_back(make_entry(make_vpn(bank, 99 + bank, fresh_tag()), 16'h0031, 16'h0032, 2'd1, 1'b0, 3'd5));
+    end
+    fill_all(dropped);
+    expect_register(RING_REG_STATUS, 8'h00, "large splinters dropped");
+    ring_access(1'b0, RING_REG_STATUS, 8'h00);
+    foreach (dropped[index]) expect_miss(index % 2, key_of(dropped[index]));
+    settle(2);
+
+    // one written fill per set evicts the victim that the rows name
+    write_control(8'h00);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      added[bank] = random_entry(bank, sets[bank]);
+      fill(added[bank]);
+    end
+    settle(2);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      for (int way = 0; way < WAYS_EXPECTED; way++) begin
+        if (way == victims[bank]) expect_miss(bank % 2, key_of(held[bank][way]));
+        else expect_hit(bank % 2, held[bank][way]);
+      end
+      expect_hit(bank % 2, added[bank]);
+    end
+    settle(2);
+    for (int bank = 0; bank < BANKS; bank++) begin
+      for (int way = 0; way < WAYS_EXPECTED; way++) model.resolve(key_of(held[bank][way]), way != victims[bank], cycle);
+    end
+
+    // no sweep for an address request, then a written splinter shows
+    wait_cycles(20);
+    invalidate(make_invalidation(TLBI_ADDRESS, held[2][0].vpn, '0, held[2][0].asid, held[2][0].vmid, held[2][0].regime),
+               record);
+    if (record.done - record.accepted != DONE_ONE_SET) begin
+      fail($sformatf("address request after dropped splinters took %0d cycles", record.done - record.accepted));
+    end
+    settle(2);
+    entries.push_back(make_entry(make_vpn(1, 7, fresh_tag()), 16'h0031, 16'h0032, 2'd1, 1'b0, SIZE_2M));
+    fill_all(entries);
+    expect_register(RING_REG_STATUS, 8'h04, "a 2 MB splinter written in bank 1");
+    clear_all();
+  endtask
+
+  // ---------------------------------------------------------------- writes in mid-traffic
+  // Every trial sets the bit and clears it again while lookups stream on
+  // both ports and the walker offers a fill in every cycle, so fills are
+  // accepted, checked, waiting, probing and writing as each write lands.
+  task automatic fill_disable_writes();
+    translation_t entries[$];
+    int           switches [2];
+    int           waited;
+    int           writing;
+    longint       gap;
+
+    clear_all();
+    for (int index = 0; index < 16; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
+    fill_all(entries);
+    offer_templates.delete();
+    offer_templates.push_back(random_entry(0, 0));
+
+    // set and clear in mid-traffic
+    start_traffic(entries, -1);
+    wait_cycles(20);
+    for (int trial = 0; trial < WRITE_TRIALS; trial++) begin
+      wait_cycles(1 + trial % 7);
+      write_control(8'h02);
+      wait_cycles(3 + trial % 5);
+      write_control(8'h00);
+    end
+    wait_cycles(10);
+    stop_traffic();
+
+    // one switch at each write, inside its interval
+    check_switches("CONTROL[1] writes in mid-traffic", switches, waited, writing);
+    note($sformatf("CONTROL[1] writes in mid-traffic: %0d sets and %0d clears switched, %0d last written fills had waited, %0d still writing",
+                   switches[1], switches[0], waited, writing));
+    if (switches[1] != WRITE_TRIALS || switches[0] != WRITE_TRIALS) fail("a write of CONTROL[1] without a switch of the fill outcome");
+    if (waited == 0) fail("no fill that waited for its probe slot met a write that set CONTROL[1]");
+    if (writing == 0) fail("no fill still to be written met a write that set CONTROL[1]");
+
+    // one fill every two cycles while dropped, every three at most while written
+    for (int index = 1; index < traced.size(); index++) begin
+      gap = traced[index].accepted - traced[index - 1].accepted;
+      if (traced[index].dropped && traced[index - 1].dropped && gap != 2) begin
+        fail($sformatf("dropped fills accepted %0d cycles apart with a fill always offered", gap));
+      end
+      if (!traced[index - 1].dropped && gap < 3) fail($sformatf("a written fill was followed by another after %0d cycles", gap));
+    end
+
+    check_traced("CONTROL[1] writes in mid-traffic");
+  endtask
+
+  // ---------------------------------------------------------------- invalidations
+  task automatic fill_disable_invalidations();
+    translation_t        entries[$];
+    translation_t        target;
+    invalidation_t       request;
+    invalidation_log_t   record;
+    logic [VPN_BITS-1:0] first;
+    longint              accepted;
+    longint              done;
+    int                  switches [2];
+    int                  waited;
+    int                  writing;
+    int                  matched_dropped;
+    int                  other_dropped;
+    int                  other_written;
+    int                  offered;
+
+    // one-set address request while dropped 2 MB splinters arrive at its bank
+    clear_all();
+    target = make_entry(make_vpn(1, 50, fresh_tag()), 16'h0101, 16'h0202, 2'd2, 1'b0, 3'd0);
+    entries.push_back(target);
+    for (int index = 0; index < 7; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
+    entries.push_back(make_entry(make_vpn(1, 50, fresh_tag()), 16'h0101, 16'h0202, 2'd2, 1'b0, 3'd0));
+    fill_all(entries);
+    wait_cycles(20);
+    write_control(8'h02);
+    offer_templates.delete();
+    offer_templates.push_back(make_entry('0, 16'h0101, 16'h0202, 2'd2, 1'b0, SIZE_2M));
+    offer_templates.push_back(make_entry('0, 16'h0101, 16'h0202, 2'd2, 1'b1, 3'd0));
+    request = make_invalidation(TLBI_ADDRESS, target.vpn, '0, target.asid, target.vmid, target.regime);
+    start_traffic(entries, 1);
+    wait_cycles(11);
+    invalidate(request, record);
+    if (record.done - record.accepted != DONE_ONE_SET) begin
+      fail($sformatf("one-set address request with fills disabled took %0d cycles", record.done - record.accepted));
+    end
+    wait_cycles(10);
+    stop_traffic();
+    foreach (traced[index]) begin
+      traced[index].dropped = 1'b1;
+      traced[index].present = 1'b0;
+    end
+    check_traced("address request with fills disabled");
+    expect_register(RING_REG_STATUS, 8'h00, "address request with fills disabled");
+    check_after_invalidation(entries, request, "address request with fills disabled");
+
+    // invalidate-all while every fill is dropped
+    write_control(8'h00);
+    fill_all(entries);
+    write_control(8'h02);
+    offer_templates.delete();
+    offer_templates.push_back(random_entry(0, 0));
+    start_traffic(entries, -1);
+    wait_cycles(12);
+    offered = 0;
+    for (int trial = 0; trial < 6; trial++) begin
+      invalidate(make_invalidation(TLBI_ALL, '0, '0, '0, '0, '0), record);
+      if (record.done - record.accepted != DONE_ALL) begin
+        fail($sformatf("invalidate-all with fills disabled took %0d cycles", record.done - record.accepted));
+      end
+      if (record.stale_offer) offered++;
+      wait_cycles(1 + trial % 2);
+    end
+    note($sformatf("invalidate-all with fills disabled: %0d of 6 with a fill offered and not accepted in a", offered));
+    if (offered == 0 || offered == 6) fail("invalidate-all did not meet both phases of the dropped fills");
+    wait_cycles(10);
+    stop_traffic();
+    foreach (traced[index]) begin
+      traced[index].dropped = 1'b1;
+      traced[index].present = 1'b0;
+    end
+    check_traced("invalidate-all with fills disabled");
+    check_entries(entries, 1'b0);
+
+    // ASID sweep with the bit set and cleared while it is open
+    write_control(8'h00);
+    first = make_vpn(1, 20, fresh_tag());
+    populate(entries, 2'd1, 16'h0123, 16'h0456, first, first + 36'd13);
+    fill_all(entries);
+    request = make_invalidation(TLBI_ASID, '0, '0, 16'h0456, 16'h0123, 2'd1);
+    offer_templates.delete();
+    offer_templates.push_back(make_entry('0, 16'h0456, 16'h0123, 2'd1, 1'b0, 3'd0));
+    offer_templates.push_back(make_entry('0, 16'h0457, 16'h0123, 2'd1, 1'b0, 3'd0));
+    offer_templates.push_back(make_entry('0, 16'h0456, 16'h0123, 2'd1, 1'b1, 3'd0));
+    start_traffic(entries, -1);
+    wait_cycles(12);
+    tlbi_queue.push_back(request);
+    while (!tlbi_open) @(negedge clk);
+    accepted = tlbi_current.accepted;
+    wait_cycles(6);
+    write_control(8'h02);
+    wait_cycles(8);
+    write_control(8'h00);
+    if (!tlbi_open) fail("bench: the ASID sweep ended before CONTROL[1] was cleared");
+    while (tlbi_open) @(negedge clk);
+    done = tlbi_log[$].done;
+    wait_cycles(12);
+    stop_traffic();
+
+    // matching fills from a through tlbi_done are dropped, the others follow the bit
+    foreach (traced[index]) begin
+      traced[index].exempt = invalidation_hits(request, traced[index].entry) && traced[index].accepted >= accepted &&
+                             traced[index].accepted <= done;
+    end
+    check_switches("ASID sweep with CONTROL[1] writes", switches, waited, writing);
+    if (switches[0] != 1 || switches[1] != 1) fail("ASID sweep: a write of CONTROL[1] without a switch of the fill outcome");
+    matched_dropped = 0;
+    other_dropped   = 0;
+    other_written   = 0;
+    foreach (traced[index]) begin
+      if (traced[index].exempt) begin
+        traced[index].dropped = 1'b1;
+        traced[index].present = 1'b0;
+        if (control_writes[0].sampled > traced[index].accepted) matched_dropped++;
+      end
+      else if (invalidation_hits(request, traced[index].entry) && traced[index].accepted <= done) traced[index].present = 1'b0;
+      else if (traced[index].accepted > accepted && traced[index].accepted <= done) begin
+        if (traced[index].dropped) other_dropped++;
+        else other_written++;
+      end
+    end
+    note($sformatf("ASID sweep of %0d cycles: fills in it %0d matching dropped with the bit clear, %0d others dropped, %0d others written",
+                   done - accepted, matched_dropped, other_dropped, other_written));
+    if (matched_dropped == 0 || other_dropped == 0 || other_written == 0) fail("ASID sweep saw too few kinds of fills");
+    check_traced("ASID sweep with CONTROL[1] writes");
+    check_after_invalidation(entries, request, "ASID sweep with CONTROL[1] writes");
+  endtask
+
+  // ---------------------------------------------------------------- ring reset
+  // The ring reset leaves the bit set. A fill and a lookup are offered in
+  // the first clk cycle after ring_rst_n rises, on quiet ports.
+  task automatic fill_disable_ring_reset();
+    translation_t entries[$];
+    translation_t first_fill;
+    longint       first_cycle;
+
+    clear_all();
+    for (int index = 0; index < 12; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
+    fill_all(entries);
+    write_control(8'h02);
+    offer_templates.delete();
+    offer_templates.push_back(random_entry(0, 0));
+    start_traffic(entries, -1);
+    wait_cycles(20);
+
+    // ring reset under traffic, quiet ports at its end
+    ring_send_queue.delete();
+    @(negedge ring_clk);
+    #(0.7);
+    ring_rst_n = 1'b0;
+    wait_ring_cycles(6);
+    offering       = 1'b0;
+    stream_mode[0] = STREAM_OFF;
+    stream_mode[1] = STREAM_OFF;
+    while (fill_queue.size() > 0 || !fill_ready || lookup_queue[0].size() > 0 || lookup_queue[1].size() > 0) begin
+      @(negedge clk);
+    end
+    wait_ring_cycles(2);
+    #(0.9);
+    ring_rst_n = 1'b1;
+
+    // first cycle after the rise
+    @(negedge clk);
+    first_cycle = cycle;
+    first_fill  = random_entry(3, $urandom % SETS);
+    result_by_tag.delete();
+    accepted_by_tag.delete();
+    fill(first_fill);
+    lookup(0, key_of(entries[1]), EXPECT_HIT, hit_result(entries[1]), 0);
+    lookup(1, key_of(entries[2]), EXPECT_HIT, hit_result(entries[2]), 1);
+    wait_cycles(1);
+    if (fill_last_accepted != first_cycle) fail("fill offered in the first cycle after a ring reset not accepted then");
+    stream_mode[0] = STREAM_KEYS;
+    stream_mode[1] = STREAM_KEYS;
+    resume_fills();
+    wait_ring_cycles(RING_RESTART);
+    ring_access(1'b0, RING_REG_CONTROL, 8'h00);
+    expect_register(RING_REG_CONTROL, 8'h02, "after a ring reset");
+    wait_cycles(20);
+    stop_traffic();
+    foreach (accepted_by_tag[tag]) begin
+      if (accepted_by_tag[tag] != first_cycle) begin
+        fail($sformatf("lookup offered in the first cycle after a ring reset accepted %0d cycles later",
+                       accepted_by_tag[tag] - first_cycle));
+      end
+    end
+    if (accepted_by_tag.size() != 2) fail("lookups after the ring reset lost");
+
+    // every fill around the ring reset was dropped
+    foreach (traced[index]) begin
+      traced[index].dropped = 1'b1;
+      traced[index].present = 1'b0;
+    end
+    check_traced("ring reset with fills disabled");
+    check_entries(entries, 1'b1);
+    write_control(8'h00);
+  endtask
+
+  // ---------------------------------------------------------------- core reset
+  // The core reset clears the bit, so the fill accepted in the first cycle
+  // with walk_fill_ready high again is written.
+  task automatic fill_disable_core_reset();
+    translation_t entries[$];
+    longint       first_ready;
+    int           first;
+    int           after;
+
+    clear_all();
+    for (int index = 0; index < 12; index++) entries.push_back(random_entry(index % BANKS, $urandom % SETS));
+    fill_all(entries);
+    write_control(8'h02);
+    offer_templates.delete();
+    offer_templates.push_back(random_entry(0, 0));
+    start_traffic(entries, -1);
+    wait_cycles(30);
+
+    // reset under traffic, every requester but the engine's keeps valid high
+    first = first_ready_transfers;
+    core_reset_pulse(40);
+    while (!fill_ready) @(negedge clk);
+    first_ready = cycle;
+    wait_cycles(40);
+    stop_traffic();
+    if (first_ready_transfers - first != 3) begin
+      fail($sformatf("%0d of three ports took a transfer in their first ready cycle after the core reset",
+                     first_ready_transfers - first));
+    end
+    ring_access(1'b0, RING_REG_CONTROL, 8'h00);
+    expect_register(RING_REG_CONTROL, 8'h00, "after a core reset");
+
+    // dropped before the reset, written from the first ready cycle on
+    after = -1;
+    foreach (traced[index]) begin
+      if (traced[index].accepted < reset_fall) begin
+        traced[index].dropped = 1'b1;
+        traced[index].present = 1'b0;
+      end
+      else if (after < 0) after = index;
+    end
+    if (after < 0) fail("no fill accepted after the core reset");
+    else if (traced[after].accepted != first_ready) begin
+      fail($sformatf("first fill after the core reset accepted %0d cycles after walk_fill_ready rose",
+                     traced[after].accepted - first_ready));
+    end
+    check_traced("core reset with fills disabled");
+    check_entries(entries, 1'b0);
+  endtask
+
+  // ---------------------------------------------------------------- write at the end of a core reset
+  // A CONTROL write whose handshake overlaps the end of a core reset either
+  // returns the error and changes nothing, or returns its normal reply and
+  // takes effect. The reply does not give the access cycle, so the model
+  // takes the value that a read returns afterwards.
+  task automatic fill_disable_reset_end();
+    translation_t entry;
+    bit           got;
+    bit           error;
+    logic [7:0]   value;
+    ring_packet_t packet;
+    longint       last_cycle;
+    longint       first_clk;
+    int           refused;
+    int           taken;
+
+    refused = 0;
+    taken   = 0;
+    for (int lead = 30; lead <= 50; lead++) begin
+      fork
+        core_reset_pulse(40);
+      join_none
+      wait_cycles(lead);
+      ring_send(8'h40, RING_REG_CONTROL, 8'h02, last_cycle, first_clk);
+      ring_wait_packet(RING_REPLY + 8, got, packet);
+      while (!rst_n) @(negedge clk);
+      wait_cycles(READY_RISE + 4);
+      ring_read_value(RING_REG_CONTROL, error, value);
+      if (!got) fail($sformatf("no reply to a CONTROL write %0d cycles into a core reset", lead));
+      else if (packet.byte0 == 8'hC0 && packet.byte1 == RING_REG_CONTROL && packet.byte2 == 8'h00) begin
+        refused++;
+        if (error || value != 8'h00) fail($sformatf("CONTROL reads %02h after a write refused at the end of a core reset", value));
+      end
+      else if (packet.byte0 == 8'h80 && packet.byte1 == RING_REG_CONTROL && packet.byte2 == 8'h02) begin
+        taken++;
+        if (error || value != 8'h02) fail($sformatf("CONTROL reads %02h after a write taken at the end of a core reset", value));
+      end
+      else begin
+        fail($sformatf("reply %02h %02h %02h to a CONTROL write at the end of a core reset", packet.byte0, packet.byte1,
+                       packet.byte2));
+      end
+      model.control      = value;
+      model.fill_disable = value[1];
+
+      // the next fill follows the bit that the read returned
+      traced.delete();
+      traced_count = fill_accepted_count;
+      tracing      = 1'b1;
+      entry        = random_entry(lead % BANKS, $urandom % SETS);
+      fill(entry);
+      settle(4);
+      tracing = 1'b0;
+      foreach (traced[index]) begin
+        traced[index].dropped = value[1];
+        traced[index].present = !value[1];
+      end
+      check_traced($sformatf("fill after a CONTROL write %0d cycles into a core reset", lead), 1);
+      if (value[1]) write_control(8'h00);
+    end
+    note($sformatf("CONTROL writes at the end of a core reset: %0d refused, %0d taken", refused, taken));
+    if (refused == 0 || taken == 0) fail("CONTROL writes at the end of a core reset did not reach both outcomes");
+  endtask
+
+  // ---------------------------------------------------------------- fill_disable
+  task automatic test_fill_disable();
+    fill_disable_registers();
+    fill_disable_latency();
+    fill_disable_state();
+    fill_disable_writes();
+    fill_disable_invalidations();
+    fill_disable_ring_reset();
+    fill_disable_core_reset();
+    fill_disable_reset_end();
+  endtask
