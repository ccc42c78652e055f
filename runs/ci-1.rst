.. ============================================================================
.. ci-1.rst
.. The CI entry point in a fresh clone
.. ============================================================================

ci-1: CI in a fresh clone
=========================

The CI entry point ran in a fresh clone of commit f209df2, with an empty
build folder and no HOME, while other layout runs loaded the machine (load
average about 20 on 15 cores). It took 14 minutes 49 seconds and ended::

    ci: failed steps: none
    10 passed, 0 failed

The steps were the sign-off command's lock, design, bench, coverage and
mutants checks on the top (mutants 7 minutes 48 seconds of it), the tile
and configuration unit tests, the four-state reset simulation, the drain
check, the tile through synthesis and global placement with the flow's own
checks, the placed tile netlist against the RTL, early sign-off of both
levels and the floorplan check of the placed tile. The lock check read no
lock in that clone, because the clone stood outside the project's usual
folder; CI runs it against the lock.

A second run in a fresh clone of commit 7bc3ab1, after RTL freeze and with
the latency goal change, took 13 minutes 27 seconds and ended the same way
(10 passed, 0 failed).

After the change to instruction entries, the entry point ran in fresh
clones of commits 011cc1d and 8124dae,
with the machine loaded by a sign-off run (load average about 17). It took
13 minutes 31 seconds and ended::

    ci: failed steps: none
    10 passed, 0 failed

The early check of the top now reads the top synthesized with the tiles as
boxes (build/synth/idu_top_boxed), so continuous integration needs no tile
layout, while the layout's top is synthesized against the routed tile.
