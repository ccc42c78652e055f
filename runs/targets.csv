Target,Requirement,Measured,Run,Commit
Core clock at SS 0.63 V 100 C,1.176 ns with 35 ps setup and 8 ps hold uncertainty and 5% OCV,release 1.3: tile setup +17.4 ps hold +8.6 ps; top setup +46.6 ps hold +15.7 ps; both modes at SS and FF; flat +31.4 / +8.7 ps,release-5,07daf28
Throughput out,8 micro-ops per cycle in the peak workload,8000 per kilocycle (copy loop of writeback pairs 8000),release-5,07daf28
Throughput in,8 instructions per cycle with no crack,8000 per kilocycle,release-5,07daf28
Latency,at most 8 cycles while rename is ready,8 over every micro-op of every run (4 from empty queues); a stall at the capture edge included; drain search 8 over 11.9 million rows,release-5 / drain-3,07daf28 / 61cd30e
Cells,about 210000 (tile about 24000 and top about 18000),88960 in all (release 1.3 resynthesized); tile 7125; top 31960; not met (no padding),release-5,07daf28
SLVT share,at most 28% of cells,tile 5.4%; top 11.6%; design 8.0%,release-5,07daf28
Tile outline,1.5:1 at 62% utilization,42.282 x 63.450 um (1.501:1) at 61.9% placed (release 1.2) and 64.05% in the ECO database (63.92% routed plus 0.13 points of ECO cells),release-5,07daf28
Channels,at most 10 um,5.094 um between tile rows,top-6,0fbb85b
Clock transition,80 ps at every tree pin (Specification 6.1),worst 72.5 ps (clk at SS),release-5,07daf28
Global clock skew,30 ps at SS and 25 ps at FF over every register (Specification 8.6),22.7 ps at SS; 17.5 ps at FF,release-5,07daf28
Static IR drop,3% per rail at 1.25 x peak (tile 0.8% and top 1.6% at workload power),tile 0.26%; top 0.56%; worst instance 1.025% (u_tile3 VDD) at 1.25 x peak (own checks after a script fix; 9c9d8c9),release-5,07daf28
DRC and LVS,no class of error beyond a stock block's,both levels pass; release 1.3 top DRC windows 252 of 496 checked (others pending),release-5 / drc-3,07daf28
ECO targets (Specification 11.3),tile at most 50 cells added and 200 nets rerouted; top at most 130 and 400; none removed,tile 35 and 73; top 102 and 249; none removed,release-5,07daf28
Sign-off,SIGNOFF PASS at every level,release 1.3: tile ECO PASS; top ECO PASS; release 1.2 tile and top PASS; all with the release bars from a clean clone,release-5,07daf28
