run,level,commit,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC,cells,area um2,record
synth-1,tile,94bc2f0,synthesis (QUEUE_DEPTH 4/6/8),--,--,--,--,--,5142/5807/6509,738/878/1021,synth-1.rst
tile-1,tile,b11a2e6,GDS and sign-off,-0.0073 (flow) / met (sign-off),-0.031 (flow),+0.0018,0,0 (10501 stock markers),6720,--,tile-1.rst
top-groute-1,top,e63f9b7,global route (spine 50 to 70 um),-0.541 (placement),-373,--,27 at 50 um / 0 at 60 um,--,13375,--,top-groute-1.rst
top-1,top,bf14d46,GDS (scratch fixes),-0.128,--,-0.0053,0,0,13375 + 8 tiles,--,top-1.rst
bench-1,top,8090dad,sign-off bench,--,--,--,--,--,--,--,bench-1.rst
logic-1,top,bf14d46,sign-off structure and crossings,--,--,--,--,--,--,--,logic-1.rst
bench-2,top,62b87d6,sign-off bench and goals,--,--,--,--,--,--,--,bench-2.rst
ci-1,both,f209df2,CI entry point in a fresh clone,--,--,--,--,--,--,--,ci-1.rst
tile-2,tile,58b56e6,sign-off PASS,+0.0173,0,+0.0087,0,0 (stock markers only),6443,1278,tile-2.rst
power-1,tile,58b56e6,power per instance,--,--,--,--,--,--,--,power-1.rst
top-2,top,58b56e6,sign-off OPEN (latency goal),+0.0104,0,+0.0123,0,0 (stock markers only),14436,3657,top-2.rst
check-1,both,7bc3ab1,own checks,+0.0060 (flat),--,+0.0087 (flat),--,--,--,--,check-1.rst
ci-2,both,7bc3ab1,CI entry point in a fresh clone,--,--,--,--,--,--,--,ci-1.rst
timing-1,both,58b56e6,flat timing and clock tree,+0.0060 (flat),0,+0.0087 (flat),--,--,--,--,timing-1.rst
ir-1,both,58b56e6,per-instance drop map (worst 1.153% at 1.25 x peak),--,--,--,--,--,--,--,ir-1.rst
drain-2,top,a91a0e2,drain model and RTL replay,--,--,--,--,--,--,--,drain-2.rst
synth-2,both,4531cba,synthesis (tile depths 5/6/8; top with tile view),--,--,--,--,--,7470 (tile) / 30940 (top),1325 / 4476,synth-2.rst
top-groute-2,top,4531cba,global route (three micro-ops; 60 um spine),-0.3246,-23.7,--,342950,--,30940,--,top-groute-2.rst
top-groute-3,top,0af2f28,global route (base and increment; 72 um spine),-0.0870,-0.480,--,51669,--,27316,--,top-groute-2.rst
top-groute-4,top,300a28e,global route (90.018 um spine; density 0.40),+0.0003,0,--,337,--,27316,--,top-groute-2.rst
tile-3,tile,30d033a,sign-off PASS,+0.0084,0,+0.0080,0,0 (stock markers only),7380,1701,tile-3.rst
top-3,top,ce07d2c,sign-off FAIL (levels/goals/record),+0.0181,0,+0.0129,423 (global route),0 (stock markers only),26961,6737,top-3.rst
timing-2,both,24210d3,flat timing and clock tree,+0.0214 (flat),0,+0.0079 (flat),--,--,--,--,timing-2.rst
ci-3,both,8124dae,CI entry point in a fresh clone (13 min 31 s),--,--,--,--,--,--,--,ci-1.rst
release-1,both,8124dae,make signoff and --release: tile PASS; top PASS,+0.0084 / +0.0181,0,+0.0080 / +0.0129,0,0,7375 / 26961,--,release-1.rst
release-2,both,435539e,make signoff from a clean clone: tile PASS; top PASS; own scripts PASS,+0.0084 / +0.0181,0,+0.0080 / +0.0129,0,0,7375 / 26961,--,release-1.rst
drain-3,top,61cd30e,drain model of revision 3 (depth 8 PASS; depth 7 full-queue writes as required) and replay of 2747315,--,--,--,--,--,--,--,drain-3.rst
top-4,top,fb8ccd1,global route of the release netlist (rename register free / 896 flops held / 913 cells held); ECO with the changed flow,-0.0935 / -0.1410 / -0.1826,-1.409 / -7.058 / -41.202,+0.0121 (ECO before repair),448 / 7300 / 662,0,59448 (ECO),--,top-4.rst
tile-4,tile,391b151,GDS and sign-off (SIGNOFF PASS),+0.0146,0,+0.0065,0,0,7102,2840.3,tile-4.rst
top-5,top,9653418,GDS and sign-off (SIGNOFF PASS; first layout of 391b151 at +0.0482 / +0.0133 failed the scan balance),+0.0300,0,+0.0140,431 (global route),0,25849 + 8 tiles,54992,top-5.rst
drc-1,top,9914af2,DRC of the released top: default draw and --seed 1 (163 of 558 windows; pass),--,--,--,--,0,--,--,drc-1.rst
release-3,both,9914af2,make signoff from a clean clone and --release: tile PASS; top PASS; own scripts PASS,+0.0146 / +0.0300,0,+0.0065 / +0.0140,0,0,7102 / 25849,2840.3 / 54992,release-3.rst
measure-1,top,9914af2,breakdown of the released top's repair buffers and power (22215 repair buffers; 13.275 mW own),--,--,--,--,--,51892,6250.6,measure-1.rst
unloaded-1,both,9914af2,unloaded drivers of the released flat design by cause (25 full adders with one output of two read),--,--,--,--,--,--,--,unloaded-1.rst
top-groute-3,top,a42a095,repair trials to the clock tree stage (revision 3) and global route at five spine widths (revision 4),-0.0499 to -0.0916 (placement),-0.072 to -1.289,--,5 to 174,--,31871 (synthesis),--,top-groute-3.rst
tile-5,tile,1cb2ff4,GDS and sign-off in the release 1.2 outline (SIGNOFF PASS),+0.0157,0,+0.0086,0,0,7102,2682.8,tile-5.rst
top-6,top,1cb2ff4,GDS and sign-off of revision 4 (SIGNOFF PASS; figures recorded at 0fbb85b),+0.0467,0,+0.0157,24 (global route trial),0,31980 + 8 tiles,47597,top-6.rst
drc-2,top,0fbb85b,DRC of the release 1.2 top: default draw and --seed 1 to 8 (253 of 496 windows; spine 197 of 216; pass),--,--,--,--,0,--,--,drc-2.rst
release-4,both,0fbb85b,make signoff from a clean clone and --release: tile PASS; top PASS; own scripts PASS; make handoff PASS,+0.0157 / +0.0467,0,+0.0086 / +0.0157,0,0,7102 / 31980,2682.8 / 47597,release-4.rst
ci-2,both,7b7c892,continuous integration entry point in a fresh clone (10 of 10 steps in 14 min 53 s),--,--,--,--,--,--,--,release-4.rst
eco-1,tile,07daf28,release 1.3 ECO of the tile on release 1.2's routed tile: 35 cells added; 73 nets rerouted; layout and logic checks PASS,+0.0174,0,+0.0086,0,0,7102 + 35 ECO cells,2682.8,eco-1.rst
eco-1,top,07daf28,release 1.3 ECO of the top on release 1.2's routed top: 102 cells added; 249 nets rerouted; layout and logic checks PASS; full proof of the routed netlist,+0.0466,0,+0.0157,0,0,31980 + 102 ECO cells,47597,eco-1.rst
drc-3,top,07daf28,DRC of the release 1.3 top: release draw and --seed 1 to 5 with release 1.2's draws for unchanged windows (252 of 496 windows; 10 of the 20 changed windows; pass),--,--,--,--,0,--,--,drc-3.rst
release-5,both,07daf28,make signoff --release from a clean clone: tile PASS; top PASS; tile ECO PASS; top ECO PASS; own scripts PASS but the drop map (script fault; all own checks PASS at 9c9d8c9 with the fix; 1.025%); make handoff and handoff-1.2 PASS,+0.0174 / +0.0466,0,+0.0086 / +0.0157,0,0,7102 + 35 / 31980 + 102,2682.8 / 47597,release-5.rst
ci-3,both,c084d42,continuous integration entry point in a fresh clone (12 of 12 steps in 1581 s beside the release run),--,--,--,--,--,--,--,release-5.rst
spares-1,tile,881e524,release 1.4 tile with 6 spare groups: first build +0.0098 at sign-off (under the +10 ps margin); route-stage repair to +12 ps then SIGNOFF PASS,+0.0133,0,+0.0090,0,0,7125 + 126 spares,2682.8,spares-1.rst
spares-1,top,2ffb5bf,release 1.4 top with 18 spare groups: global skew 36.7/27.6 ps (tile clock leaves then one size down) and moved pins (then frozen at release 1.2's); rebuilt top 27.4/22.5 ps on the flow's parasitics,+0.0187 (flow),0,+0.0132 (flow),0,--,31790 + 792 spares,47597,spares-1.rst
trial-1,tile,881e524,metal-only trial of E1's size on the routed release 1.4 tile: 37 spare gates; frozen base_layers PASS; slack PASS; routing DRC LVS equiv PASS; electrical FAIL (408 ps on the detector net),+0.0133,0,+0.0089,0,0,0 added,2682.8,trial-1.rst
drc-4,top,2ffb5bf,DRC of the release 1.4 top: release draw and --seed 1 (155 of 496 windows; pass),--,--,--,--,0,--,--,drc-4.rst
ci-4,both,f9ec517,continuous integration entry point in a fresh clone (11 of 11 steps in 1122 s beside the sign-off runs),--,--,--,--,--,--,--,release-6.rst
release-6,both,2ffb5bf,make signoff --release from a clean clone: tile PASS; top PASS; own scripts PASS (drop map 0.998%); make signoff-1.3 in the same clone: release 1.2 byte-identical; idu_tile_r12 idu_top_r12 idu_tile_eco idu_top_eco PASS (one OOM kill; remaining steps by hand); own scripts of 1.3 PASS; make handoff and handoff-1.3 PASS,+0.0133 / +0.0257,0,+0.0090 / +0.0129,0,0,7125 + 126 spares / 31790 + 792 spares,2682.8 / 47597,release-6.rst
metal-1,both,df5ef9e,release 1.5 metal-only stages on the release 1.4 layouts: tile 16 spare gates and top 1; 0 cells added removed moved or resized; every other net and 86 + 169 clock nets byte for byte; d1_rm[5] +205.6 ps and apb_prdata[0] +880.8 ps on the stage extraction; equiv against the release 1.4 netlists fails as it must,+0.0113 / +0.0185 (flow),0,+0.0094 / +0.0132 (flow),0,0 (router),0 added,2682.8 / 47597,metal-1.rst
gds-1,both,9665005,"GDS of release 1.5 against release 1.4 by layer: tile M2-M6 V1-V5; top M2-M7 V1-V6; M1 merged shape M8 V8 M9 and base layers unchanged; 61 top windows touched, 5 by top shapes",--,--,--,--,--,--,--,gds-1.rst
drc-5,top,9665005,DRC of the release 1.5 top: release draw and --seed 1 to 17 (4 of the 5 changed windows outside the tiles; 292 of 496 windows with release 1.4 draws of unchanged windows; all pass),--,--,--,--,0,--,--,drc-5.rst
ci-5,both,8b44797 / 9665005,continuous integration entry point in fresh clones on the release 1.5 function (11 of 11 steps in 870 s; on the release commit 11 of 11 in 891 s),--,--,--,--,--,--,--,release-7.rst
release-7,both,9665005,make signoff --release from a clean clone: release 1.4 held to its checksums; tile and top metal-only stages; idu_tile_metal PASS; idu_top_metal PASS; own scripts of 1.5 PASS (drop map 1.004%); exit 0 in 111 min; then make handoff PASS and make signoff-1.4 --release in the same clone: release 1.4 tile and top PASS; own scripts PASS; exit 0 in 85 min,+0.0135 / +0.0291,0,+0.0090 / +0.0129,0,0,7125 + 126 spares / 31790 + 792 spares (0 added),2682.8 / 47597,release-7.rst
top-7,top,4a4d167,release 1.6 top synthesized again and laid out by the release 1.4 flow with the release 1.5 tile; physical and timing sign-off checks PASS (power and drop waiting for the tile's report),+0.0447 (flow +0.0333),0,+0.0133 (flow +0.0137),0,0,32097 + 8 tiles,47597,top-7.rst
drain-4,top,4a4d167,drain model of release 1.6: sure pairs in slots n and n + 1 (depth 8 PASS; depth 7 full-queue writes as required; planted rule even-pairs fails at 7.50 micro-ops per cycle),--,--,--,--,--,--,--,drain-4.rst
r16-bench-1,top,fe5187f,release 1.6 tests on the release 1.5 and release 1.6 RTL (each fails on release 1.5 and passes on release 1.6; 12 of 12 runs pass on release 1.6),--,--,--,--,--,--,--,r16-bench-1.rst
power-2,both,e9d605f / 32173fe,power and drop over the workload run's sustained window (tile 2.901 to 3.007 mW; release 1.5 top's own 13.31 to 14.54 mW; release 1.6 top 38.43 mW in all),--,--,--,--,--,--,--,power-2.rst
release-8,both,16b0e49,make signoff --release from a clean clone: release 1.4 tile and release 1.5 tile held to their checksums; release 1.6 top laid out; idu_tile_r16 PASS; idu_top_r16 PASS; own scripts of 1.6 PASS (drop map 1.021%); exit 0 in 95 min; then make handoff PASS (902 spares left),+0.0135 / +0.0447,0,+0.0090 / +0.0133,0,0,7118 + 126 spares / 32061 + 792 spares,2682.8 / 47597,release-8.rst
drc-6,top,16b0e49,DRC of the release 1.6 top: release draw and --seed 1 to 43 (358 of 496 windows; all pass),--,--,--,--,0,--,--,drc-6.rst
ci-6,both,16b0e49,continuous integration entry point in a fresh clone of the release commit on the release 1.6 function (10 of 10 steps in 803 s),--,--,--,--,--,--,--,release-8.rst
