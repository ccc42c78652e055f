Target,Requirement,Measured,Run,Commit
Core clock at SS 0.63 V 100 C,1.176 ns with 35 ps setup and 8 ps hold uncertainty and 5% OCV,release 1.6: tile setup +13.5 ps hold +9.0 ps; top setup +44.7 ps hold +13.3 ps; both modes at SS and FF; flat +29.3 / +9.0 ps,release-8,16b0e49
Throughput out,8 micro-ops per cycle in the peak workload,"8000 per kilocycle (copy loop of writeback pairs 8000; rows of ten micro-ops with their pairs one slot later, with TST immediate and with ADRP pairs in slots 3 to 6: 8000 each)",release-8,16b0e49
Throughput in,8 instructions per cycle with no crack,8000 per kilocycle,release-8,16b0e49
Latency,at most 8 cycles while rename is ready,8 over every micro-op of every run (4 from empty queues); a stall at the capture edge included; drain search 8 over 11.9 million rows,release-8 / drain-4,16b0e49 / 4a4d167
Cells,about 210000 (tile about 24000 and top about 18000),"89005 in all (release 1.6; 1800 spare cells not counted, 16 of them used by the tile); tile 7118; top 32061; not met (no padding)",release-8,16b0e49
SLVT share,at most 28% of cells,tile 3.4%; top 7.5%; design 5.2% (spare cells not counted),release-8,16b0e49
Tile outline,1.5:1 at 62% utilization,42.282 x 63.450 um (1.501:1) at 62.2% placed with the spare cells (64.0% routed),release-6,2ffb5bf
Channels,at most 10 um,5.094 um between tile rows,top-6,0fbb85b
Clock transition,80 ps at every tree pin (Specification 6.1),worst 75.4 ps (clk at SS),release-8,16b0e49
Global clock skew,30 ps at SS and 25 ps at FF over every register (Specification 8.6),25.1 ps at SS; 18.5 ps at FF,release-8,16b0e49
Static IR drop,3% per rail at 1.25 x peak (tile 0.8% and top 1.6% at workload power),"tile 0.25%; top 0.58%; worst instance 1.021% (u_tile3 VDD) at 1.25 x peak; power over the workload run's sustained window: 38.43 mW in all, 3.007 mW a tile",release-8,16b0e49
DRC and LVS,no class of error beyond a stock block's,both levels pass; release 1.6 top DRC windows 358 of 496 checked by the release draw and --seed 1 to 43, all clean,release-8 / drc-6,16b0e49
Sign-off,SIGNOFF PASS at every level,release 1.6: tile PASS; top PASS; with the release bars from a clean clone (release 1.5: PASS in run release-7),release-8,16b0e49
Spare cells (Specification 12.2),6 groups of 21 in each tile and 18 of 44 at the top; every input tied; no output loaded; all fixed; flops in reserved sites,"tile 126 and top 792 cells as planned; the tile keeps release 1.5's allocation of 16; the release 1.6 top uses none; spare-cell check PASS on both release 1.6 layouts (every spare left tied, unloaded and in place)",release-8,16b0e49
Metal-only trial (Specification 12.8),a change of E1's size in metal alone: frozen base_layers; setup and hold against +10 / +5 ps; routing; DRC; LVS,"37 spare gates; frozen, slack, routing, DRC, LVS and equiv PASS; electrical FAIL (detector net 408 ps against 320 ps)",trial-1,881e524
Metal-only release 1.5 (Specification 13),"E4 and E5 in metal alone: no cell added, removed, resized or moved; base layers and clock wiring kept",tile 0 / 0 / 0 / 0 and 36 nets rerouted or new; top 0 / 0 / 0 / 0 and 6; frozen base_layers PASS; clock nets byte for byte as release 1.4,release-7 / metal-1,9665005
Masks changed (Specification 13.6),metal and via masks only; M8 V8 M9 unchanged at the top,tile M2-M6 and V1-V5 (M1 merged shape unchanged); top M2-M7 and V1-V6; no base layer,gds-1,9665005
Release 1.6 (Specification 14),STATUS 0x1 while CORE_RESET reads 1; no rename transfer at the first edge of a core reset; rows of eight or more micro-ops at eight per cycle wherever their pairs lie,each test fails on release 1.5 and passes on release 1.6; 6 planted faults caught (16 of 16 at the top),r16-bench-1 / release-8,16b0e49
