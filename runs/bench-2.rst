.. ============================================================================
.. bench-2.rst
.. Review sequences in the bench and the latency goal
.. ============================================================================

bench-2: the review's sequences and the latency goal
====================================================

The review of the admission rule (Plan review, section 2) gave three
sequences that exceed the 8-cycle bound. The bench's latency run now offers
them, together with the alternating LDP rows and the copy loops, and
measures every micro-op against the requirement's bound whenever rename is
ready. After the compaction fix of item A-1 the results were:

=================================== ========= ====================================
Sequence                            Latency   Scope
=================================== ========= ====================================
A-1 (six rows)                      8         specification's bound
A-2 (nine rows)                     10        requirement only
alternating, slots 0-4 then 4-7     10        requirement only
alternating, slots 3-7 then 0-3     11        requirement only
A-3, stall at the capture edge      9         requirement only
copy loops of writeback pairs       13        requirement only
=================================== ========= ====================================

A first version failed the run on every latency over 8. The sign-off
command then judged neither coverage nor mutants nor gate-level simulation,
which need every run to pass. The run now fails only within the
specification's bound, prints every requirement miss, and gives the
requirement's worst case as `latency_cycles`, which the specification's
goal judges::

    PASS  bench   16 of 16 items passed
    FAIL  goals   fail bench_latency_cycles: 13 (at most 8)
    figures: bench_uops_per_kilocycle=8000 bench_instructions_per_kilocycle=8000
             bench_latency_cycles=13 bench_copy_uops_per_kilocycle=3180

The goal's miss stands in signoff/pending with that figure.
