.. ============================================================================
.. pipeline.rst
.. Specification section 2, pipeline, queues and compaction
.. ============================================================================

2 Pipeline, queues and compaction
=================================

Every stage takes one core cycle, and the stages of all eight tiles advance
together, so each accepted bundle forms one row from the bundle input
register to the queues. No stage is ever stopped. A row carries its own
copy of FUSE_EN and CRACK_MODE, which each tile's input register takes from
the core copies at the capture edge. The predecode on the fetch pins uses
the same values in the cycle before that edge, so the charge, the tile
classifier and the micro-op count all use one sample.

2.1 Stages
----------

The stages and the register at the end of each are listed below.

====== ============ ======================================================= ===================================
Stage  Place        Work                                                    Register at its end
====== ============ ======================================================= ===================================
F0     pins, spine, accept on `fetch_valid` and `fetch_ready`, broadcast    bundle input register (the eight
       tile         from the fetch pins to the tiles; in the top, count     tile input registers), slot-count
                    the bundle's micro-ops on the pins (section 3.1)        register of the top
D1     tile         classify, count, pair candidate                         D1 register
D2     tile, top    immediates and both micro-op forms; fusion resolver,    D2 register, R register
                    counts after fusion and start positions
D3     tile         form the instruction's micro-op group and write it      queue entry
                    as one entry
Q      top, south   take from the two-row window through the registered     rename output register
                    selects
====== ============ ======================================================= ===================================

A bundle accepted at edge e is in the D1 register after edge e + 1, in the
D2 and R registers after edge e + 2 and in the queues after edge e + 3,
and its micro-ops can first enter the rename output register at edge
e + 4. Release 1.0 had a bundle register in the north band (F0) and a
separate broadcast stage (F1), so its micro-ops first entered at e + 5.

2.2 Bundle input register and broadcast
---------------------------------------

The bundle is captured when `fetch_valid` and `fetch_ready` are both high.
The fetch pins drive the broadcast down the spine straight into the tile
input registers, which together form the bundle input register. Each slot
valid bit passes one AND with `fetch_valid` and `fetch_ready` in the top on
its way to its tile, so in a cycle without an accepted bundle the register
holds a bubble (every slot valid bit low), and no wider gate lies on the
pin path. Nothing stops the pipeline, so an accepted bundle is never
dropped. A bundle whose slot valid bits are all low is accepted and treated
as a bubble. The valid bits may have any pattern, and program order is slot
order among the valid slots. A bundle that is offered and refused must be
held, with `fetch_valid`, unchanged until it is accepted (Interface,
section 1).

Tile n (instance `u_tile<n>`) receives the signals listed below, and
registers each of them at every edge. Only the two valid bits are cleared
by reset.

================ ============================================================
Tile input       Value
================ ============================================================
`slot_index`     n, tied
`instr`          `fetch_instr` bits 32n + 31 to 32n
`instr_valid`    `fetch_slot_valid[n]` AND `fetch_valid` AND `fetch_ready`
`next_instr`     instruction of slot n + 1, zero for tile 7
`next_valid`     the gated valid bit of slot n + 1, low for tile 7
`bundle_pc`      `fetch_pc`
`fuse_en`        core copy of FUSE_EN
`crack_mode`     core copy of CRACK_MODE
================ ============================================================

The top's slot-count register captures, at the same edge, the eight slot
counts of the predecode, or zeros without a transfer (section 3.1).

2.3 Fusion resolver
-------------------

In D2 the top pairs the tiles' candidates greedily from slot 0, so that
each slot belongs to at most one pair.

.. code-block:: text

   fuse_first[0] = pair_cand[0]
   fuse_first[n] = pair_cand[n] & ~fuse_first[n-1]      (n = 1 to 7)
   fuse_second[n+1] = fuse_first[n]

For example, candidates in slots 0, 1 and 2 fuse the pairs at slots 0 and 1
and at slots 2 and 3. The R register holds, for the row in D3,
`fuse_first`, `fuse_second`, each slot's micro-op count after fusion (0 for
a second slot and for an invalid slot, otherwise `uop_count`), each slot's
start position in the row (the sum of the counts of the slots before it),
the row's micro-op count n, the slots that crack, and the row's charge
after fusion (section 3.1).

2.4 Micro-op queues
-------------------

Each tile holds a queue of `QUEUE_DEPTH` instruction entries (8). A slot
with a micro-op in a row writes exactly one entry at the end of D3, which
holds the instruction's whole group: the first and second micro-ops as
formed in D2, and the base register and increment from which the base
update of a writeback pair is formed. A fused first slot stores the fused
micro-op as its first. A slot without a micro-op in the row (an invalid
slot, or the second slot of a fused pair) writes nothing, and no entry is
ever written a cycle after the rest of its row.

The queue shows its two oldest entries as `cand0` and `cand1`. Each
candidate carries its first and second micro-ops formed (`uop0`, `uop1`,
112 bits each) and the 5-bit base register and 12-bit increment of its base
update. Every other bit of the base update is fixed (an ADD immediate to
the base register, index 2 of 3), so the top forms it from these 17 wires
and constants at the inputs of the select network, and no logic of the
crack sequencer leaves the tile. Of the count micro-ops of a candidate,
only the first count are meaningful. When `take_load` is high the head
advances by `take_pop` (0, 1 or 2). The entries carry no valid bit or row
tag, because the top tracks the rows in its row list (section 2.5). The one-hot
head pointer is held in eight equal registers, each selecting one 31-bit
group of the entry, so that no head flop drives more than about 70 read
gates.

