--- a/rtl/mcs_slice_decision.sv
+++ b/rtl/mcs_slice_decision.sv
@@ -61,6 +61,10 @@
   logic [ENTRY_BITS-1:0]                    pick_entry;
   logic [QUEUE_BITS-1:0]                    pick_queue;
   logic                                     record_clk;
+  logic [SLOT_BITS-1:0]                     aged_pointer;
+  logic                                     any_aged;
+  logic [SLOTS-1:0][SLOTS-1:0]              rotating_ahead;
+  logic [SLOTS-1:0][SLOTS-1:0]              aged_ahead;
 
   // Keep the one-hot pick and the values prepared for the late selects as nets of their
   // own. Synthesis otherwise merges them back into one count update behind the select,
@@ -113,11 +117,20 @@
   always_comb begin
     for (int slot = 0; slot < SLOTS; slot++) begin
       for (int other = 0; other < SLOTS; other++) begin
-        ahead[slot][other] = $unsigned(SLOT_BITS'(other - int'(pointer))) < $unsigned(SLOT_BITS'(slot - int'(pointer)));
+        rotating_ahead[slot][other] = $unsigned(SLOT_BITS'(other - int'(pointer))) < $unsigned(SLOT_BITS'(slot - int'(pointer)));
+        aged_ahead[slot][other] = $unsigned(SLOT_BITS'(other - int'(aged_pointer)))
+          < $unsigned(SLOT_BITS'(slot - int'(aged_pointer)));
+        if (head_aged[other] != head_aged[slot]) begin
+          ahead[slot][other] = head_aged[other];
+        end else begin
+          ahead[slot][other] = head_aged[slot] ? aged_ahead[slot][other] : rotating_ahead[slot][other];
+        end
       end
     end
   end
 
+  assign any_aged = (eligible & head_aged) != '0;
+
   // pick the first eligible slot, one-hot
   for (genvar slot = 0; slot < SLOTS; slot++) begin : g_pick
     assign pick[slot] = eligible[slot] & ((eligible & ahead[slot]) == '0);
@@ -219,10 +232,11 @@
     output_credits <= copy_issue ? output_taken : output_kept;
   end
 
-  // rotating pointer and decision flags
+  // rotating and aged pointers and decision flags
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       pointer <= '0;
+      aged_pointer <= '0;
       decision_copy <= 1'b0;
       decision_partial <= 1'b0;
       decision_drop <= 1'b0;
@@ -230,6 +244,9 @@
       if (picked) begin
         pointer <= pointer_next;
       end
+      if (any_aged) begin
+        aged_pointer <= pointer_next;
+      end
       decision_copy <= copy_issue;
       decision_partial <= partial_taken != '0;
       decision_drop <= picked & ~copy_issue;
