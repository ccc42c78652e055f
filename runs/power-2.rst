.. ============================================================================
.. power-2.rst
.. Power and drop over the workload run's sustained window
.. ============================================================================

power-2: power over the sustained window
========================================

The requirements set the drop limit at 1.25 times the power of the peak
workload, the testbench's sustained run with every slot full of fusible
compare and branch pairs and load-pair cracks. Until release 1.5 no
sign-off configuration set the power window, so the power check, and the
drop and the per-instance drop map built on it, counted the activity of
the whole workload run: 1,856 `clk` cycles (2,182.66 ns) with the
power-on reset, the configuration reload, the ramp of the first rows, the
drain and the counter reads. The run prints its sustained part as
workload_start_ns and workload_end_ns, 320 to 1,496 ns. Every block
configuration of both levels now includes ``signoff/idu_power_window.toml``,
which sets ``[power] from_ns = "workload_start_ns"`` and ``to_ns =
"workload_end_ns"`` (commit e9d605f). The sign-off prints "activity is
counted from 320 to 1496 ns of the run's 2182.66".

Figures
-------

================================== =============== =============== ==================
Item                               whole run       sustained       run
================================== =============== =============== ==================
Tile of release 1.5 (the tile of   2.901 mW        3.007 mW        release-7; power
release 1.6)                                                       and ir on idu_tile
                                                                   _metal at e9d605f
Tile drop at workload power        0.25%           0.245%          the same
Top of release 1.5, own power      13.31 mW        14.54 mW        release-7; power on
                                                                   idu_top_metal at
                                                                   32173fe
Top of release 1.6, own power      \-              14.38 mW        release-8
Top of release 1.6, in all with    \-              38.43 mW        release-8
eight tiles at 3.007 mW
Top of release 1.6, drop at        \-              0.58% VDD,      release-8
workload power                                     0.50% VSS
================================== =============== =============== ==================

The sustained window draws about 4% more in the tile and 9% more in the
top's own logic than the whole run, because the reset, the reload and the
drain around it are quiet. The release 1.5 top's own power over the window
was taken with the tile's power left out (the run read the tile's power
from its Liberty view only), so only its own part is given. The release
1.6 top draws 14.38 mW of its own over the window, against the aim of
11.3 mW of Specification, section 1.5, which stays in the pending list.
Every drop limit holds at the window's power, and the per-instance drop
map at 1.25 times it is given in run release-8.

Release 1.4's configurations
----------------------------

``signoff run signoff/idu_tile.toml --only power,ir --record`` on release
1.4's tile (this machine's rebuild, which matches its checksums) gave
3.005 mW over the window (2.898 mW over the whole run in run release-6),
and renewed the tile's power in ``runs/signoff.csv``. The same run of
``signoff/idu_top.toml`` read no power for the tiles, whose configuration
names no tile report, and gave the top's own 14.54 mW, so the top's
recorded power stays release-6's 36.55 mW over the whole run until a whole
run of ``make signoff-1.4`` renews it.
