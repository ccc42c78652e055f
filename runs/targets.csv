Target,Requirement,Measured,Run,Commit
Core clock,850 MHz (1.176 ns) at SS 0.63 V 100 C,tile: setup and hold met at both corners; top: not routed,tile-1,1c62346
Throughput out,8 micro-ops per cycle (8000 per kilocycle),not measured yet,--,--
Throughput in,8 instructions per cycle with no crack,not measured yet,--,--
Latency,at most 8 cycles,not measured yet,--,--
Cells,about 210000 (tile about 24000),tile 5802 at QUEUE_DEPTH 6,tile-1,1c62346
SLVT share,at most 28% of cells,tile 2.5% (synthesis),tile-1,1c62346
Tile utilization,62% at 1.5:1,61% at 35.1 by 52.65 um,tile-1,1c62346
IR drop,3% at 1.25 x peak power (tile 0.8% and top 1.6% at workload power),not measured yet,--,--
DRC and LVS,no class of error beyond a stock block's,tile: passed,tile-1,1c62346
