diff --git rtl/top/stlb.sv rtl/top/stlb.sv
index 14dd0b4..94a9f54 100644
--- rtl/top/stlb.sv
+++ rtl/top/stlb.sv
@@ -261,6 +261,7 @@ module stlb
   logic                   fill_held;
   logic                   fill_drop;
   logic                   offer_hit;
+  logic                   fill_disable;
 
   stlb_fill_port u_fill_port (
     .clk             (clk),
@@ -284,6 +285,7 @@ module stlb
     .tlbi_asid       (tlbi_asid),
     .tlbi_vmid       (tlbi_vmid),
     .tlbi_regime     (tlbi_regime),
+    .fill_disable    (fill_disable),
     .fill_valid      (fill_valid),
     .fill_bank       (fill_bank),
     .fill_set        (fill_set),
@@ -573,7 +575,8 @@ module stlb
     .tlbi_open      (tlbi_open),
     .large_held     (large_held),
     .lookup_errors  ({dtlb_rsp_error, itlb_rsp_error}),
-    .lookup_disable (lookup_disable)
+    .lookup_disable (lookup_disable),
+    .fill_disable   (fill_disable)
   );
 
   // ---------------------------------------------------------------- L2 fill bus
diff --git rtl/top/stlb_fill_port.sv rtl/top/stlb_fill_port.sv
index d268178..bd7d284 100644
--- rtl/top/stlb_fill_port.sv
+++ rtl/top/stlb_fill_port.sv
@@ -33,6 +33,9 @@ module stlb_fill_port
   input  logic [VMID_BITS-1:0]   tlbi_vmid,
   input  logic [REGIME_BITS-1:0] tlbi_regime,
 
+  // ---------------------------------------------------------------- fill disable
+  input  logic                   fill_disable,
+
   // ---------------------------------------------------------------- held fill to the arbiter
   output logic                   fill_valid,
   output logic [BANKS-1:0]       fill_bank,
@@ -140,6 +143,8 @@ module stlb_fill_port
   // ---------------------------------------------------------------- buffer control
   // In the cycle after its acceptance the fill is checked and not yet
   // offered to the arbiter. The offer hit then compares exactly that fill.
+  // The fill disable drops it there too, and stays out of the offer hit,
+  // which the engine reads for completion.
   // The offered state has its own flop, because fill_valid starts the
   // arbiter's paths to the bank inputs.
   logic ready_q;
@@ -151,7 +156,7 @@ module stlb_fill_port
   logic held_next;
 
   assign accept       = walk_valid && ready_q;
-  assign drop         = checking && offer_hit;
+  assign drop         = checking && (offer_hit || fill_disable);
   assign offered_next = (checking && !drop) || (offered && !fill_grant);
   assign held_next    = offered_next || accept;
 
diff --git rtl/top/stlb_ring_regs.sv rtl/top/stlb_ring_regs.sv
index 5fc6545..d0fdeef 100644
--- rtl/top/stlb_ring_regs.sv
+++ rtl/top/stlb_ring_regs.sv
@@ -25,7 +25,8 @@ module stlb_ring_regs
   input  logic             tlbi_open,
   input  logic [BANKS-1:0] large_held,
   input  logic [1:0]       lookup_errors,
-  output logic             lookup_disable
+  output logic             lookup_disable,
+  output logic             fill_disable
 );
 
   // ---------------------------------------------------------------- request synchronizer
@@ -70,6 +71,7 @@ module stlb_ring_regs
 
   logic [7:0] errors;
   logic       disable_q;
+  logic       fill_disable_q;
   logic [7:0] scratch;
   logic [7:0] status;
   logic       read_only;
@@ -101,8 +103,8 @@ module stlb_ring_regs
         read_value = errors;
       end
       RING_REG_CONTROL: begin
-        read_value  = {7'd0, disable_q};
-        write_value = {7'd0, access_data[0]};
+        read_value  = {6'd0, fill_disable_q, disable_q};
+        write_value = {6'd0, access_data[1:0]};
       end
       RING_REG_SCRATCH: begin
         read_value  = scratch;
@@ -142,9 +144,10 @@ module stlb_ring_regs
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      errors    <= 8'd0;
-      disable_q <= 1'b0;
-      scratch   <= 8'd0;
+      errors         <= 8'd0;
+      disable_q      <= 1'b0;
+      fill_disable_q <= 1'b0;
+      scratch        <= 8'd0;
     end else begin
       if (write_errors) begin
         errors <= 8'd0;
@@ -154,7 +157,8 @@ module stlb_ring_regs
         errors <= errors_sum[7:0];
       end
       if (write_control) begin
-        disable_q <= access_data[0];
+        disable_q      <= access_data[0];
+        fill_disable_q <= access_data[1];
       end
       if (write_scratch) begin
         scratch <= access_data;
@@ -163,5 +167,6 @@ module stlb_ring_regs
   end
 
   assign lookup_disable = disable_q;
+  assign fill_disable   = fill_disable_q;
 
 endmodule
