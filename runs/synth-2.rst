.. ============================================================================
.. synth-2.rst
.. Trial synthesis of the instruction-entry design
.. ============================================================================

synth-2: trial synthesis of the instruction-entry queues
=========================================================

The queues now hold whole instructions, each entry 241 bits (two formed
micro-ops, a 5-bit base and a 12-bit increment), and the top takes from a
two-row window through 384 registered one-hot selects. Both levels were
synthesized at the slow corner with the flops kept by name, the tile at
three queue depths and the top with the tiles as boxes, first with guessed
timing and then with the tile's slow view from its first layout.

=================== ======= ====== ========
Tile depth          Cells   Flops  Area um2
=================== ======= ====== ========
5                   6,140   1,846  990
6                   6,367   2,097  1,093
8                   7,470   2,599  1,325
=================== ======= ====== ========

The tile stays far below the estimate of 24,000 cells at every depth, so
the depth is 8, the largest allowed and above the least depth of 5 that
Specification, section 3.6 derives. Depth 4 was not synthesized, because
it is ruled out by that derivation.

=========================== ======= ====== ========= ================================
Top, own logic              Cells   Flops  Area um2  Estimate of the layout
=========================== ======= ====== ========= ================================
tiles as boxes              31,007  2,587  4,496     missed by 62 ps
with the tile's slow view   30,940  2,577  4,476     missed by 57 ps
=========================== ======= ====== ========= ================================

The top's own logic is 30,940 cells, against the plan's 25,000 for this
revision. The select network accounts for the growth: 896 rename bits each
OR 48 sources, and the 384 select flops with their take_load multiplexers
and the nine-row list add about 1,000 flops. The whole design comes to
about 90,700 cells (8 x 7,470 + 30,940). The planned sizes of Specification,
section 1 are corrected to these counts, and the gap to the requirements'
210,000 stays listed in signoff/pending.

The estimate's worst paths were the APB reset to `apb_pready` (the pclk
domain's output budget, also present in the earlier design and met at
sign-off), `rename_ready` into `fetch_ready` (-36 ps), the row list's
completion count into the next cycle's selects (-21 ps with the tiles as
boxes), and the captured bundle's charge into `fetch_ready` (-5 ps). The
first was left to layout. The other three were changed in the RTL:
`fetch_ready` is stored for both take outcomes and chosen after its flops,
the row list shifts by a one-hot count held in flops, and the F0 charge is
registered from the pins' row sums.
