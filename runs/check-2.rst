.. ============================================================================
.. check-2.rst
.. Spare-cell check on bad inputs
.. ============================================================================

check-2: the spare-cell check on bad inputs
===========================================

``scripts/check_spares`` was run on copies of the placed release 1.4 tile
(``build/tile/2_place.def`` of commit 297d646, which the release commit
builds unchanged), each with one fault planted by a text edit, through
``make tile-check-spares-placed TILE_SPARES_PLACED=COPY``. Each copy failed
on its item alone. The copies were kept outside the checkout.

A group moved by 15 um (every ``spare_region0_*`` placement moved east)::

    FAIL positions: 1 fault
      region0 centre (25.68, 11.07) um is outside its region (0.54, 0.54) to (21.14, 21.33)

A spare output loaded by a real net (``spare_region3_ao22_2`` Y added to
net ``_06645_``, which runs from ``_11165_`` to ``d1_pc[47]``)::

    FAIL outputs: 1 of 108 spare outputs loaded
      spare_region3_ao22_2/Y drives net _06645_ with 2 other pins, first _11165_/Y

A spare input left floating (``spare_region1_nand2_0`` B taken off its tie
net)::

    FAIL ties: 1 fault over 264 spare inputs
      spare_region1_nand2_0/B is unconnected, planned on spare_region1_high

A logic cell moved into a reserved flop site failed both the spare-cell
check (``site at (9.07, 11.34) holds _11165_``) and the floorplan check
(``FAIL reserved sites: 1 cell in reserved sites``). On a copy of the routed
tile with one site left hard, one flop moved and one gate set PLACED, the
fixed and reserved-site items failed. Named as a class that must take a
metal-only change, the whole D1 class failed the distance bound
(``worst distance 19.79 um over the bound 2.98 um`` on the flow's
parasitics), and the timing session failed without its parasitics file
(``timing table not read``) and on another build's file (``578 loaded
drivers without full parasitics``).

At the top, copies of a routed DEF with the groups moved failed on
``north3 is 61.40 um from the nearest counter register``, ``spine3 is on
the west side of the spine`` and ``south1 reaches 2.04 um above the south
band``. That DEF was release 1.3's routed top with 18 groups written into
it, because the release 1.4 top was not routed yet; the check passed on
the release 1.4 top in run release-6.

The floorplan and target checks were also run on release 1.2's tile and top
DEFs, which hold no spare cell, with the same arguments as their make
targets. The target check's output was byte-identical to its output before
the spare-cell changes, and the floorplan check gave the same results with
one added line, ``PASS reserved sites: no hard placement blockage``.
