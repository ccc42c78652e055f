.. ============================================================================
.. pipeline.rst
.. Specification section 2, pipeline, queues and compaction
.. ============================================================================

2 Pipeline, queues and compaction
=================================

Every stage takes one core cycle, and the stages of all eight tiles advance
together, so each accepted bundle forms one row from the bundle input
register to the queues. A row carries its own copy of FUSE_EN and
CRACK_MODE, taken from the core copies when the bundle is accepted. The
predecode on the fetch pins, the tile classifier and the micro-op count all
use that copy.

2.1 Stages
----------

The stages and the register at the end of each are listed below.

====== ============ ======================================================= ===================================
Stage  Place        Work                                                    Register at its end
====== ============ ======================================================= ===================================
F0     top, north   accept on `fetch_valid` and `fetch_ready`, count the    bundle input register, slot counts
                    bundle's micro-ops on the pins (section 3.3)
F1     spine, tile  broadcast to the tiles                                  tile input register
D1     tile         classify, count, pair candidate                         D1 register
D2     tile, top    immediates; fusion resolver and counts after fusion     D2 register, R register
D3     tile         form micro-ops, write up to two per slot; the third     queue entries
                    micro-op of a crack follows one cycle later
Q      top, south   compaction of up to 16 candidates                       rename output register
====== ============ ======================================================= ===================================

A bundle accepted at edge e is in the queues after edge e + 4, and its
micro-ops can first enter the rename output register at edge e + 5. A third
micro-op of a crack is written at edge e + 5 and can leave at edge e + 6.

2.2 Bundle input register and broadcast
---------------------------------------

The bundle is captured when `fetch_valid` and `fetch_ready` are both high.
`fetch_ready` is only high in cycles in which `decode_hold` is low, so an
accepted bundle is never dropped. In a cycle without an accepted bundle the
register holds a bubble (every slot valid bit low). A bundle whose slot
valid bits are all low is accepted and treated as a bubble. The valid bits
may have any pattern, and program order is slot order among the valid
slots.

Tile n (instance `u_tile<n>`) receives the signals listed below from the
bundle input register.

================ ============================================================
Tile input       Value
================ ============================================================
`slot_index`     n, tied
`row_valid`      any slot valid bit of the row is set
`instr`          instruction of slot n
`instr_valid`    slot valid bit n
`next_instr`     instruction of slot n + 1, zero for tile 7
`next_valid`     slot valid bit n + 1, low for tile 7
`bundle_pc`      `fetch_pc` of the bundle
`fuse_en`        FUSE_EN of the row
`crack_mode`     CRACK_MODE of the row
================ ============================================================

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
a second slot, otherwise `uop_count`), the slots that crack, and the row's
charge after fusion (section 3.3). The row tag of the row in D3 is the tag
register of section 2.5. The R register and the D1 to D2 pipeline stop
together under `decode_hold`.

2.4 Micro-op queues
-------------------

Each tile holds a queue of `QUEUE_DEPTH` entries (8). An entry holds the
112-bit micro-op, the 4-bit row tag and a last flag, which marks the last
micro-op of its slot in its row. The queue's write ports are listed below.

=========== ============================================ ============================
Port        Contents                                     Order
=========== ============================================ ============================
write2      third micro-op of the previous row's crack,  oldest, written first
            always last
write0      first micro-op of the row in D3              after write2
write1      second micro-op of the row in D3             after write0
=========== ============================================ ============================

The queue shows its two oldest entries as `cand0` and `cand1`, each with a
valid bit, tag, last flag and micro-op. When `take_load` is high the head
advances by `take_count` (0, 1 or 2). A queue never holds more than
`QUEUE_DEPTH` entries, because a row enters D3 only when every slot has
room for all its micro-ops of that row (section 3.2).

The one-hot head pointer is held in five equal registers. One selects the
tag and last fields and computes the next head, and each of the other four
selects one 28-bit group of the micro-op, so no head flop drives more than
about 60 read gates. The occupancy is held twice, once as it will be if
`take_load` is high and once as it will be if it is low, and a flop
registers `take_load` itself. The occupancy of the cycle is chosen from the
two by that flop.