The first layout of the top with three 112-bit micro-ops per candidate
(672 candidate pins per tile, 48 full sources per rename slot) overflowed
its global route by about 343,000 tracks, with the worst spots at the
tiles' pin edges (run top-groute-2). Sending the base update as its 17
variable bits cuts the candidate pins to 482 per tile and the full sources
to 32 per rename slot. A compact group expanded by a micro-op former in
the top was not chosen, because it would move crack logic out of the tile
and into the Q stage's path.

The depth is 8. Trial synthesis of the tile gave 6,140, 6,367 and 7,470
cells at depths 5, 6 and 8 (run synth-2), far below the planned 24,000, so
the depth is the largest allowed. Section 3.6 shows that at depth 8 no
queue is ever full when a row is written, so no hold is needed, and that
depth 7 is not enough.

2.5 Row list
------------

The top keeps the rows present in the queues as an ordered list of up to
eight row descriptors. Entry 0 is row O, the oldest row present. A
descriptor holds each slot's count and start position, the row's count n
and its charge. A row is appended when it enters the queues (a row of
micro-op count 0 writes nothing and is not appended), and leaves from the
front when its last micro-op is taken. The register `used` holds p, the
number of row O's micro-ops already taken. Section 3.6 shows that at most
eight rows are present at once, in the queues and the pipeline together,
and section 3.7 that the list needs no more places.

2.6 Compaction
--------------

Program order is row, then slot, then micro-op index. Each cycle in which
the rename output register loads, the top takes, in program order, the
micro-ops of row O not yet taken and then those of row O + 1, at most eight
in all, and never from row O + 2. Rename slot j receives window position j,
so the taken micro-ops fill rename slots 0 upwards without gaps.

.. code-block:: text

   rest   = n(O) - p
   take   = min(8, rest + n(O+1))         n(O+1) = 0 when absent
   row O complete        when rest <= 8
   row O + 1 complete    when rest + n(O+1) <= 8

The micro-op with index i of row O's slot s lands in rename slot
start(s) + i - p, and that of row O + 1 in rename slot
rest + start(s) + i, where it is taken when that number is below 8. A slot's
entry of row O, while any of its micro-ops is left, is that tile's `cand0`,
so row O + 1's entry in the same slot is `cand1`, and `cand0` otherwise.
The two oldest entries of a slot therefore always include its entries of
rows O and O + 1, and every micro-op of the window is visible. A tile pops
each entry whose last micro-op is taken, so `take_pop` is 0, 1 or 2.

Only a prefix in program order is taken, so program order holds, the
micro-ops of a cracked instruction stay consecutive (possibly over two
rename cycles), and a fused pair is one micro-op because its second slot
writes nothing.

Rename slot j is formed by an AND-OR network over the 48 sources (eight
tiles, two candidates, three micro-ops, the third formed from wires and
constants). A rename slot takes at most one source of each tile, so the
window holds the select of rename slot j from tile s as a 3-bit code, 0 for
none and 1 to 6 for cand0 uop0 to cand1 uop2. The 64 codes take 192 flops
and are loaded a cycle ahead, like the rest of the take (section 2.7).

The network is built as one module per tile row (``idu_top_compaction_row``),
which synthesis keeps. It decodes the codes of its two tiles, ANDs each
decoded select with the 112 bits of its source, and ORs the twelve terms
into the sum of the rows to the north. The sum runs from tile row 0 south
through rows 1 to 3 into the rename output register. Each row's module is
placed in the spine beside that row's candidate pins (section 8.2), so a
decoded select drives its 112 AND gates within the row, and only the codes
and the row sums run along the spine.

2.7 Single-cycle loop
---------------------

The rename output register loads when `take_load = ~rename_valid |
rename_ready`. Everything about a cycle's take (the selects, `take_pop`,
the rename valid bits, the completions, p after the take and the charge
released) is computed one cycle ahead from the state that the previous
edge left, once for each value of that edge's `take_load`, and registered
through a multiplexer whose select is `take_load`. In the cycle of the
take every quantity is therefore a flop, and `take_load` is the last gate
in front of the tiles' head flops, the rename register's valid bits and
clock gate enables, the row list, p, the charged backlog, `fetch_ready`
and the next cycle's selects.

2.8 Rename output register
--------------------------

When the register loads, `rename_slot_valid[j]` is set for j below the
number of micro-ops taken and `rename_valid` is set when at least one was
taken. Valid slots are therefore always contiguous from slot 0, and
`rename_uop` of an invalid slot holds no meaning. A cycle with
`rename_valid` high and `rename_ready` low holds the register and takes
nothing from the queues.

2.9 Counter increments
----------------------

In each cycle in which a row enters D3, the top sends the configuration
block the number of its slots with `fuse_first` (0 to 4) as
`fused_increment`, and the number of its slots that crack (0 to 8) as
`cracked_increment`. A fused pair is counted once and a cracked instruction
once, whatever its number of micro-ops. Both are 0 in other cycles.
