Select network of the top (Design review, DR-21 and DR-26): the stall run
adds a sweep in which a tile's two oldest entries hold different
instructions and its newer entry is taken as cand1. For every slot and
every rename slot from 1 to 7, one ADD fills the output register while
rename is low, row O holds an ADD in that slot and row O + 1 a writeback
pair in it, so the pair's three micro-ops leave from cand1 into rename
slots first to first + 2. Over the sweep every (rename slot, tile, code)
combination of cand1 that the window can form is taken, with cand0
holding a different micro-op, so a decode that takes cand0 for cand1, a
wrong code or a stuck code bit changes rename_uop.

--- a/tb/idu_tb.sv
+++ b/tb/idu_tb.sv
@@ -2490,6 +2490,52 @@
     end
   endtask
 
+  // The micro-ops of a tile's newer entry reach rename as that tile's cand1 only while its older
+  // entry has micro-ops left, so in most traffic cand1 reaches few rename slots. Here one ADD
+  // fills the output register while rename is low, and rows O and O + 1 wait in the queues. Row O
+  // holds an ADD in slot s and the micro-ops after it, row O + 1 a writeback pair in slot s behind
+  // the micro-ops before it, so the take at the end of the stall puts the pair's three micro-ops
+  // into rename slots first to first + 2 from cand1 while cand0 holds the ADD. Over every slot and
+  // every first rename slot, each code of cand1 reaches every rename slot that it can reach, and
+  // a decode that takes cand0 for cand1 gives different bits. With s = 7 and first = 1, cand1
+  // uop2 of tile 7 reaches rename slot 3, which random window states reach least often.
+  task automatic candidate_sweep();
+    string letters;
+    letters = "-ALW";
+    /* verilator unroll_disable */
+    for (int s = 0; s < 8; s++) begin
+      /* verilator unroll_disable */
+      for (int first = 1; first < 8; first++) begin
+        string older;
+        string newer;
+        int ahead;
+        int after;
+        older = "--------";
+        newer = "--------";
+        ahead = (first - 1 < 3 * s) ? first - 1 : 3 * s;
+        after = first - 1 - ahead;
+        older[s] = "A";
+        /* verilator unroll_disable */
+        for (int n = s + 1; n < 8 && after > 0; n++) begin
+          older[n] = "A";
+          after--;
+        end
+        /* verilator unroll_disable */
+        for (int n = 0; n < s && ahead > 0; n++) begin
+          int count;
+          count = (ahead < 3) ? ahead : 3;
+          newer[n] = letters[count];
+          ahead -= count;
+        end
+        newer[s] = "W";
+        /* verilator unroll_disable */
+        for (int n = s + 1; n < 8; n++) newer[n] = letters[rnd(0, 3)];
+        offer_rows('{"A-------", older, newer}, SC_STALL, 1, 2, 10);
+      end
+    end
+    $display("sequence cand1 sweep: 56 row pairs, a writeback pair from cand1 into rename slots 1 to 7");
+  endtask
+
   task automatic run_stall();
     int percents [4];
     string fill_rows [4];
@@ -2577,6 +2623,9 @@
                     2, release_edge - 1);
     end
 
+    // cand1 into every rename slot it can reach
+    candidate_sweep();
+
     // random back-pressure
     /* verilator unroll_disable */
     foreach (percents[k]) begin