The depth is 8. Trial synthesis of the tile gave 5,142, 5,807 and 6,509
cells at depths 4, 6 and 8, far below the planned 24,000, so the depth is
the largest allowed. Depths 6 and more sustain the peak workload (section
3.5). The tile's planned size is corrected to about 6,500 cells, so the
eight tiles hold about 52,000.

2.5 Row tags
------------

A row that writes at least one micro-op takes the value of the tag register
when it enters D3, and the register then counts up by one modulo 16. The
oldest-row register holds the tag of the oldest row that still has
micro-ops in the queues. Rows O to W - 1 are present in the queues, where O
is the oldest-row register and W the tag register. Section 3.6 shows that
at most eight tagged rows exist at once, so a tag is never reused while its
row is present.

2.6 Compaction
--------------

Program order is row, then slot, then micro-op index. Each cycle the top
takes the longest prefix in this order, of at most eight micro-ops, from
the candidates of the two oldest present rows, O and O + 1. Rename slot j
receives the micro-op of rank j, so the taken micro-ops fill rename slots 0
upwards without gaps.

For row O, a slot's visible micro-ops are its candidates tagged O, which are
always the oldest entries of that slot. For row O + 1 they are its
candidates tagged O + 1, which follow the entries of row O. The prefix
passes a slot of a row only when the slot is done for that row, as listed
below.

=========================================== =====================================================
Slot state for the row                      Done
=========================================== =====================================================
no visible micro-op of the row, and a       yes; the row has nothing in this slot
visible place holds another row or is empty
last visible micro-op of the row has its    yes
last flag set
last visible micro-op of the row has its    no; the prefix takes the visible micro-ops and ends
last flag clear                             here
both candidates belong to row O (only for   yes when row O + 1 has no micro-op in this slot,
row O + 1)                                  otherwise no
=========================================== =====================================================

For the last row of the table the top keeps, for every row in the queues,
the slots in which the row has micro-ops (a count after fusion above zero).
They are held in a 16-entry table indexed by the row tag and written with
the row's charge (section 3.1). The slots of row O + 1 are looked up one
cycle ahead, once for each number of rows that can complete, so the
compaction reads them from flops. Row O + 1 is reached only when every slot
is done for row O. The prefix is then cut at eight micro-ops. Row O
completes in a cycle when every slot is done for it and all its visible
micro-ops are taken, and row O + 1 completes when row O does and the same
holds for it. The oldest-row register advances by the number of rows that
complete.

Only a prefix is taken, so program order holds, the micro-ops of a cracked
instruction stay consecutive (possibly over two rename cycles), and a fused
pair is one micro-op because its second slot writes nothing.

The counts of the sixteen groups (row O slots 0 to 7, then row O + 1 slots
0 to 7) are summed as thermometer codes by a four-level prefix tree. The
offset of a group is the sum of the visible micro-ops of the groups before
it, and a candidate's rank is its group offset, plus one for `cand1` when
`cand0` belongs to the same row. Each candidate has one select for each
rename slot, formed from two bits of its offset.

Rename slot j is formed by an AND-OR network. Each candidate taken with
rank j contributes its micro-op, the contributions of one tile row (slots
2k and 2k + 1) are ORed together, and the four tile-row sums are ORed down
the spine to the rename output register in the south band.

2.7 Single-cycle loop
---------------------

The rename output register loads when `take_load = ~rename_valid |
rename_ready`. In that cycle every tile advances its queue head by its
`take_count`, and the top updates its occupancy mirror, pending third
writes, oldest-row register, charged backlog, `decode_hold` and
`fetch_ready` with the same take. `take_count` and the completion flags are
formed from the candidates early in the cycle. Every endpoint has its next
state prepared for both values of `take_load`, which is the last gate in
front of the queue head flops and the rename register's valid bits and
clock gate enables. The queue occupancy, and in the top the occupancy
mirror, the oldest-row register, the slots of row O + 1, the count of
micro-ops taken from the oldest row, the charged backlog, `decode_hold` and
`fetch_ready`, store both next states, and a flop of `take_load` chooses
between them after the flops.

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
