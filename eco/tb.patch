diff --git a/designs/mcs_collector.json b/designs/mcs_collector.json
index 313ff10..0c45ca6 100644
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
diff --git a/designs/mcs_slice.json b/designs/mcs_slice.json
index a22318f..002ab8b 100644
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
diff --git a/designs/mcs_top.json b/designs/mcs_top.json
index a1298ac..60c5936 100644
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
diff --git a/tb/mcs_tb.sv b/tb/mcs_tb.sv
index 0f5cdb7..6e28585 100644
--- a/tb/mcs_tb.sv
+++ b/tb/mcs_tb.sv
@@ -85,6 +85,7 @@ module mcs_tb;
   int bad_at_clear = 0;
 
   string test_name = "workload";
+  string case_folder = "tests/cases/";
   int seed_value = 1;
   longint cycle = 0;
   longint watchdog_cycles = 60000;
@@ -597,7 +598,7 @@ module mcs_tb;
     logic [39:0] desc;
     logic [63:0] dest;
     logic [7:0] aux;
-    path = {"tests/cases/", name, ".hex"};
+    path = {case_folder, name, ".hex"};
     for (int word = 0; word < SCRIPT_WORDS; word++) begin
       script[word] = '0;
     end
@@ -719,12 +720,12 @@ module mcs_tb;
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
@@ -871,6 +872,8 @@ module mcs_tb;
     run_deep_queues();
     run_set_rotation();
     drain_and_check(2000, 1'b0);
+    run_aged_pick();
+    drain_and_check(2000, 1'b1);
   endtask
 
   // Queues of a set. A deep queue takes its count past the highest bit that a slice's entries can reach, with a
@@ -1035,6 +1038,183 @@ module mcs_tb;
     end
   endtask
 
+  // Aged-first pick rounds from the model. In each round every lane is held and takes one record for each of its
+  // output credits from a filler queue, so that the heads of the round wait with their credits until the lane lets
+  // records go, one at a time at the step release and all at once at the full release. The pick order then shows at
+  // the lane in the order of the heads' records. The pointers start from a core reset, and the filler records, which
+  // are never aged, move the rotating pointer to the slot after theirs. Lane n turns the slots of lane 0 by n. A head's
+  // credit is granted once its slot presents it, because the collector soon returns a credit that no slice asked for.
+  localparam int PICK_WORDS = 16;
+  localparam int PICK_FILLER_DEST = 12;
+  localparam int PICK_HEAD_DEST = 4;
+  localparam logic [7:0] PICK_ROUND = 8'h01;
+  localparam logic [15:0] PICK_NO_HEAD = 16'hFFFF;
+  localparam int PICK_GRANT_DELAY = 30;
+  localparam int PICK_LIMIT = 400;
+
+  logic [127:0] pick_script [0:PICK_WORDS-1];
+
+  // let every lane take exactly one record
+  task automatic release_one_record();
+    @(negedge core_clk);
+    u_ready.set_all(u_ready.ALWAYS, 256);
+    @(posedge core_clk);
+    @(negedge core_clk);
+    u_ready.set_all(u_ready.HOLD, 0);
+  endtask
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
+      aged_pick_round(round, pick_script[round]);
+      round++;
+    end
+    u_ready.set_all(u_ready.ALWAYS, 256);
+    $display("ordering: %0d aged-first pick rounds", round);
+  endtask
+
+  task automatic aged_pick_round(int round, logic [127:0] word);
+    int filler;
+    int step;
+    int transfers;
+    int full;
+    int expected_count;
+    int queued [0:mcs_pkg::SLOTS-1];
+    int log_start;
+    int seen [0:3];
+    logic right [0:3];
+    string got [0:3];
+    string want [0:3];
+    logic [63:0] filler_mask;
+    longint start;
+    filler = int'(word[113:112]);
+    step = int'(word[111:100]);
+    transfers = int'(word[99:96]);
+    full = int'(word[95:84]);
+    expected_count = int'(word[83:80]);
+    for (int slot = 0; slot < mcs_pkg::SLOTS; slot++) begin
+      queued[slot] = word[8 + 16 * slot +: 16] == PICK_NO_HEAD ? -1 : int'(word[8 + 16 * slot +: 16]);
+    end
+
+    // hold every lane and spend its output credits on records of the filler slot
+    u_ready.set_all(u_ready.HOLD, 0);
+    filler_mask = '0;
+    for (int lane = 0; lane < 4; lane++) begin
+      filler_mask[16 * lane + PICK_FILLER_DEST] = 1'b1;
+      for (int index = 0; index < mcs_pkg::OUTPUT_DEPTH; index++) begin
+        u_enqueue.push(64'b1 << (16 * lane + PICK_FILLER_DEST), {8'hA5, 8'(round), 8'(lane), 16'(index)},
+                       {6'((filler + lane) % mcs_pkg::SLOTS), 2'(lane)});
+      end
+    end
+    wait_enqueued(200);
+    u_grants.pulse(filler_mask, mcs_pkg::OUTPUT_DEPTH);
+    wait_cycles(40);
+
+    // queue each head at its time, grant its credit, and release the lanes
+    log_start = u_scoreboard.logged;
+    start = cycle;
+    for (int time_step = 0; time_step <= full; time_step++) begin
+      logic [63:0] grant;
+      while (cycle < start + time_step) begin
+        @(posedge core_clk);
+      end
+      @(negedge core_clk);
+      grant = '0;
+      for (int slot = 0; slot < mcs_pkg::SLOTS; slot++) begin
+        for (int lane = 0; lane < 4; lane++) begin
+          int place;
+          place = (slot + lane) % mcs_pkg::SLOTS;
+          if (queued[slot] >= 0 && queued[slot] + PICK_GRANT_DELAY == time_step) begin
+            grant[16 * lane + PICK_HEAD_DEST + place] = 1'b1;
+          end
+          if (queued[slot] == time_step) begin
+            u_enqueue.push(64'b1 << (16 * lane + PICK_HEAD_DEST + place), {8'hA6, 8'(round), 8'(lane), 8'(place), 8'h00},
+                           {6'(mcs_pkg::SLOTS + place), 2'(lane)});
+          end
+        end
+      end
+      if (grant != 0) begin
+        u_grants.pulse_mask = grant;
+        u_grants.pulse_cycles = 1;
+      end
+      if (transfers > 0 && time_step == step) begin
+        for (int index = 0; index < transfers; index++) begin
+          release_one_record();
+        end
+      end
+      if (time_step == full) begin
+        u_ready.set_all(u_ready.ALWAYS, 256);
+      end
+    end
+
+    // read each lane's order of heads from the copy log
+    for (int lane = 0; lane < 4; lane++) begin
+      seen[lane] = 0;
+    end
+    while (cycle - start < PICK_LIMIT) begin
+      logic complete;
+      wait_cycles(8);
+      for (int lane = 0; lane < 4; lane++) begin
+        seen[lane] = 0;
+        right[lane] = 1'b1;
+        got[lane] = "";
+        want[lane] = "";
+        for (int index = 0; index < expected_count; index++) begin
+          want[lane] = {want[lane], $sformatf(" %0d", (int'(word[72 + 2 * index +: 2]) + lane) % mcs_pkg::SLOTS)};
+        end
+      end
+      for (int record = log_start; record < u_scoreboard.logged && record < u_scoreboard.MAX_LOG; record++) begin
+        int lane;
+        int place;
+        if (u_scoreboard.log_desc[record][39:32] == 8'hA6 && u_scoreboard.log_desc[record][31:24] == 8'(round)) begin
+          lane = int'(u_scoreboard.log_queue[record][1:0]);
+          place = int'(u_scoreboard.log_queue[record][7:2]) % mcs_pkg::SLOTS;
+          got[lane] = {got[lane], $sformatf(" %0d", place)};
+          if (seen[lane] >= expected_count
+              || place != (int'(word[72 + 2 * seen[lane] +: 2]) + lane) % mcs_pkg::SLOTS) begin
+            right[lane] = 1'b0;
+          end
+          seen[lane]++;
+        end
+      end
+      complete = 1'b1;
+      for (int lane = 0; lane < 4; lane++) begin
+        complete = complete && seen[lane] >= expected_count;
+      end
+      if (complete) begin
+        break;
+      end
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      check(right[lane] && seen[lane] == expected_count,
+            $sformatf("aged pick round %0d lane %0d: heads of slots%s copied in that order, model expects%s",
+                      round, lane, got[lane], want[lane]));
+    end
+    $display("ordering: aged pick round %0d, lane 0 took slots%s", round, got[0]);
+  endtask
+
   task automatic run_dead_destination();
     play_script("dead_destination", 6000, 1'b0);
     run_aged_sets();
@@ -3196,6 +3376,7 @@ module mcs_tb;
     logic [63:0] seed_mix;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed_value));
+    void'($value$plusargs("cases=%s", case_folder));
     seed_mix = 64'(seed_value) * 64'h9E3779B97F4A7C15;
     u_enqueue.seed(seed_mix ^ 64'h1);
     u_grants.seed(seed_mix ^ 64'h2);
