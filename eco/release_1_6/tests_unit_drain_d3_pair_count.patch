D3: the drain model counts the sure pairs of slots n and n + 1 for n = 0 to 6, and a planted rule that keeps slots 2k and 2k + 1 must fail on the peak workload with its pairs one slot later.

--- a/tests/unit/drain/check_drain.py
+++ b/tests/unit/drain/check_drain.py
@@ -45,6 +45,8 @@
     'capture-drain':   (model.Rule(limits=(40, 48, 56, 64, 72)), None),
     # pins' charge without the pairs that surely fuse: peak workload at 7.5 per cycle
     'no-sure-pairs':   (model.Rule(sure_pairs=False), None),
+    # sure pairs only in slots 2k and 2k + 1: the peak workload with its pairs one slot later at 7.5
+    'even-pairs':      (model.Rule(pair_step=2), None),
     # a completing row keeps its unused charge: sparse rows starve
     'no-release':      (model.Rule(release_on_completion=False), None),
 }
@@ -57,6 +59,7 @@
 PATTERNS = [
     ('eight ADD',                      ['AAAAAAAA'],                            8.0,  8.0),
     ('peak workload',                  ['CBLLCBLL'],                            8.0,  None),
+    ('peak workload with its pairs one slot later', ['LCBLLCBL'],               8.0,  None),
     ('eight LDP',                      ['LLLLLLLL'],                            8.0,  None),
     ('seven ADD and an LDP',           ['AAAAAAAL'],                            8.0,  None),
     ('16, 16, 9, 16 micro-ops',        ['LLLLLLLL', 'LLLLLLLL', 'AAAAAAAL', 'LLLLLLLL'], 8.0, None),
@@ -326,18 +329,18 @@
 
     def patterns(self):
         print(f"rule {self.rule_name}, QUEUE_DEPTH {self.depth}")
-        print(f"{'pattern, repeated':34s} {'uops/cycle':>10s} {'instr/cycle':>11s} {'worst':>6s} {'rows':>6s}")
+        print(f"{'pattern, repeated':44s} {'uops/cycle':>10s} {'instr/cycle':>11s} {'worst':>6s} {'rows':>6s}")
         for name, pattern, least_uops, least_instructions in PATTERNS:
             rows = [R(text) for text in pattern] * (960 // len(pattern))
             result = run_case(self.rule, self.depth, rows, cycles=20000)
             tally = Tally()
             tally.add(result, name)
             if len(result['rows']) < len(rows):
-                print(f"{name:34s} stopped after {len(result['rows'])} of {len(rows)} rows")
+                print(f"{name:44s} stopped after {len(result['rows'])} of {len(rows)} rows")
                 self.fail(f"{name}: {len(result['rows'])} of {len(rows)} rows left")
                 continue
             uops_rate, instruction_rate = steady_rates(result)
-            print(f"{name:34s} {uops_rate:10.2f} {instruction_rate:11.2f} {tally.worst:6d} {result['most_rows']:6d}",
+            print(f"{name:44s} {uops_rate:10.2f} {instruction_rate:11.2f} {tally.worst:6d} {result['most_rows']:6d}",
                   flush=True)
             self.judge(name, tally)
             if least_uops is not None and uops_rate < least_uops - 1e-9:
--- a/tests/unit/drain/drain.mk
+++ b/tests/unit/drain/drain.mk
@@ -6,7 +6,7 @@
 DRAIN_DIR    ?= build/control/drain-3
 DRAIN_JOBS   ?= 4
 DRAIN_CHECK  := python3 tests/unit/drain/check_drain.py --jobs $(DRAIN_JOBS)
-DRAIN_PLANTS := transfer-pins depth-7 no-floor third-row capture-drain no-sure-pairs no-release
+DRAIN_PLANTS := transfer-pins depth-7 no-floor third-row capture-drain no-sure-pairs even-pairs no-release
 
 .PHONY: drain-check drain-search
 
--- a/tests/unit/drain/drain_model.py
+++ b/tests/unit/drain/drain_model.py
@@ -43,9 +43,10 @@
     """The specified rule, or one with a single change planted."""
 
     def __init__(self, charge=charge_of, window=2, transfer_charge=True, limits=LIMITS,
-                 release_on_completion=True, sure_pairs=True):
+                 release_on_completion=True, sure_pairs=True, pair_step=1):
         self.charge = charge
         self.sure_pairs = sure_pairs
+        self.pair_step = pair_step
         self.window = window
         self.transfer_charge = transfer_charge
         self.limits = limits
@@ -64,7 +65,7 @@
                  'charge', 'uops', 'last', 'entry_slots', 'taken', 'remaining', 'write_edge', 'done_edge',
                  'instructions')
 
-    def __init__(self, slots, number, capture_edge, charge, sure_pairs=True):
+    def __init__(self, slots, number, capture_edge, charge, sure_pairs=True, pair_step=1):
         # a slot is a kind, or a pair (micro-op count, pair candidate)
         pair_candidates = None
         if any(isinstance(kind, tuple) for kind in slots):
@@ -100,7 +101,7 @@
                 self.last[slot] = position - 1
         self.entry_slots = [slot for slot in range(8) if counts[slot]]
 
-        self.pin_charge = charge(sum(self.pin_counts) - (surely_fused(slots) if sure_pairs else 0))
+        self.pin_charge = charge(sum(self.pin_counts) - (surely_fused(slots, pair_step) if sure_pairs else 0))
         self.charge = charge(position)
         self.uops = position
         self.taken = 0
@@ -113,19 +114,23 @@
         return self.done_edge - self.capture_edge
 
 
-def surely_fused(slots):
-    """Compare and branch pairs in slots 2k and 2k + 1, which fuse whatever the slots before them."""
-    return sum(1 for first in range(0, 8, 2) if slots[first] == 'C' and slots[first + 1] == 'B')
+def surely_fused(slots, step=1):
+    """Compare and branch pairs whose first slot is a multiple of step.
+
+    No kind is both the first and the second of a pair, so the pairs of
+    slots n and n + 1 never overlap and the greedy fusion fuses each one.
+    """
+    return sum(1 for first in range(0, 7, step) if slots[first] == 'C' and slots[first + 1] == 'B')
 
 
-def charge_on_pins(slots, charge=charge_of, sure_pairs=True):
+def charge_on_pins(slots, charge=charge_of, sure_pairs=True, pair_step=1):
     total = 0
     for kind in slots:
         if isinstance(kind, tuple):
             kind = None if kind is None else kind[0]
         total += kind if isinstance(kind, int) else COUNT[kind]
     if sure_pairs:
-        total -= surely_fused(slots)
+        total -= surely_fused(slots, pair_step)
     return charge(total)
 
 
@@ -266,7 +271,7 @@
         captured = None
         if fetch_ready and fetch_valid:
             number += 1
-            captured = Row(waiting, number, edge, charge, rule.sure_pairs)
+            captured = Row(waiting, number, edge, charge, rule.sure_pairs, rule.pair_step)
             waiting = next(source, None)
 
         # Admission for the next cycle. After this edge the rows ahead of the
@@ -281,7 +286,7 @@
         elif not fetch_valid:
             incoming = LARGEST_CHARGE
         else:
-            incoming = charge_on_pins(waiting, charge, rule.sure_pairs)
+            incoming = charge_on_pins(waiting, charge, rule.sure_pairs, rule.pair_step)
         s1, s2, s3 = stages
         admitted = (incoming <= limit_own
                     and s3 + incoming <= limit_f0
