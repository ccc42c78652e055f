.. ============================================================================
.. synth-1.rst
.. Trial synthesis of the tile and the queue depth
.. ============================================================================

synth-1: trial synthesis and QUEUE_DEPTH
========================================

The tile was synthesized at the slow corner with LVT, RVT and SLVT cells,
flops restricted to those with a scan twin, at each queue depth the plan
allows. The count decides the depth: nearest the planned 24,000 cells, and
no lower than the smallest depth that sustains the peak workload (6, from
the drain model of Specification, section 3).

=========== ======= ====== ========
Depth       Cells   Flops  Area um2
=========== ======= ====== ========
4           5,142   1,058  738
6           5,807   1,301  878
8           6,509   1,538  1,021
=========== ======= ====== ========

The tile is about a quarter of the plan's estimate at every depth, so the
depth was set to 8 (commit 077e610) and the planned size is corrected in
Specification, section 1. Nothing was padded. The top's own logic came to
13,375 cells in its first synthesis with the tiles as black boxes, against
18,000 planned. The whole design is therefore about 66,000 cells against
the requirements' 210,000, which stays listed in signoff/pending.

The worst paths of the estimate were the queue's head to the candidate
outputs (the one-hot head drives 215 loads), `take_load` into the
occupancy flops, and the D2 PC-relative adder (1,110 ps of 1,118).
