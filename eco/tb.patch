--- a/designs/mcs_collector.json
+++ b/designs/mcs_collector.json
@@ -52,6 +52,7 @@
     ],
     "inc": [],
     "data": [
+      "tests/cases/aged_pick.hex",
       "tests/cases/dead_destination.hex",
       "tests/cases/lost_credit.hex",
       "tests/cases/ordering.hex",
--- a/designs/mcs_slice.json
+++ b/designs/mcs_slice.json
@@ -52,6 +52,7 @@
     ],
     "inc": [],
     "data": [
+      "tests/cases/aged_pick.hex",
       "tests/cases/dead_destination.hex",
       "tests/cases/lost_credit.hex",
       "tests/cases/ordering.hex",
--- a/designs/mcs_top.json
+++ b/designs/mcs_top.json
@@ -64,6 +64,7 @@
     ],
     "inc": [],
     "data": [
+      "tests/cases/aged_pick.hex",
       "tests/cases/dead_destination.hex",
       "tests/cases/lost_credit.hex",
       "tests/cases/ordering.hex",
--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -85,6 +85,7 @@
   int bad_at_clear = 0;
 
   string test_name = "workload";
+  string case_folder = "tests/cases/";
   int seed_value = 1;
   longint cycle = 0;
   longint watchdog_cycles = 60000;
@@ -606,7 +607,7 @@
     logic [39:0] desc;
     logic [63:0] dest;
     logic [7:0] aux;
-    path = {"tests/cases/", name, ".hex"};
+    path = {case_folder, name, ".hex"};
     for (int word = 0; word < SCRIPT_WORDS; word++) begin
       script[word] = '0;
     end
@@ -728,12 +729,12 @@
     for (int word = 0; word < RING_WORDS; word++) begin
       ring_script[word] = '0;
     end
-    $readmemh("tests/cases/ring_frames.hex", ring_script);
+    $readmemh({case_folder, "ring_frames.hex"}, ring_script);
     if (ring_script[0][119:112] == 8'h00) begin
-      fail("case tests/cases/ring_frames.hex missing or empty");
+      fail({"case ", case_folder, "ring_frames.hex missing or empty"});
       return;
     end
-    $display("case tests/cases/ring_frames.hex");
+    $display("case %sring_frames.hex", case_folder);
     index = 0;
     while (index < RING_WORDS && ring_script[index][119:112] != 8'h00) begin
       {kind, request, expected} = ring_script[index];
@@ -1051,6 +1052,8 @@
     drain_and_check(2000, 1'b0);
     run_fresh_pick();
     drain_and_check(2000, 1'b0);
+    run_aged_pick();
+    drain_and_check(2000, 1'b1);
   endtask
 
   // Queues of a set. A deep queue takes its count past the highest bit that a slice's entries can reach, with a
@@ -1606,6 +1609,45 @@
     $display("ordering: %s round %0d, lane 0 took slots%s", label, round, got[0]);
   endtask
 
+  // Aged-first pick rounds from the model, in the rounds of the fresh pick. The pointers start from a core reset,
+  // and the filler records, which are never aged, move the rotating pointer to the slot after theirs and leave the
+  // aged pointer where it was.
+  localparam int PICK_WORDS = 16;
+
+  logic [127:0] pick_script [0:PICK_WORDS-1];
+
+  task automatic run_aged_pick();
+    string path;
+    int round;
+    $display("ordering: aged-first pick");
+    path = {case_folder, "aged_pick.hex"};
+    for (int word = 0; word < PICK_WORDS; word++) begin
+      pick_script[word] = '0;
+    end
+    $readmemh(path, pick_script);
+    if (pick_script[0][127:120] != PICK_ROUND) begin
+      fail($sformatf("case %s missing or empty", path));
+      return;
+    end
+    $display("case %s", path);
+
+    // start both pointers from reset
+    core_reset_assert();
+    wait_cycles(12);
+    core_reset_release();
+    wait_cycles(16);
+    u_grants.stop();
+    reg_write(AGE_LIMIT, 32'(pick_script[0][7:0]));
+
+    round = 0;
+    while (round < PICK_WORDS && pick_script[round][127:120] == PICK_ROUND) begin
+      pick_round("aged pick", 8'hA6, round, pick_script[round]);
+      round++;
+    end
+    u_ready.set_all(u_ready.ALWAYS, 256);
+    $display("ordering: %0d aged-first pick rounds", round);
+  endtask
+
   task automatic run_dead_destination();
     play_script("dead_destination", 6000, 1'b0);
     run_aged_sets();
@@ -5965,6 +6007,7 @@
     logic [63:0] seed_mix;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed_value));
+    void'($value$plusargs("cases=%s", case_folder));
     seed_mix = 64'(seed_value) * 64'h9E3779B97F4A7C15;
     u_enqueue.seed(seed_mix ^ 64'h1);
     u_grants.seed(seed_mix ^ 64'h2);
