Target,Requirement,Measured,Run,Commit
Core clock at SS 0.63 V 100 C,1.176 ns with 35 ps setup and 8 ps hold uncertainty and 5% OCV,tile setup +15.7 ps hold +8.6 ps; top setup +46.7 ps hold +15.7 ps; both modes at SS and FF; flat +31.7 / +8.7 ps,tile-5 / top-6,0fbb85b
Throughput out,8 micro-ops per cycle in the peak workload,8000 per kilocycle (copy loop of writeback pairs 8000),release-4,0fbb85b
Throughput in,8 instructions per cycle with no crack,8000 per kilocycle,release-4,0fbb85b
Latency,at most 8 cycles while rename is ready,8 over every micro-op of every run (4 from empty queues); a stall at the capture edge included; drain search 8 over 11.9 million rows,top-6 / drain-3,0fbb85b / 61cd30e
Cells,about 210000 (tile about 24000 and top about 18000),88796 in all; tile 7102; top 31980; not met (no padding),top-6,0fbb85b
SLVT share,at most 28% of cells,tile 5.4%; top 11.6%; design 8.0%,release-4,0fbb85b
Tile outline,1.5:1 at 62% utilization,42.282 x 63.450 um (1.501:1) at 61.9% placed and 63.9% routed,tile-5,0fbb85b
Channels,at most 10 um,5.094 um between tile rows,top-6,0fbb85b
Clock transition,80 ps at every tree pin (Specification 6.1),worst 72.5 ps (clk at SS),top-6,0fbb85b
Global clock skew,30 ps at SS and 25 ps at FF over every register (Specification 8.6),22.9 ps at SS; 17.6 ps at FF,top-6,0fbb85b
Static IR drop,3% per rail at 1.25 x peak (tile 0.8% and top 1.6% at workload power),tile 0.26%; top 0.56%; worst instance 1.021% (u_tile3 VDD) at 1.25 x peak,release-4,0fbb85b
DRC and LVS,no class of error beyond a stock block's,both levels pass; top DRC windows 253 of 496 checked over nine draws (others pending),top-6 / drc-2,0fbb85b
Sign-off,SIGNOFF PASS at every level,tile PASS; top PASS; make signoff from a clean clone and the release runs PASS at both levels,release-4,0fbb85b
