Target,Requirement,Measured,Run,Commit
Core clock at SS 0.63 V 100 C,1.176 ns with 35 ps setup and 8 ps hold uncertainty and 5% OCV,tile setup +14.6 ps hold +6.5 ps; top setup +30.0 ps hold +14.0 ps; both modes at SS and FF; flat +51.2 / +6.5 ps,release-3,9914af2
Throughput out,8 micro-ops per cycle in the peak workload,8000 per kilocycle (copy loop of writeback pairs 8000),release-3,9914af2
Throughput in,8 instructions per cycle with no crack,8000 per kilocycle,release-3,9914af2
Latency,at most 8 cycles while rename is ready,8 over every micro-op of every run (4 from empty queues); a stall at the capture edge included; drain search 8 over 11.9 million rows,release-3 / drain-3,9914af2 / 61cd30e
Cells,about 210000 (tile about 24000 and top about 18000),82665 in all; tile 7102; top 25849; not met (no padding),release-3,9914af2
SLVT share,at most 28% of cells,tile 8.9%; top 11.7%; design 10.1%,release-3,9914af2
Tile outline,1.5:1 at 62% utilization,43.470 x 65.340 um (1.503:1) at 60.3% routed and 58.5% placed (placed figure pending),release-3 / tile-4,9914af2
Channels,at most 10 um,4.932 um between tile rows,release-3,9914af2
Clock transition,80 ps at every tree pin (Specification 6.1),worst 70.7 ps (clk at SS),release-3,9914af2
Static IR drop,3% per rail at 1.25 x peak (tile 0.8% and top 1.6% at workload power),tile 0.23%; top 0.51%; worst instance 0.928% (u_tile4 VSS) at 1.25 x peak,release-3,9914af2
DRC and LVS,no class of error beyond a stock block's,both levels pass; top DRC windows checked 163 of 558 (pending),release-3 / drc-1,9914af2
Sign-off,SIGNOFF PASS at every level,tile PASS; top PASS; release runs PASS at both levels,release-3,9914af2
