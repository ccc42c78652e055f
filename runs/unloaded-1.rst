.. ============================================================================
.. unloaded-1.rst
.. Cell outputs that nothing reads in release 1.1
.. ============================================================================

unloaded-1: unloaded cell outputs of release 1.1
================================================

scripts/unloaded_drivers read the routed netlists of release 1.1 (commit
9914af2, the layouts of run release-3), the top's and the tile's, with the
pin directions of the kit's slow libraries. It lists every cell with an
output pin that no cell input, port or assignment reads, and leaves out
fill, decap and tap cells. A tile cell is counted once and stands eight
times in the flat design. The script was seen to fail on a copy of the
tile netlist with one line that is not Verilog, and on a run without
libraries, where it finds no direction for a pin.

No cell of either level has all of its outputs unread. Every cell that the
script lists is a full adder (FAx1) whose sum or carry output is read
while the other is not, so each falls under "one output of two read". The
counts were the following::

    module       placed kind                      cells   flat
    idu_tile          8 one output of two read        1      8
    idu_top           1 one output of two read       17     17
    flat design, one output of two read: 25

The same counts came out of a second reading of the two routed DEF files
in OpenROAD, which walked every output terminal and its net.

1 Causes
--------

The script also ran on the synthesized netlists of the same release, which
tells the cells that synthesis left from those that the router's setup
repair made. Each cell was then traced through its fan-in and fan-out to
the registers of its cone, which name the RTL that gives it. The table
below lists them by cause.

=================== ========================= ====== ============================================ ==========
Level, block        RTL                       Cells  Cell and unread pin                          Made by
=================== ========================= ====== ============================================ ==========
idu_tile,           idu_dec_immediate.sv      1 (8)  _10330_ CON, in the sum that forms the       synthesis
u_immediate         line 56                          PC-relative value
idu_top, u_flow     idu_top_flow.sv           1      _52499_ CON, at bit 6 of the 7-bit charged   synthesis
                    lines 50 and 56                  backlog, its top bit
idu_top, u_window   idu_top_take.sv           2      _30661_ and _51236_ CON, in bits 4 and 5 of  synthesis
                    lines 64 and 67                  the release charge
idu_top, u_window   idu_top_take.sv           2      _48292_ and _51167_ CON, in the position     synthesis
                    lines 108 to 116                 sums that feed the select compares
idu_top, u_flow     idu_top_flow.sv           3      _52477_, _52489_ and _52496_ CON, in the     router
                    lines 50 and 56                  charged backlog
idu_top, u_flow     idu_top_flow.sv           2      _30129_ SN and _30134_ CON, in the charge    router
                    line 89                          of the F0 row
idu_top,            idu_top_predecode.sv      3      _31210_ SN, _31433_ SN and _31506_ CON, in   router
u_predecode         lines 112 to 114                 the split and fused counts of the fetch
                                                     pins that the admission reads
idu_top, u_window   idu_top_take.sv           3      _30672_ and _51238_ CON (release charge),    router
                    lines 64, 67, 108 to 116         _32450_ CON (select compares)
idu_top,            idu_top_resolver.sv       1      _30618_ SN, in the start positions and the   router
u_resolver          line 58                          charge of the R row
=================== ========================= ====== ============================================ ==========

Synthesis left six of these cells. In each, the carry of one bit of a sum
is either beyond the width of the result, as at the top bit of the
backlog, or is formed again by other gates of the same sum. The other
twelve top cells had both outputs read in the synthesized netlist. The
setup repair after the clock tree rebuilt the cones that read them with new
gates, mostly XOR2, MAJ, NOR2 and OR-AND cells. For example, the carry
input of `_30136_` is now driven by a pair of XOR2 cells that compute the
same value as the sum output of `_30129_`. Each adder stays because its
other output is still read.

2 Before and after layout
-------------------------

The following table compares the synthesized netlists with the routed
netlists of the same release.

=========================================== ============ ========
Item                                        Synthesized  Routed
=========================================== ============ ========
Top cells, one output of two read           5            17
Tile cells, one output of two read          1            1
Flat design, one output of two read         13           25
Cells with no output read, either level     0            0
Tile output bits not read at the top        32           0
=========================================== ============ ========

The 32 tile output bits of the synthesized top are the scan outputs of the
eight tiles (four each), which the layout joins into the top's chains.

3 Outcome
---------

No fix followed. An unread adder output costs only its own pin, and the
cells are needed for the output that is read. Whether the rebuilt cones
gain more slack than the area of the duplicated logic was not measured.
The RTL lines above were found from the register names of each cone and
not from any source annotation, because the netlists carry none.
