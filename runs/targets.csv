Target,Requirement,Measured,Run,Commit
Core clock at SS 0.63 V 100 C,1.176 ns with 35 ps setup and 8 ps hold uncertainty and 5% OCV,tile setup +8.4 ps hold +8.0 ps; top setup +18.1 ps hold +12.9 ps; both modes at SS and FF; flat +21.4 / +7.9 ps,release-1 / timing-2,8124dae
Throughput out,8 micro-ops per cycle in the peak workload,8000 per kilocycle (copy loop of writeback pairs 8000),release-1 / release-2,8124dae / 435539e
Throughput in,8 instructions per cycle with no crack,8000 per kilocycle,release-1 / release-2,8124dae / 435539e
Latency,at most 8 cycles while rename is ready,8 over every micro-op of every run with the rename output register loading from the capture edge on; a stall at the capture edge itself can give 9 (pending),release-1 / release-2,8124dae / 435539e
Cells,about 210000 (tile about 24000 and top about 18000),85927 in all; tile 7375; top 26961; not met (no padding),release-1 / release-2,8124dae / 435539e
SLVT share,at most 28% of cells,tile 12.4%; top 5.5%; design 9.5%,release-1 / release-2,8124dae / 435539e
Tile outline,1.5:1 at 62% utilization,43.470 x 65.340 um (1.503:1) at 63.1%,release-1 / release-2,8124dae / 435539e
Channels,at most 10 um,4.932 um between tile rows,release-1 / release-2,8124dae / 435539e
Static IR drop,3% per rail at 1.25 x peak (tile 0.8% and top 1.6% at workload power),tile 0.26%; top 0.52%; worst instance 0.979% (u_tile4 VSS) at 1.25 x peak,release-1 / release-2,8124dae / 435539e
DRC and LVS,no class of error beyond a stock block's,both levels pass,release-1 / release-2,8124dae / 435539e
Sign-off,SIGNOFF PASS at every level,tile PASS; top PASS; release runs PASS at both levels,release-1 / release-2,8124dae / 435539e
