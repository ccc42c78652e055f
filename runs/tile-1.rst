.. ============================================================================
.. tile-1.rst
.. First tile layout and whole sign-off run
.. ============================================================================

tile-1: first tile layout and sign-off
======================================

The tile was built at QUEUE_DEPTH 6 from synthesis to GDS and views with
the flow of commit b11a2e6, in a 35.1 by 52.65 um outline (650 sites by 195
rows), and signed off with the configuration of commit 1c62346.

The flow's own figures at the slow corner were:

=================== ======== ========= ========== ==============================
Stage               WNS ps   TNS ps    Hold ps    Other
=================== ======== ========= ========== ==============================
Placement           -56.6    -2,018.6  -11.1      58% utilization
Clock tree          +0.9     0         +10.0      88 buffers
Global route        +2.0     0         +10.8      overflow 0
Routed, extracted   -7.3     -31.3     +1.8       0 router violations, 61%
=================== ======== ========= ========== ==============================

The flow times both corners in one session; sign-off times one corner at a
time and found setup and hold met in both modes at both corners. The
sign-off run gave these failures::

    FAIL  structure    fail unread_input: ... test_mode
    FAIL  electrical   fail port_buffers: 236 ports meet logic with no buffer
                       or pad between: cand0_last, cand0_tag[0], ...
    FAIL  bench        run/test=workload: BENCH FAIL ... apb_prdata ...

lock, placement, grid, size, parasitics, slack, corners, equiv, design,
crossings, routing, rtl, lvs, exceptions, clocks, constrained, sdc and drc
passed (drc: 10,501 markers in 11 rules that stock blocks break too). The
bench build of that day took 36 minutes in the sign-off run, because the
bench's main process compiled into one 832,000-line function.

Fixes that followed: every tile port gets a buffer (`buffer_ports` in the
placement stage), the tile's test_mode input is listed as unread with its
reason, and the bench was restructured (the top's bench build then took
under three minutes, run bench-1). Power, drop, gate-level simulation,
coverage and mutants were not reached in this run.
