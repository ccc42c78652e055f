Target,Requirement,Measured,Run,Commit
Core clock at SS 0.63 V 100 C,1.176 ns with 35 ps setup and 8 ps hold uncertainty and 5% OCV,tile setup +17.3 ps hold +8.7 ps; top setup +10.4 ps hold +12.3 ps; both modes at SS and FF; flat +6.0 / +8.7 ps,tile-2 / top-2,58b56e6
Throughput out,8 micro-ops per cycle in the peak workload,8000 per kilocycle,top-2,58b56e6
Throughput in,8 instructions per cycle with no crack,8000 per kilocycle,top-2,58b56e6
Latency,at most 8 cycles while rename is ready,13 (copy loops); 11 (alternating LDP rows); 8 within Specification section 3.7's scope; not met,bench-2,62b87d6
Writeback pair rows,(part of the throughput target),3180 micro-ops per kilocycle in the copy loop; architecture limit,bench-2,62b87d6
Cells,about 210000 (tile about 24000 and top about 18000),65888 in all; tile 6443; top 14436; not met (no padding),top-2,58b56e6
SLVT share,at most 28% of cells,tile 5.8%; top 14.6%; design 8.6%,check-1,7bc3ab1
Tile outline,1.5:1 at 62% utilization,38.070 x 57.240 um (1.504:1) at 62.3%,tile-2,58b56e6
Channels,at most 10 um,4.968 um between tile rows,top-2,58b56e6
Static IR drop,3% per rail at 1.25 x peak (tile 0.8% and top 1.6% at workload power),tile 0.36%; top 0.57%; worst instance 1.15% at 1.25 x peak,tile-2 / top-2 / ir-1,58b56e6
DRC and LVS,no class of error beyond a stock block's,both levels pass,tile-2 / top-2,58b56e6
Sign-off,SIGNOFF PASS at every level,tile PASS; top OPEN (latency goal only),tile-2 / top-2,08dd205
