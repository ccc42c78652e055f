.. ============================================================================
.. logic-1.rst
.. Structure, crossings and equivalence of the first top layout
.. ============================================================================

logic-1: structure, crossings and equivalence at the top
========================================================

The first whole sign-off run of the top layout failed three logic checks::

    FAIL  structure  unread_input: 29 unread inputs ...: apb_penable, apb_pwdata[10] ...
    FAIL  crossings  unlisted/func: 48 crossings with no [[crossing]] entry ...
    FAIL  equiv      macros: 32 of 1136 macro inputs differ ...: u_tile7/scan_in[0] ...

The unread inputs are the APB enable, which the slave does not need because
it decodes in the setup phase and answers with a registered ready, and the
write data above bit 3, where no register field lies. Both are listed with
that reason. The crossings were listed as Specification, section 5.2.1
describes them. With the entries in place, the crossing check then showed a
fault in the reset synchronizers::

    fail reset/rst_n: ... stage 1 of 2 (u_clock_reset.u_core_reset_sync.release_first)
         must feed one flip-flop of its own clock and nothing else, and feeds
         fetch_ready, u_bundle.slot_valid[0] ... and 300 more

The synchronizer's output was the AND of both stages, so that it asserted
with no clock edge, and the first stage therefore reached every
synchronous reset. Both stages are now cleared by the pin and the output is
the second stage, which keeps the assertion without a clock edge. The
four clear stages stay out of the scan chains. The tiles' scan inputs,
which the top's stitching rewires, are held at 0 for the equivalence check.
After these changes structure and the listed crossings passed on a
re-run of those checks. The equivalence re-run could not judge the change,
because the synthesized netlist was newer than the layout; it is judged in
the next whole run.
