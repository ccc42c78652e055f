.. ============================================================================
.. top-4.rst
.. Rename output register placement and cells without a load
.. ============================================================================

top-4: rename register placement and cells without a load
=========================================================

Two findings on the release 1.0 top were checked on its own layout (the
build of run release-2, commit 435539e, the same layout as run release-1)
and on new runs of its netlist. Every run used 8 threads. The new runs
started from the floorplan of that netlist, which gave the release
placement again (-118.6 ps, TNS -343.7 ps at placement), and went to global
route with the flow of commit a99a4bc, one run for each placement of the
rename output register.

Rename output register
----------------------

The register has 896 micro-op flops under eight clock gates and nine valid
flops. The placer is free to put them anywhere, and on the final layout
443 micro-op flops lie in the south band and 408 at the south end of the
spine, within 19 um of the band. The paths of each group, extracted, at the
slow corner, are given in the following table in ps. An input path runs
from the AND-OR network to the flop, an output path from the flop to its
rename port against the 590 ps output delay.

====================  =====  ========  =================  =================
Flops                 Count  Median y  Input slack        Output slack
                             (um)      worst / median     worst / median
====================  =====  ========  =================  =================
Micro-op, south band  443    11.5      118.1 / 186.3      305.3 / 349.7
Micro-op, spine end   408    20.7      113.9 / 188.3      277.0 / 338.0
Micro-op, higher up   45     83.0      155.8 / 239.5      154.5 / 238.2
Valid flops           9      191.8     169.5 / 193.9      111.0 / 120.4
====================  =====  ========  =================  =================

A flop at the spine end is no worse than one in the band on either path.
To test the plan's placement anyway, a placement region over the south band
(the core's width, up to 2.7 um below tile row 3) held the register's cells
during global placement and was removed before legalization. The results
at global route are given in the following table, with setup slack from
global route parasitics at the slow corner.

==============================  ========  ===========  ==========  ============
Cells held in the band          WNS (ps)  TNS (ps)     Overflow    Wire (um)
==============================  ========  ===========  ==========  ============
none (as released)              -93.5     -1,408.6     448         1,206,667
896 micro-op flops              -141.0    -7,058.0     7,300       1,211,895
all 913 (with gates and valid)  -182.6    -41,202.1    662         1,212,526
==============================  ========  ===========  ==========  ============

Holding the micro-op flops improved the register's own paths (worst input
slack +1.0 ps against -77.1 ps in the band and -29.7 ps at the spine end
of the free run, worst output slack 333.7 ps), but the last stage of the
AND-OR network followed the flops south. The window's select and
``take_pop`` flops, reached from ``u_window.shift`` through buffer trees
stretched over that network, then failed by up to 141 ps, and 8.7% of the
die was above routing capacity, at most 111%, on M3, M5 and M7 in the
spine. With the whole register held,
``rename_valid`` left the take logic near tile row 1, and the loop
endpoints ``u_window.row_start`` and ``row_count`` failed by up to 183 ps,
because ``take_load`` is formed from it.

The register therefore stays unconstrained, and Specification section 8.2
gives the figures. No flow file changed for this finding.

Cells without a load
--------------------

The release layout has 47 driver pins at the top with nothing on their
net, and each tile instance has 5, so the flat design has 87. They were
found by reading every stage's database and listing each output pin whose
net has no input pin and no output port. The counts per stage of the top
are given in the following table.

=====================================  =======  =====  =====  ===========
Driver pins without a load             placed   cts    route  eco, final
=====================================  =======  =====  =====  ===========
Port buffers, unread APB inputs        0        0      0      29
Full-adder outputs                     2        19     18     18
=====================================  =======  =====  =====  ===========

The causes are listed below.

====================================  =====  ================================================
Driver                                Pins   Cause
====================================  =====  ================================================
BUFx4 port buffer on ``apb_penable``  29     flow: the ECO buffered every input port whose
and ``apb_pwdata[31:4]``                     net did not end in one buffer, unread ports too
Full adder, both outputs unused       10     flow: timing repair rebuilt the cones that read
(5 cells)                                    them and left them in place
Full adder, one output unused         7      flow: as above, the other output still used
(7 cells)
Full adder, carry unused (top)        1      synthesis: the last bit of an adder, sum to
                                             ``u_window.take_release``
Full adder, carry unused (tile)       5      synthesis: the last bit of five adders, sums
                                             to ``d2_uop_a`` and ``d2_uop_b``
====================================  =====  ================================================

The ECO's buffer of split input ports now passes over a port that has no
load, and the clock tree and routing stages remove logic with no load
after each timing repair (``eliminate_dead_logic``). A cell whose other
output is still read serves the function and stays, as do the synthesis
cases. No signal of the RTL is computed and left unused: a lint of the
release RTL (Verilator, all warnings) found only unused bits of instruction
slices in the crack predecode and the padding above the entry in the queue's
read groups, which make no cells, besides the inputs that the RTL marks as
unread. The 29 APB port bits are unread by design (Interface, section 3): a
transfer starts on ``apb_psel`` with the slave idle, so ``apb_penable`` is
not decoded, and no register field lies above bit 3 of ``apb_pwdata``.

The clock tree, route and ECO stages of commits f54761e and fb8ccd1 ran on
the placement of the free run above. Their figures and the release run's
are given in the following table. Slack is at the slow corner for setup
and the fast corner for hold, in ps.

=========================================  ==============  ==============
Item                                       Release         Changed flow
=========================================  ==============  ==============
Cells removed after repair, clock tree     --              5
Driver pins without a load, clock tree     19              9
Driver pins without a load, after the ECO  47              9
Setup, hold after the tree                 +17.5, +9.9     +17.5, +9.9
Setup at global route, route stage         +24.4           +29.3
Detailed route violations                  0               0
Input ports buffered again, ECO ``func``   30              1
Setup, hold before the ECO's repair        +28.5, +11.8    +21.1, +12.1
Cells after the ECO's repair, ``func``     59,436          59,448
=========================================  ==============  ==============

The nine pins left belong to nine full adders whose other output is read,
eight from the repair and the synthesis case above. The setup slack before
the ECO's repair is 7.4 ps lower, because the routes differ once five cells
are gone. The slack after the ECO's repair was not timed, since the finish
stage did not run.

Not run: the finish stage, the GDS, the views, the project's floorplan
check and sign-off, on any of these runs. The placement region
runs were not taken past global route.
