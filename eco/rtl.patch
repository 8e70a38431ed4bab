--- a/rtl/mcs_slice_decision.sv
+++ b/rtl/mcs_slice_decision.sv
@@ -65,6 +65,12 @@
   logic [ENTRY_BITS-1:0]            pick_entry;
   logic [QUEUE_BITS-1:0]            pick_queue;
   logic                             record_clk;
+  logic [SLOTS-1:0]                 rotating_pick;
+  logic [SLOT_BITS-1:0]             aged_pointer;
+  logic [SLOTS-1:0]                 aged;
+  logic                             any_aged;
+  logic [SLOTS-1:0][SLOTS-1:0]      aged_ahead;
+  logic [SLOTS-1:0]                 aged_pick;
 
   // credit bitmap
   for (genvar dest = 0; dest < DESTS; dest++) begin : g_bitmap
@@ -105,10 +111,42 @@
           blocked = blocked | (eligible[other] & ahead[other][slot]);
         end
       end
-      pick[slot] = eligible[slot] & ~blocked;
+      rotating_pick[slot] = eligible[slot] & ~blocked;
     end
   end
 
+  // aged candidates, ranked from the aged pointer
+  assign aged = eligible & head_aged;
+  assign any_aged = aged != '0;
+
+  // Compare the offsets unsigned, so that the aged order starts at the aged pointer
+  // itself: a size cast keeps the sign of an int.
+  always_comb begin
+    for (int first = 0; first < SLOTS; first++) begin
+      for (int second = 0; second < SLOTS; second++) begin
+        aged_ahead[first][second] = unsigned'(SLOT_BITS'(first - int'(aged_pointer)))
+          < unsigned'(SLOT_BITS'(second - int'(aged_pointer)));
+      end
+    end
+  end
+
+  // pick the first aged slot
+  always_comb begin
+    for (int slot = 0; slot < SLOTS; slot++) begin
+      logic blocked;
+      blocked = 1'b0;
+      for (int other = 0; other < SLOTS; other++) begin
+        if (other != slot) begin
+          blocked = blocked | (aged[other] & aged_ahead[other][slot]);
+        end
+      end
+      aged_pick[slot] = aged[slot] & ~blocked;
+    end
+  end
+
+  // An aged candidate wins over the rotating order.
+  assign pick = any_aged ? aged_pick : rotating_pick;
+
   assign picked = pick != '0;
   assign entry_done = pick & (full_ready | head_drop);
   assign partial_taken = pick & ~full_ready & ~head_drop;
@@ -174,10 +212,11 @@
     end
   end
 
-  // rotating pointer, output credits and decision flags
+  // rotating and aged pointers, output credits and decision flags
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       pointer <= '0;
+      aged_pointer <= '0;
       output_credits <= OUTPUT_BITS'(OUTPUT_DEPTH);
       decision_copy <= 1'b0;
       decision_partial <= 1'b0;
@@ -186,6 +225,9 @@
       if (picked) begin
         pointer <= pick_index + 1'b1;
       end
+      if (any_aged) begin
+        aged_pointer <= pick_index + 1'b1;
+      end
       output_credits <= output_credits + OUTPUT_BITS'(copy_credit) - OUTPUT_BITS'(copy_issue);
       decision_copy <= copy_issue;
       decision_partial <= partial_taken != '0;
