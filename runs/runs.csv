run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,note
c262d4a3e1e6,mpr_part,placement,-166.5,-4128.7,-1.7,,,21503,no setup repair after placement
7fc53b6cb023,mpr_part,placement,0.0,0.0,-1.7,,,21563,setup repair after placement; 54.9% of 88.45 x 132.84 um
c8e837e4fcda,mpr_part,clock tree,26.5,0.0,15.0,,,,insertion 313.2 ps; spread 34.9 ps; hold 25.4 ps SS and 15.0 ps FF
fc85b982949f,mpr_top,placement,-54.3,-64.8,0.0,,,,m_axi_rready output budget; no setup repair
7cf93e2ca4aa,mpr_top,placement,0.0,0.0,0.0,,,30037,setup repair after placement
864036d67a8d,mpr_part,detailed route,22.9,0.0,12.4,0,0,25498,first routed partition; insertion 298.9 ps and spread 31.6 ps at SS
16dee20e136e,mpr_part,final,22.9,0.0,12.4,0,0,25498,GDS and views; whole sign-off PASS
fef6a9c7bd5f,mpr_top,clock tree,21.6,0.0,15.0,,,,RVT tree and trunks; partition clock pins at 301 ps at SS
7635c38f4ead,mpr_top,clock tree,18.6,0.0,15.0,,,,SLVT tree and trunks; partition clock pins at 206 ps at SS
46fe3c116fdc,mpr_top,global route,,,,12026,,,SRAM stack 12 um from the west spine edge; GRT-0232
c417a705e096,mpr_top,global route,,,,32886,,,north SRAM mirrored; larger write buffer; GRT-0232
4520b6eace68,mpr_top,global route,,,,305,,,route let finish; west column at 129% of its tracks
f0ff5dc6cecf,mpr_top,detailed route,46.6,0.0,12.0,52,0,,SRAM stack centred in the spine
34d930f82aee,mpr_top,final,46.6,0.0,12.0,52,0,,first whole top sign-off: shift hold and crossings fail
f8494bcd8a03,mpr_top,final,28.2,0.0,13.5,1139,0,46031,scan clock stems and pixel tree balanced; hold repaired at the partition scan inputs
a5d7d33bbb4f,mpr_part,final,23.2,0.0,13.2,0,0,25544,bank clock buffers spread; RTL checks after a full reset; whole sign-off PASS
c1047cba3a64,mpr_top,detailed route,,,,395,53,,multicycle through the partition scan pins in func and capture; 53 router violations at the south SRAM's pin edge; not taken further
9a409a835527,mpr_top,final,18.3,0.0,9.7,1200,0,47274,scan and synchronizer inputs padded; whole sign-off OPEN on shift hold at the partition scan inputs
5cd34781207e,mpr_top,final,-0.0,0.0,12.8,203,0,45147,lockup latches at the partition scan inputs; sign-off FAIL on shift hold at the lockups (-5.3 ps FF) and port skew
557e3f852dbf,mpr_top,final,-0.0,0.0,12.2,501,0,45910,hold repaired against the lockups' clock; SRAM pin-edge keep-out; every sign-off check but record passed
a4f4d29cd5fd,mpr_top,final,-0.0,0.0,12.2,501,0,45910,pre-release make signoff: both levels SIGNOFF PASS; same layout as 557e3f852dbf
9e01d82f98b2,mpr_top,route,,,,1067,31,,rebuild against the partition's hand-off views (1183 hold buffers after the tree against 1069); fullest global-route tile 110% in the west spine column; extraction refused the shorts; not kept
19bfc6598004,mpr_top,eco,,,,,15,,ECO that routed the 27 nets of those violations again; 15 left after 7 rounds (DRT-9910); not kept
a4f4d29cd5fd,mpr_top,final,-0.0,0.0,12.2,501,0,45910,release 1.0.1 make signoff with the partition's hand-off views: both levels SIGNOFF PASS; same layout as release 1.0
169bd45a4c25,mpr_part,final,24.2,0.0,13.9,0,0,24474,before the crosstalk repair: 79 of 24180 nets over the crosstalk bound
1dec5fe1012f,mpr_part,final,24.2,0.0,14.1,0,0,24474,crosstalk repair in the ECO stage (8e96ed739d4a): 0 nets over the bound; 49 cells resized
df2dab905636,mpr_top,final,-0.0,0.0,4.3,212,0,37524,before the crosstalk repair: 580 of 34748 nets over the crosstalk bound
f14a84bf6eed,mpr_top,final,-0.0,0.0,14.8,215,0,38124,double spacing on the channel port nets before the global route (189 tracks without it); 26 nets left over the bound; not kept
d9926d7cc572,mpr_top,final,-0.0,0.0,14.2,189,0,38260,crosstalk repair in the ECO stage (ac1f4b525bc2): 0 of 35484 nets over the bound; 41 cells added and 416 resized
a2063793e112,mpr_top,route,,,,450,0,,release 1.1 changes with the fill pins at the channel end; M6 overflow beside the south SRAM's pin edge (runs/top-routing.rst); not kept
ac46e8bb44e0,mpr_top,route,,,,340,0,,the same without the wire rule; not kept
a6b15039668e,mpr_top,route,,,,262,,,previous floorplan with the new partition pins alone; not kept
aeea09e37e46,mpr_top,route,,,,252,,,release 1.1 changes without the new partition pins; not kept
6760c446f5f0,mpr_top,route,,,,212,,,M6 and M7 keep back 10% of their tracks; not kept
05604dad480a,mpr_top,route,,,,24,0,,and the south SRAM's write queue fenced above the SRAM stack (10 tracks before the repairs); not kept
6d3f73ac838b,mpr_top,route,,,,12,,,and a last whole global route after the repairs; not kept
7cf1b8871c9d,mpr_top,route,,,,5,0,,and that last route without timing weights; not kept
313c024818f7,mpr_top,route,,,,4,0,,and M5 keeps back 10% as well; not kept
4b1811ec076d,mpr_top,route,,,,91,,,keep-out band beside the partitions' fill pins; not kept
2f8bffcaabb9,mpr_part,final,29.4,0.0,13.7,0,0,22766,release 1.1 make signoff: SIGNOFF PASS; crosstalk ECO resized cells only; 250 spare cells apart
f0148fdd180b,mpr_top,final,-0.0,0.0,12.1,3,0,33519,release 1.1 make signoff with the partition's hand-off views: SIGNOFF PASS; 5544 buffers; 432 spare cells apart; last global route 3 tracks over
ca16e563c208,mpr_top_meco,edit,,,26.7,,,,release 1.2 edits on release 1.1's final top; 31 spare cells; shift hold of the 6 new links at FF before routing
6ca0cf6250d7,mpr_top_meco,final,-0.0,0.0,12.1,,0,33519,release 1.2 make signoff at 19c5df5: mpr_top_meco SIGNOFF PASS; 69 nets rerouted; 0 cells added removed or moved; 329 spare cells left
68f8386349fe,mpr_top,final,-0.0,0.0,12.1,3,0,33519,release 1.2 make signoff rebuilt release 1.1's top: DEF netlist and SDC equal to f0148fdd180b; SIGNOFF PASS
4435c5561aec,mpr_part,final,29.4,0.0,13.7,0,0,22766,release 1.2 make signoff rebuilt release 1.1's partition: SIGNOFF PASS
46013f2b78ca,mpr_part_1200,clock tree,26.2,0.0,14.2,,,,1.2 GHz grade before the clock leaf move; 2 leaves on bank clock buffer rails
c568c8ea8a12,mpr_part_1200,clock tree,26.8,0.0,15.0,,,,2 clock leaves moved off the bank clock buffers' rails; hold 18.2 ps SS and 15.0 ps FF
58183dca07c2,mpr_top_1200,clock tree,-0.0,0.0,14.4,,,,1.2 GHz grade before the clock leaf move; 2 leaves on SRAM clock buffer rails
d95619977bf2,mpr_top_1200,clock tree,-0.0,0.0,14.5,,,,3 clock leaves moved off the SRAM clock buffers' rails; hold 24.3 ps SS and 14.5 ps FF
5eedf48767b4,mpr_part_1200,placement,-96.7,-2633.4,0.0,,,22263,speed trial at 0.830 ns (39e3977); 54 failing endpoints all on the corner crossbar after legalization moved crossbar cells out of the blocked pin channels
94f8a7f20da2,mpr_part_1200,placement,0.0,0.0,0.0,,,22183,setup repair after legalization (a9e7e70); no failing endpoint; SLVT 9.2% of placed cells
a4b1724a3aae,mpr_top_1200,placement,0.0,0.0,-2.5,,,,speed trial of the top at 0.830 ns; no failing setup endpoint; plane setup's product narrowest at +22.8 ps
cb1a37b1ec89,mpr_part_1200,final,23.2,0.0,14.3,0,,,first routed partition at 0.830 ns; sign-off failed the die area goal (12333 um2) with the outline sized from the netlist
1b65be0c698b,mpr_part_1200,final,26.3,0.0,12.7,0,0,,release 1.x outline kept; sign-off 28 passed and record not yet written
18c119ebf43c,mpr_top_1200,final,-0.0,0.0,8.8,78,0,33932,release 1.x outline kept; sign-off 28 passed with levels and record open; abstract-timing 93 findings up to 2.7 ps optimistic at partition outputs
57d2674d207c,mpr_top_1200,final,-0.0,0.0,14.9,113,,,clock leaf move and doubled M7 over the partitions; flat timing missed setup by 43.0 ps at m_axi_araddr and hold by 17.8 ps at FF at the command inputs
de93977b7072,mpr_top_1200,final,-0.0,0.0,0.2,,,,partition views derated one point; core tree balanced to the partition's flop mean from its root; flat hold -9.2 ps at FF on 14 command inputs
14d4b4d2b969,mpr_top_1200,final,-0.0,0.0,15.2,,,,ECO takes functional inputs 15 ps early for hold; flat setup -6.4 ps at SS on m_axi_araddr[38]
e23096507b7c,mpr_top_1200,final,-0.0,0.0,14.7,84,,,ECO takes AXI and command outputs 15 ps late for setup; flat timing passes in every mode and corner
74540b340a60,mpr_part_1200,final,28.7,0.0,13.0,0,0,23105,release 2.0 make signoff at 4d3fdc1: SIGNOFF PASS at 0.830 ns; setup +35.0 ps and hold +12.7 ps at FF in sign-off
e23096507b7c,mpr_top_1200,final,-0.0,0.0,14.7,84,0,33304,release 2.0 make signoff at 4d3fdc1: SIGNOFF PASS at 0.830 ns; every project check passed; flat setup margin 28.7 ps and hold +7.2 ps at FF
be6dad5c8408,mprp_part,placement,44.5,0.0,0.0,,,23159,parity-protected derivative trial at 0.830 ns: 0 failing; 91.04 x 136.62 um core derived at 54%; cells count taps and banks
c8c9f762e250,mprp_part,final,24.6,0.0,14.5,0,0,,parity-protected derivative partition routed for the top's views; setup at SS and hold at FF from the final report
fdef97e76af6,mprp_top,placement,-11.3,-16.4,0.0,,,36181,parity-protected derivative trial at 0.830 ns: 2 failing, u_part1's scan lockups to its scan inputs; 69.66 um spine; cells count taps and macros
b2c3d606bbcc,mprp_top,final,-0.0,0.0,14.5,7,0,,parity-protected derivative first back-end pass; flat timing passes in every mode and corner, flat setup margin 24.6 ps and hold +14.5 ps at FF; not signed off
6d25691e98f3,mpr_part_1200,clock tree,24.7,0.0,15.0,,,,clock leaf rule widened to row ends beside any SRAM found by query; 8 leaves moved (6 off row ends); check-clock-leaves passes
0fb93c5c5a11,mpr_top_1200,clock tree,-0.0,0.0,13.4,,,,clock leaf rule widened to row ends beside the staging SRAMs; 26 leaves moved (21 off row ends); stack 1.728 um east; hold 21.2 ps SS
02bb1bb68d8e,mpr_top_1200,global route,,,,54,,,nets that cross an SRAM longer than the wire rule kept from it on an unchanged placement; last route 140 before
37ecc04d5252,mpr_top_1200,global route,,,,147,,,write queue's output inverters fenced with its registers; fill register stage drifted 45 um south; not kept
308ff7ad7cf5,mpr_top_1200,global route,,,,82,,,fill register stage fenced within 30 um of the centre line; hot row moved to the fence edge; not kept
458cdf817f7c,mpr_top_1200,global route,,,,4,,,staging SRAM stack 2.16 um east of the spine's middle alone; first route 1
b7743e8a148e,mpr_top_1200,global route,,,,5,,,stack 2.16 um east with SRAM-crossing nets kept from the wire rule; east channel mouth short
46e48c6a7216,mpr_top_1200,global route,,,,2,,,stack 1.728 um east with SRAM-crossing nets kept from the wire rule; first route 3
30ac321791bb,mpr_top_1200,final,-0.0,0.0,13.8,140,0,,ECO port margins derived from D and S (12.9 and 3.7 ps); flat timing passes with setup margin 12.4 ps
3145cadf17d1,mpr_top_1200,final,-0.0,0.0,,2,0,,stack 1.728 um east; ECO margins from D and S (12.1 and 2.4 ps); flat setup -2.0 ps at m_axi_arid[1]; sign-off electrical fails m_axi_arready port buffer
87a978498e92,mpr_top_1200,final,-0.0,0.0,11.1,2,0,,ECO adds the outputs' lost common path credit; flat passes but the view reading misses setup by 0.7 ps at rin_data[64]
4d325d1fe70e,mpr_top_1200,route,-0.0,0.0,1.3,2,0,,stack 1.728 um east; SRAM-crossing nets kept from the wire rule; M7 keeps no tracks back; first route 0 and last route 2 tracks
3e716723b6d6,mpr_top_1200,final,-0.0,0.0,11.7,2,0,33621,ECO margins against flat timing's and the sign-off's references and bare inputs buffered; flat timing passes (setup margin 4.9 ps); sign-off slack and electrical pass
4d434c0ffc1b,mpr_part_1200,final,31.1,0.0,10.6,0,0,23159,review fixes merged at 91e2842 (clock leaves fixed once moved): SIGNOFF PASS at 0.830 ns; setup and hold from the sign-off
268d16ff4909,mpr_top_1200,final,-0.0,0.0,7.8,0,0,33680,review fixes merged at 91e2842: global route 0 overflow; flat timing passes (setup margin 8.7 ps flat); sign-off slack and electrical pass; whole sign-off run killed by memory in routing
e37b82767ca4,mprp_part,final,33.7,0.0,12.8,0,0,24286,derivative at 91e2842: SIGNOFF PASS at 0.830 ns; setup and hold from the sign-off
91b187423f0d,mprp_top,route,,,,431,,,trial: fill register stage fenced in the gap between the staging SRAMs (runs/derivative-top-congestion.patch, FILL_STAGE_FENCE=gap); demand 844461; not kept
91b187423f0d,mprp_top,route,,,,484,,,trial in another build: fill register stage fenced in the west strip and the gap's west half (FILL_STAGE_FENCE=west); demand 1016427; not kept
68874c444ae4,mprp_top,route,,,,17,,,trial: both staging SRAMs facing the east column with their parity SRAMs there; demand 767590; not kept
4c135f985f3f,mprp_top,route,,,,1,,,trial: as 68874c444ae4 and the FIFO read-side fence 10 um wide; demand 771987; not kept
3244ef104b89,mprp_top,route,-0.0,0.0,32.5,2,,,trial: both staging SRAMs facing east and the FIFO fence in the parity SRAMs' column (runs/derivative-top-east.patch); demand 776925; final stage flat timing fails skew 100.8 ps; not taken into the release
83134093cec3,mpr_part_1200,final,31.1,0.0,10.6,0,0,23159,release 2.1 release run at cc70a21: SIGNOFF PASS
6b13100df772,mpr_top_1200,final,-0.0,0.0,4.6,0,0,33680,release 2.1 release run at cc70a21: SIGNOFF PASS; global route 0; flat setup margin 8.7 ps
2ace3630054d,mprp_part,final,33.7,0.0,12.8,0,0,24286,release 2.1 release run at cc70a21: SIGNOFF PASS
6841c1b9f8e2,mprp_top,final,-0.0,0.0,6.4,43,0,35505,release 2.1 release run at cc70a21: SIGNOFF PASS; global route 43 tracks on edges with free tracks; skew 90.8 ps; flat setup margin 1.2 ps
cc5516ebe885,mpr_top_1200,final,-0.0,0.0,,2,0,34001,release 2.1.1: first layout of the mended RTL (gate from the synchronizer's first stage); sign-off crossing check failed on that stage's loads; not kept
ec167423d8c3,mprp_top,route,,,,26,70,,release 2.1.1: first layout of the mended RTL; detailed route left 70 violations on M6 at the east partitions' edge beside the M5 strap pair; not kept
44cc0ef3c1ec,mprp_top,final,-0.0,0.0,,12,0,,release 2.1.1: M5 strap pairs 3.0 um into their pitch; first gate; not kept
e487e1501c9e,mpr_top_1200,final,-0.0,0.0,4.5,10,0,34001,release 2.1.1 release run at cc31c0a: SIGNOFF PASS; global route 10; flat setup margin 9.9 ps; c97207bb5d77 at b54fa11 has the same final DEF
66b4ac2bf80e,mprp_top,final,-0.0,0.0,,27,0,,release 2.1.1 release run at cc31c0a: SIGNOFF FAIL in equiv and rtl (output FIFO bit 8 rewired by the scan reorder); gatesim and power failed with them
d74613e8360f,mprp_top,final,-0.0,0.0,9.5,22,0,36791,release 2.1.1 at b54fa11 after the scan reorder's mend; global route 22; flat setup margin 0.7 ps; skew 81.6 ps
56aedfaa6821,mpr_part_1200,final,31.1,0.0,10.6,0,0,23159,release 2.1.1 release run at 8533f3c: SIGNOFF PASS; the same final DEF as 83134093cec3
c97207bb5d77,mpr_top_1200,final,-0.0,0.0,4.5,10,0,34001,release 2.1.1 release run at 8533f3c: SIGNOFF PASS; global route 10; flat setup margin 9.9 ps; the same final DEF as e487e1501c9e
163f47639944,mprp_part,final,33.7,0.0,12.8,0,0,24286,release 2.1.1 release run at 8533f3c: SIGNOFF PASS; the same final DEF as 2ace3630054d
d74613e8360f,mprp_top,final,-0.0,0.0,9.5,22,0,36791,release 2.1.1 release run at 8533f3c: SIGNOFF PASS; global route 22; flat setup margin 0.7 ps; skew 81.6 ps
56aedfaa6821,mpr_part_1200,final,31.1,0.0,10.6,0,0,23159,release 2.1.2 release run at 94310ff: SIGNOFF PASS; the same final stage as release 2.1.1's
c97207bb5d77,mpr_top_1200,final,-0.0,0.0,4.5,10,0,34001,release 2.1.2 release run at 94310ff: SIGNOFF PASS; global route 10; flat setup margin 9.9 ps; the same final stage as release 2.1.1's
163f47639944,mprp_part,final,33.7,0.0,12.8,0,0,24286,release 2.1.2 release run at 94310ff: SIGNOFF PASS; the same final stage as release 2.1.1's
d74613e8360f,mprp_top,final,-0.0,0.0,9.5,22,0,36791,release 2.1.2 release run at 94310ff: SIGNOFF PASS; global route 22; flat setup margin 0.7 ps; skew 81.6 ps; the same final stage as release 2.1.1's
