run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
top-first-pass-a,2026-12-21,top,synth,,,,,,42769,,clock gates inferred with the partition view read: 1873 gates for 12569 of 14449 registers
top-first-pass-a,2026-12-21,top,4_place,-55.2,-2133.2,-268.7,,,67902,10734,partition pins still given -340 ps latency on top of their views' clock tree paths
top-first-pass-b,2026-12-21,top,4_place,-81.5,-671.1,23.5,,,,,no latency on partition pins; worst path BIST fail flags
top-first-pass-c,2026-12-21,top,6_groute,-182.7,-3103.6,7.4,14605,,,,scatter entry east of P2: 40 wires routed straight across P2
top-first-pass-d,2026-12-21,top,6_groute,-423.6,-414489.8,-1.2,3105,,93786,13562,setup repair after global route made it worse; dropped
top-first-pass-e,2026-12-21,top,4_place,-113.9,-933.6,-9.8,,,70603,11558,scatter entry above P2; banks b and b+8 face; BIST flags at their memories; scan hop P1-P2 through the passage
top-first-pass-e,2026-12-21,top,5_cts,-165.5,-8199.8,5.6,,,78989,12647,5486 hold buffers; insertion up to 568 ps at top registers
top-first-pass-e,2026-12-21,top,6_groute,-154.2,-5620.3,5.0,3105,,,,hold repair only
top-first-pass-e,2026-12-21,top,7_route,,,,,1041,,,1038 markers between inner-edge pins and the cut-out quarter; 1 short on M7 at the P1 mouth
phase-signoff-1a,2026-12-21,phase,signoff timing,18.0,0,9.2,,0,67726,9448,electrical fails: tile_valid wt_valid cfg_valid bist_start reach a reset gate with no buffer; scan_en slew 308.6 of 320 ps
phase-signoff-1b,2026-12-21,phase,signoff layout,,,,,0,67440,9415,buffer behind every input; ir fails: VDD 0.87% (6.06 mV) under a clock leaf buffer in a macro pin channel with M5 at 5.4 um
phase-signoff-1c,2026-12-21,phase,signoff,17.4,0,9.1,,0,66524,9355,3:2 floorplan; M5 at 2.7 um; scan_en repaired after global route; 27 checks pass; ir 0.51%; record had no row
top-first-pass-e,2026-12-21,top,signoff-timing,-115.3,,-169.1,,,,,sign-off timing on the first routed DEF: setup func/SS -115 ps (74 ends); hold shift/SS -169 ps at the synchronizers; test_mode unbuffered
top-first-pass-f,2026-12-21,top,6_groute,-175.2,-2223.8,2.8,3136,,,,inner-edge pins 0.048 um back from the cut-out quarter
top-first-pass-f,2026-12-21,top,7_route,-114.1,-1313.1,-1.1,,525,81154,12865,clean make top into build/top; 519 pin markers at the cut-out quarter (0.048 um gap); 6 others at the P1 mouth; no extraction so slacks are placement estimates
top-first-pass-f,2026-12-21,top,signoff-timing,-134.2,,-186.0,,,,,clean build: setup func/SS -134 ps (86 ends); hold func/FF -1.2 ps; hold shift/SS -186 ps in the register-port crossing; test_mode unbuffered
phase-signoff-1d,2026-12-21,phase,signoff,17.4,0,9.1,,0,66524,9355,whole run with --record: SIGNOFF PASS with 27 checks; figures in runs/signoff.csv
ci-dry-run,2026-12-21,phase,7_route,11.4,0,9.2,,0,,,clean clone; .ci/run exit 0 in 81 min
ci-dry-run,2026-12-21,top,4_place,-172.7,,4.1,,,,,worst top mem_bist fail flags
ci-dry-run,2026-12-21,top,6_groute,-248.4,,3.9,4463,,,,hold repair only at global route
ci-dry-run,2026-12-21,top,7_route,-95.9,,1.9,,261,,,router stopped after twelve passes; 94 shorts
top-trial,2026-12-21,top,4_place,-31.7,-1214,-204,,,77607,12148,"first top on the 138 x 181 um partition; partition clock pins given -340 ps, which counted the insertion twice (see top-first-pass)"
top-trial,2026-12-21,top,5_groute,-122.0,-3368,,3104,,,,"P1 results to hub B scatter; 148% at the mouth of the P1/P2 channel; box 1.654:1, not 3:2"
phase-second-pass,2026-12-21,phase,7_route,6.7,0,9.2,,0,66563,9368,registered BIST compare; placed +18.2 ps; clean rebuild of the partition
top-second-pass-a,2026-12-21,top,6_groute,-173.4,-1714.5,7.7,165,,80180,12136,registered BIST compare and register-file write decode; P1 band run east along its channel's mouth; on the earlier partition views; placed -89.1 ps
top-second-pass-b,2026-12-21,top,7_route,-62.1,-79.1,8.3,1144,2,77767,,placed -31.9 ps; worst scan_in[7] into a register-port flop under the crossing bound; 2 markers at output pins beside the grid's via stacks
top-second-pass-c,2026-12-21,top,7_route,-14.8,-30.9,2.9,,4,,,held fields and scan_in[7] bounded at 2 ns; placed -19.3 ps; 2 shorts across P2 from scan hops into P1 taken east of P2
top-second-pass-d,2026-12-21,top,7_route,-36.3,-359.2,6.9,,0,,,output pins clear of the straps' via stacks; scan hops on the same side of every partition; no router marker
top-second-pass-e,2026-12-21,top,7_route,-17.6,-44.0,0.7,,0,,,reset written into data and enable of the register file (not committed): synthesis still mapped the bits to flops with a synchronous reset and gated none more
top-second-pass-f,2026-12-21,top,7_route,-35.2,-157.7,3.9,2121,0,79920,12409,register file and input queue behind RTL clock gates (top 93.7% gated); placed +35.9 ps; worst at line-buffer macro 9 behind hold buffers
top-second-pass-g,2026-12-21,top,8_eco,5.1,0,8.7,1626,0,,,"head of the input queue in entry 0 (placed +35.9 ps, routed -24.2 ps); ECO repairs setup then hold; flow checks 10 of 10"
top-second-pass-h,2026-12-21,top,8_eco,7.0,0,8.6,,0,80025,12145,memories clocked from the free-running tree or the feed of the nearest clock gate; scan_out nets renamed
phase-signoff-2,2026-12-21,phase,signoff,8.1,0,8.9,,0,67044,9405,whole run: 27 of 28 checks pass; drop/VDD 0.620% against 0.6%
top-signoff-1,2026-12-21,top,signoff,7.4,,8.4,,0,80025,12145,whole run on commit 4f0810d: timing passes in both modes at every corner; drop 6.59% VDD and 6.74% VSS against 1.8%; test_mode slew; scan_in pins rewired by the stitch
ci-dry-run-2,2026-12-21,both,ci,,,,,,,,clean clone of 4f0810d with an empty home: .ci/run exit 0 in 28 minutes; same DEF files as the local build
top-third-pass-a,2026-12-22,top,8_eco,4.7,0,8.4,,0,,,M8 and M9 covered with 1.5 um straps every 2.5 um and 15 bump points a bump: drop 2.63% VDD and 2.22% VSS (sign-off ir alone)
top-third-pass-b,2026-12-22,top,8_eco,4.5,0,4.3,,0,,,a with test_mode and scan_en trees kept and an outer clock gate raised two tree buffers
top-third-pass-c,2026-12-22,top,8_eco,-7.8,,4.6,,0,,,b with M7 every 5.4 um: drop 1.36% on both rails; input queue 48.5 ps from the port-register mean; ECO left one miss
top-third-pass-d,2026-12-22,top,8_eco,-38.8,,8.4,,0,,,c with memories hung only on nets that drive no tree buffer; taken back
top-third-pass-e,2026-12-22,top,8_eco,-14.6,,4.6,,0,,,c with a higher price for slack against area in the ECO repair; taken back
top-third-pass-f,2026-12-22,top,8_eco,-125.7,,-3.0,,13189,,,c with repair_design ahead of the ECO repairs; taken back
top-third-pass-g,2026-12-22,top,8_eco,-61.5,,-33.4,,1679,,,c without the raised clock gate: the ECO route did not converge; M7 back to 10.8 um
top-third-pass-h,2026-12-22,top,8_eco,-6.5,,5.3,,0,,,a with the test pins' trees; the detailed route took back the ECO's +7.3 ps at one register
top-third-pass-i,2026-12-22,top,8_eco,6.8,0,5.3,,0,,,h with a second ECO round from the extracted result; flow checks 10 of 10
phase-signoff-3,2026-12-22,phase,signoff,8.1,0,8.9,,0,,9405,whole run on the unchanged partition with the pending list: OPEN; 26 checks pass; drop/VDD 0.620% open
ci-dry-run-3,2026-12-22,both,ci,,,,,,,,clean clone of a1847fa with an empty home: .ci/run ended in 32 minutes with no make error (its exit status was not captured); same partition and top DEF files as the local build
top-signoff-2,2026-12-22,top,signoff,10.5,,6.7,,64244,81168,,whole run on the layout of 12d540d (FAIL): timing passes in both modes at every corner; DRC fails V6.S.1-2-3 (64222) and M4.S.2 (22); drop 2.38% VDD and 2.66% VSS against 1.8%; 25 repair-buffer inputs over the slew limit; port skew passes
ci-dry-run-4,2026-12-22,both,ci,6.8,,5.3,,0,,,clean clone of c29a9c8 with an empty home: .ci/run exit 0 in 31 minutes; same partition and top DEF files as the local build; top flow checks 10 of 10
top-signoff-2-clocks,2026-12-22,top,signoff,,,,,,,,clocks alone on the same layout with the final pending list: PASS 16 of 16; port skew 25.8 ps against 35.5 ps at SS
ci-dry-run-5,2026-12-22,both,ci,6.8,,5.3,,0,,,clean clone of 418b554 (pending list with the DRC rows) with an empty home: .ci/run exit 0 in 30 minutes; same partition and top DEF files
top-equiv-retry,2026-12-22,top,signoff,,,,,,,,equiv and rtl alone with u_phase*/scan_in* added to the [[inserted]] ports: refused by sign-off 1.6d as matching no port; the tool rows stay
own-checks-3,2026-12-22,both,checks,,,,,,,,"own checks and power runs by load on the layout of 12d540d: equiv-top EQUIVALENT; scan 8 of 8; flat insertion 531.9 ps pass, skew 196.0 ps FAIL, hold inside -6.7 ps FF FAIL; gating 96.0%; SLVT 18.1%; idle 6.3% and half 53.8%; drop at 1.25 x 3.75% VDD and 3.96% VSS FAIL"
top-slew-trial,2026-12-22,top,8_eco,6.7,,5.2,,1,,,"trial outside the committed flow: drivers of pins over the slew limit sized up in the ECO (13 of 18); sign-off electrical then 22 pins over at SS, worst 0.445 ns; not taken"
phase-strap-offset,2026-12-22,phase,signoff,11.74,,8.09,,0,,,M5 straps at offset 0.86 um (layout not on main): sign-off whole SIGNOFF PASS with 27 checks; 103.64 mW; IR VDD 0.581%; own M4 pin spacing probe 0 pairs against 54
top-fourth-pass-a,2026-12-22,top,8_eco,-41.5,,8.6,,,,,top rebuilt on the partition of phase-strap-offset with an M2-M7 via cut pitch of 0.078 um (not on main): setup misses from out_ready to the output stream's clock gate enables; the gates' clocks come about 147 ps before the registers' mean arrival
top-fourth-pass-b,2026-12-22,top,5_cts,-66.0,,1.9,,,,,as top-fourth-pass-a with the first buffer level behind each gate whose enable misses moved ahead of the gate (182 levels at 171 gates; -84.1 ps without): out_ready paths leave the worst list; not routed before the landing time
phase-signoff-4,2026-12-22,phase,signoff,11.74,,8.09,,0,,9383,whole run on the partition with its M5 straps at an offset of 0.86 um (flow/phase/pdn.tcl): SIGNOFF PASS with 27 checks; 103.64 mW; IR VDD 0.581% and VSS 0.493% at clkbuf_leaf_75__008866_
top-fifth-pass-a,2026-12-22,top,8_eco,4.5,,4.6,,0,,,top on the partition of phase-signoff-4 with M7 every 10.8 um and the M2-M7 cut pitch of 0.078 um; clock gates whose enable misses 30 ps get buffer levels moved ahead of them in up to three rounds (208 levels; one round left -7.3 ps at an out_ready gate enable)
top-fifth-pass-b,2026-12-22,top,8_eco,5.4,,8.5,,0,,,as a with M7 every 5.4 um (117 levels moved in one round): ECO met in one round; sign-off ir alone 1.98% VDD and 1.92% VSS against 1.8% (918 s); the layout of the whole run top-signoff-3
top-fifth-pass-c,2026-12-22,top,8_eco,-57.3,,8.2,,0,,,as b with 26 M7 straps added at row ends: global route -259 ps from congestion at the memory pin edges (x 374 um); taken back
top-fifth-pass-d,2026-12-22,top,6_groute,-223.3,,,,,,,as the final layout with 19 M7 straps placed 1.4 to 2.6 um from row ends (every point of a row within 2.6 um of a via stack of each net): global route crowded at the line-buffer memories' pin edges (x 288 um; 2083 congestion entries); stopped before detailed routing and taken back
top-signoff-3-b,2026-12-22,top,signoff,,,,,,,,whole run on layout top-fifth-pass-b stopped after 40 minutes: clocks failed on the port skew (60.1 ps against 35.5 ps at SS; the input queue's entry 0 behind a gate whose feed carried three memory clock pins); slack 39 of 39 and electrical 21 slew pins as in top-signoff-3
top-signoff-3,2026-12-22,top,signoff,6.1,,8.3,,104,78567,12219,whole run on the layout of 1a1c9ed (FAIL): 23 checks pass with timing in both modes at every corner (setup +6.1 ps SS; hold +8.3 ps FF) and clocks (port skew 25.4 ps); ir passes its limit but fails on its two pending rows that had no miss under them; drc fails M5.W.3 (104 markers; V6.S.1-2-3 and M4.S.2 gone); 21 slew pins; tool rows equiv/rtl/mutants
own-checks-4,2026-12-22,both,checks,,,,,,,,"own checks on the layout of 1a1c9ed: equiv-top EQUIVALENT; scan 8 of 8; xreset 4 of 4; flat insertion 538.2 ps pass, skew 174.7 ps FAIL, setup +5.4 and across +54.5 ps, hold +7.8 ps FF; gating 96.0%; SLVT 18.2%; idle 6.7% and half 54.0% of full load; drop at 1.25 x full load 2.77% VDD and 2.33% VSS pass (top power run after phase-signoff-5)"
ci-dry-run-6,2026-12-22,both,ci,5.4,,8.6,,0,,,clean clone of 181341d with an empty home: .ci/run exit 0 in 22 minutes; same partition and top DEF files as the local build (layout of 1a1c9ed); top flow checks 10 of 10
phase-signoff-5,2026-12-22,phase,signoff,11.74,,8.09,,0,,9383,"second whole run on the same partition layout (out folder build/signoff/deconv_phase; no --record): SIGNOFF PASS with 28 checks, record 22 of 22 figures equal to phase-signoff-4; made so that the top power run counts the partition at the power of its own run, after partial power runs of the partition"
top-signoff-3-irdrc,2026-12-22,top,signoff,,,,,104,,,"ir and drc alone on the layout of 1a1c9ed with the final pending list: ir PASS 2 of 2; drc OPEN on rule/M5.W.3 (104 markers) alone; SIGNOFF PARTIAL, open: drc"
ci-dry-run-7,2026-12-22,both,ci,5.4,,8.6,,0,,,clean clone of 7016d30 with an empty home: .ci/run exit 0 in 15 minutes; same partition and top DEF files as the local build (layout of 1a1c9ed)
top-fifth-pass-e,2026-12-22,top,8_eco,4.9,,8.6,,0,,,"trial not on main: rows whose end lies under an M7 strap (within 0.1 um) give up the sites up to the strap edge (3345 rows trimmed at the floorplan); ECO +4.9 ps setup and +8.6 ps hold; sign-off ir alone PASS 2 of 2; its drc had drawn 137 of 509 windows when this record was written, and those windows hold no M5.W.3 marker by a reading of the deck reports (20 on the layout of 1a1c9ed); 28 slew pins in the flow view against 21"
top-sixth-pass-a,2026-12-23,top,8_eco,4.9,,8.6,,0,,,commit 6c0ff22: rows whose end lies under an M7 strap (within 0.1 um) shortened to the strap edge (3345 rows); ECO +4.9 ps setup and +8.6 ps hold; the flow view lists 27 slew pins and one load miss (nets round u_phase0)
top-sixth-drc,2026-12-23,top,signoff,,,,,0,,,drc alone on layout a (54 minutes): 0 violations in 509 of 2542 windows; FAIL only on the M5.W.3 pending row with no miss under it (row removed)
top-sixth-pass-b,2026-12-23,top,7_route,-832.4,-208421.1,6.0,,2074,,,trial: repair_design on the global routes inserted 15718 buffers in 12215 nets; detailed routing left 2074 faults that extraction refused; taken back
top-sixth-pass-c,2026-12-23,top,7_route,-794.2,,1.5,,,,,trial: as b with -max_wire_length 1000: 20859 buffers; taken back
top-sixth-pass-d,2026-12-23,top,8_eco,4.9,,8.6,,0,,,commit ddf7a3d: repeaters (BUFx4 every 100 um) along the shortest path round the partitions on nets over the slew or load limit at global route: 99 repeaters on 38 nets; no slew or load miss in the flow view after the ECO
top-signoff-4,2026-12-23,top,signoff,-3.0,,8.4,,0,82007,12519,whole run on layout d (commit 763cb7e; FAIL): 23 checks pass with drc (0 violations) and ir (1.45% at 555.1 mW); electrical fails at clockgate$_17/SE 0.366 ns (scan enable branch); setup -3.0 ps SS in_valid to line_buffer ready_q; clocks port skew 70.9 ps SS and clock-pin slew 77.6 ps TT; tool rows open
top-sixth-pass-e,2026-12-23,top,8_eco,-17.3,,7.2,,0,,,trial: gates driving more than three buffers cloned at the tree stage (6 copies); ECO -17.3 ps after two rounds; taken back
top-sixth-pass-f,2026-12-23,top,8_eco,5.0,,4.1,,0,,,"trial: clock fixes in the ECO (clones of at most 3 buffers; clock drivers over 85 ps sized; bypass margin 15 ps): sign-off clocks alone pass (port skew 34.2 ps SS) but slack -4.2 ps SS (17 endpoints); with rounds until +6 ps: slack +5.2 ps, port skew 36.0 ps FAIL"
top-sixth-pass-g,2026-12-23,top,8_eco,9.6,,8.7,,0,,,"trial: clones of at most 2 buffers: slack +4.1 ps, port skew 37.0 ps FAIL (entry 0 buffer kept); late-leaf sizing and stronger small gates made the port registers later and were left out"
top-sixth-pass-h,2026-12-23,top,8_eco,10.0,,4.7,,0,,,"commit 463be73: clones of at most 2 buffers, bypass margin 10 ps, rounds until +6 ps (three rounds, two buffers taken out); sign-off slack, electrical and clocks alone pass: setup +5.5 ps, hold +4.4 ps, port skew 19.3 ps SS and 22.8 ps FF, clock slew 52.2 ps TT; flow checks 10 of 10"
phase-signoff-6,2026-12-23,phase,signoff,11.74,,8.09,,0,,9383,whole run on the partition rebuilt from a clean build folder (same layout; out folder build/signoff/deconv_phase; no --record): SIGNOFF PASS with 28 checks and the figures of phase-signoff-5 (103.64 mW); made so that the top's levels check and power count the partition at its own run
top-sixth-pass-i,2026-12-23,top,8_eco,10.0,,8.7,,0,,,trial: top sinks brought into a window for the skew across the hierarchy with delay buffers taken as 15 ps and late drivers sized up from round 1: flat skew 125.4 ps then 122.0 ps with the window centred (three buffers put a memory 105 ps later; parent sizing made a leaf 4 ps later); taken back
top-sixth-pass-j,2026-12-23,top,8_eco,10.0,,8.7,,0,,,"commit c2e03cb: window of 114 ps from 5 ps before the partitions' earliest sink; 9 leaves and 46 sinks delayed by 58 BUFx4 in round 1; one single-load leaf taken out and one driver sized up in round 2; make check-flat: insertion 501.0 ps and skew 112.4 ps pass; sign-off slack, electrical and clocks alone pass (setup +6.4 ps SS, hold +8.5 ps, clock-pin slew 59.2 ps TT)"
top-signoff-5,2026-12-23,top,signoff,6.4,,8.5,,0,83359,12621,whole run on layout j (commit c2e03cb; --record; 64 minutes at -j 8): SIGNOFF OPEN with 26 checks passed and only the tool rows open (mutants 24 of 30; equiv and rtl on the 32 partition scan_in pins; one undecided register); setup +6.4 ps SS in_data[247] to the input queue's entry 0; hold +8.5 ps FF; port skew 25.9 ps SS; clock-pin slew 59.2 ps TT; electrical 13 of 13; drc 0 violations in 509 windows; lvs; gatesim 24 of 24; ir 1.463% VDD and 1.480% VSS at 555.2 mW (estimate)
own-checks-5,2026-12-23,both,checks,,,,,,,,"own checks and power runs by load on the layout of c2e03cb after phase-signoff-6: equiv-top first no answer (no relation between the registers found; 2270 without partner), then EQUIVALENT in 44 s with the ECO copies of clock gates folded back (commit c403326); equiv-top-routed EQUIVALENT in 35 s; scan 8 of 8; xreset 4 of 4 and 2 of 2; flat insertion 501.0 ps and skew 112.4 ps pass, setup +10.4 ps and across +55.4 ps, hold +23.3 ps slow and +7.8 ps FF, across +26.2 ps FF; gating 96.01%; SLVT 17.19%; idle 7.0% and half 54.1% of full load, busy fraction 0.5038; drop at 1.25 x 2.555% VDD and 2.467% VSS pass; macros enabled in idle 0 of 76"
equiv-top-trials,2026-12-23,top,checks,,,,,,,,"the equivalence checker on the final top netlists of 463be73 and c2e03cb: no answer with the reset named (compared from power-up and after the reset; registers without reset chosen after it); with copies of clock gates declared as allowed; with registers paired; with clock gates read as enables; with registers free to settle; with test_mode held at 0; several of these at three threads or budgets of 300 to 900 s, at which the layout of 763cb7e ended with no answer too (it proves in 35 s at eight threads and the default budget); bisection at eight threads: the ECO without clock fixes proves (0d092ec and c2e03cb), the ECO with the gate copies alone gives no answer, and folding the nine copies back into their gates proves in 30 s"
ci-dry-run-8,2026-12-23,both,ci,11.4,,7.8,,0,,,clean clone of f6bce01 with an empty home: .ci/run exit 0 in 15.5 minutes; same partition and top DEF files as the local build (layout of c2e03cb); equiv-phase and equiv-top-routed EQUIVALENT; top flow checks 10 of 10
ci-dry-run-9,2026-12-23,both,ci,11.4,,7.8,,0,,,"clean clone of 7240f62 with an empty home: .ci/run exit 0 in 18 minutes; same partition and top DEF files as the local build (layout of c2e03cb); equiv-phase, equiv-top-routed and equiv-top (9 clock-gate copies folded back) EQUIVALENT; top flow checks 10 of 10"
build-s8,2026-12-23,both,build,10.0,,4.7,,0,,,"make phase top from an empty build folder at commit 463be73 (4 minutes at eight threads): the same top 8_eco results as before (ECO +10.0 ps setup, +4.7 ps hold)"
top-signoff-5-stopped,2026-12-23,top,signoff,,,,,,,,"whole run on the layout of 463be73 stopped after 20 minutes, once the skew fix of c2e03cb changed the layout; no result kept"
phase-62-floorplan,2026-12-23,phase,route,14.9,0.0,8.7,,0,66375,24870,partition on the 62% outline at b00f1eb: 7.5 um pin channel; floorplan 62.4% of 14280 um2 free (8911 um2 of cells counted as scan flops); die 130.84 x 190.08 um; routed with 0 violations in 53 s at eight threads; flow setup +14.9 ps and hold +8.7 ps
phase-ir-1,2026-12-23,phase,signoff,16.6,,8.3,,,,24870,signoff --only slack electrical ir clocks on the partition of b00f1eb: all pass; ir 0.44% VDD and 0.59% VSS against 0.6% (worst at the mouths of the first and second pin channels at y 41.6 to 42.4 um)
phase-signoff-7,2026-12-23,phase,signoff,16.6,,8.3,,0,66375,24870,whole partition run on the layout of b00f1eb: 28 passed and record failed (die and core area recorded as 25444 um2 from the old outline; renewed by --only placement --record); setup +16.6 ps and hold +8.3 ps; power 104.03 mW; ir 0.586%; drc 0; lvs pass
top-seventh-pass-a,2026-12-23,top,eco,-1.7,-2.1,6.9,,0,87612,245338,top on the new partition and the new stitch at 3e266d5 (whole flow in 4 minutes): route -33.5 ps; ECO -1.7 ps setup and +6.9 ps hold; flat skew 131.8 ps with the old window (latest top sink the output banks' read registers at 566.5 ps); flat setup -334.3 ps on the P1 to P2 scan hop (exception ends nothing flat)
top-seventh-pass-b,2026-12-23,top,eco,2.7,,7.8,,0,,,"window re-measured (232.1 to 291.0 ps inside the partition) and size-up passed up the tree past a driver at the largest size: flat skew 120.6 ps, earliest sink an output bank macro at 423.0 ps sped up with its leaf buffer in the last balancing round"
top-seventh-pass-c,2026-12-23,top,eco,1.8,,7.8,,0,,,"every round delays early sinks, late fixes end a round before the last (b6a0d39): flat skew 110.0 ps; flow setup +1.8 ps"
top-slack-5,2026-12-23,top,signoff,-2.4,,,,,,,signoff --only slack electrical clocks on the layout of b6a0d39: setup -2.384 ps at SS func on bist_done[3] to u_reg_file.bist_armed[1] (1 of 33980 endpoints); electrical pass
top-seventh-pass-d,2026-12-23,top,eco,2.4,,4.0,,0,,,"useful skew with BUFx4 on 20 registers and clock gates under 10 ps and a window 9 ps below the partitions' earliest sink (cabf7e6): flat skew 109.9 ps, flat port setup +1.3 ps"
top-slack-6,2026-12-23,top,signoff,-1.9,,,,,,,"signoff --only slack electrical clocks on the layout of cabf7e6: setup -1.873 ps on the same BIST arming path, whose capture clock had no room for a BUFx4 in the window"
top-seventh-pass-e,2026-12-23,top,eco,6.7,,4.0,,0,,,"useful skew takes a BUFx2 where a BUFx4 leaves the window (69 registers in all): ECO +6.7 ps setup and +4.0 ps hold; flat skew 115.1 ps, flat setup +10.1 ps, flat port setup +4.7 ps, flat hold +4.0 ps at FF"
top-slack-7,2026-12-23,top,signoff,4.8,,2.1,,,,,"signoff --only slack electrical clocks on the layout of the last ECO change: slack 39 of 39, electrical 13 of 13, clocks pass; setup +4.78 ps, hold +2.08 ps"
top-equiv-rtl-1,2026-12-23,top,signoff,,,,,,,,"signoff --only equiv rtl on the restitched top: equiv 6 of 6 and rtl 6 of 6 pass; nothing fails under the pending rows equiv:macros, rtl:macros and rtl:registers, which were removed; rtl points list only the lockup latch"
equiv-top-7,2026-12-23,top,checks,,,,,,,,"make equiv-top on the final netlist of the restitched top, partitions' scan inputs as the layout drives them: EQUIVALENT in 49 s at eight threads"
top-mutants-1,2026-12-23,top,function,,,,,,,,signoff --only lock design bench coverage mutants on the frozen RTL (-j 4): design bench coverage pass; mutants 24 of 30 and 18 of 20; the same 50 mutants and verdicts as top-signoff-5; a copy with one more test in the testbench drew the same 50
top-survivors-1,2026-12-23,top,function,,,,,,,,survivors 1 12 16 20 23 24 91 93 applied by hand to copies of the RTL and run through the twelve bench runs from all ones: outputs equal to the RTL's in every cycle for all but 20 (test=workload and test=half fail); 23 from zeros or a random start fails 11 of 12 runs
flat-ports-1,2026-12-23,top,checks,,,,,,,,make check-flat with port paths judged from the mean arrival at the top's own registers on the layout of c2e03cb (development): mean 431.7 ps against 439.0 ps at all registers; in_data[247] to the input queue +5.5 ps where the old reference read -16.2 ps; a tightened input budget fails
power-tables-1,2026-12-23,both,checks,,,,,,,,make power-tables ir-maps check-power on the layout of c2e03cb (development figures; estimate): whole block 378.5/203.8/25.5 mW at full/half/idle; cells idle 7.0% and half 54.1% of full; drop at 1.25 x 2.555% VDD and 2.467% VSS
bist-gate-1,2026-12-23,both,checks,,,,,,,,make check-bist-phase check-bist-top on the final netlists of c2e03cb (development): 76 of 76 macros pass; 7 of 7 fault rounds with every flag following its own macro; the bad expectation of check-bist-phase-wrong fails naming macro 40
views-1,2026-12-23,both,checks,,,,,,,,make views check-views on the layout of c2e03cb (development): 404 and 620 pins agree with the DEF; 1596 and 2465 Liberty arcs within 0.59 ps and 1.35 ps of the routed timing at SS; a moved pin and the FF model against SS timing fail
ci-dry-run-10,2026-12-23,both,ci,,,,,0,,,clean clone of 93a8db2 with an empty home: .ci/run exit 0 in 18 minutes alone on the machine; same partition and top DEF files as the local build (phase b167c41d and top a42158fd); its logs were lost when the machine was restarted
release-1,2026-12-23,both,signoff,4.8,,2.1,,0,,,make signoff at dfdf085 from an empty build folder at eight threads (11:47 to 16:33): partition SIGNOFF PASS 29 passed; top SIGNOFF OPEN 29 passed open mutants (tool row); exit 2 at check-clock-gating (whole block 94.14% against 95%); the checks after it made by make on the same build and passed
phase-signoff-8,2026-12-23,phase,signoff,16.6,,8.3,,0,61253,24870,whole partition run within release-1 (29 minutes at -j 8): SIGNOFF PASS 29 passed; port skew 5.6 ps; clock slew 28.0 ps; ir 0.439% VDD and 0.586% VSS; power 104.03 mW; drc on 56 of 280 windows 0; lvs pass; mutants 100% and 90%; coverage 100% and 100%
top-signoff-6,2026-12-23,top,signoff,4.8,,2.1,,0,42121,245338,whole top run within release-1 (117 minutes at -j 8; drc 98 of them): SIGNOFF OPEN 29 passed open mutants 24 of 30; setup +4.78 ps SS hold +2.08 ps FF; port skew 31.4 ps; clock slew 51.4 ps; ir 1.272% VDD and 1.571% VSS at 556.2 mW; drc on 501 of 2501 windows 0; lvs pass; goals pass (245338 of 246300 um2)
power-runs-2,2026-12-23,both,checks,,,,,,,,six power runs by load within release-1 (106 minutes): whole block 379.46 / 204.84 / 26.70 mW at full / half / idle (estimate); cells idle 7.5% and half 54.3% of full; macros enabled 48.66 / 24.47 / 0 of 76; drop at 1.25 x 2.139% VDD and 2.696% VSS
own-checks-6,2026-12-23,both,checks,,,,,,,,own checks of release-1 and after it on the same build: flow checks 10 of 10 at both levels (top +6.0 ps setup +4.0 ps hold); equiv-phase equiv-top-routed equiv-top EQUIVALENT; xreset pass; stand-in pass; BIST 76 of 76 and 7 of 7 rounds at both levels; clock gating FAIL 94.14%; SLVT 19.60%; idle macros 0 of 76; scan 8 of 8 (5872 to 5876 flops; 58.76 us); flat insertion 544.1 ps skew 115.1 ps setup +10.1 ps in_data[247] +26.4 ps hold +4.0 ps FF; views check pass (2465 arcs within 1.64 ps)
phase-release-1,2026-12-23,phase,signoff,16.6,,8.3,,0,,,signoff --release -j 4 on the build of release-1: SIGNOFF PASS 29 passed
top-release-1,2026-12-23,top,signoff,4.8,,2.1,,,,,signoff --release -j 4 on the build of release-1: stopped after 109 minutes in drc (112 of 501 windows) and mutants; the 20 checks reported had passed; an open item fails at a release so it cannot pass with the mutants row open
ci-dry-run-11,2026-12-23,both,ci,,,,,0,,,clean clone of dfdf085 with an empty home: .ci/run exit 0 in 38 minutes beside the release run's power steps; same partition and top DEF files as release-1; equiv-phase equiv-top-routed equiv-top EQUIVALENT; scan 8 of 8; flow checks 10 of 10
synth-gating-a,2026-12-23,top,synth,,,,,,,,top synthesis at the release-1 inputs: 1722 clock gates for 11513 bits (the false path into the partitions' scan_in pins as committed)
synth-gating-b,2026-12-23,top,synth,,,,,,,,functional constraints of c2e03cb: 1848 gates for 12389 bits
synth-gating-c,2026-12-23,top,synth,,,,,,,,without the setup-only false path into the partitions' scan_in pins: 1848 gates for 12389 bits
synth-gating-d,2026-12-23,top,synth,,,,,,,,as committed plus the old scan_in[7] delay bound: 1722 gates for 11513 bits
synth-gating-e,2026-12-23,top,synth,,,,,,,,false path only from the scan_in ports to P0's pins: 1848 gates for 12389 bits
synth-gating-f,2026-12-23,top,synth,,,,,,,,false path only into P1's scan_in pins: 1780 gates for 11914 bits
synth-gating-g,2026-12-23,top,synth,,,,,,,,false path through the scan_in pins: 1646 gates for 11001 bits
synth-gating-h,2026-12-23,top,synth,,,,,,,,false paths from the ports to P0 and from the partitions' clock pins to the next scan_in pins: 1660 gates for 11092 bits
synth-gating-i,2026-12-23,top,synth,,,,,,,,false paths from the ports to P0 and from P0's clock pin to P1: 1798 gates for 12042 bits
synth-gating-k,2026-12-23,top,synth,,,,,,,,synthesis script takes the exception out after reading the constraints: 1848 gates for 12389 bits; committed as 5d36129 with aaeb32e
top-gating-1,2026-12-23,top,8_eco,-8.4,-9.2,4.9,,0,87159,,new netlist with the ECO of release-1: worst path in_valid to entry_data[0][60] behind three hold buffers (52 ps) with 76.7 ps of hold slack; whole block 96.01% of flops gated
top-gating-2,2026-12-23,top,8_eco,7.4,,4.7,,0,,,hold buffers ahead of setup-critical D pins come out as far as their hold slack pays; flat-g2 skew 122.2 ps (fail) to a register behind a useful-skew buffer; sign-off trial stopped when the layout changed
flat-g2,2026-12-23,top,flat,9.0,,20.1,,,,,flat timing of top-gating-2 at slow: skew 122.2 ps FAIL against 120; insertion 561.6 ps; input ports +2.0 ps
top-gating-3,2026-12-23,top,8_eco,6.5,,8.5,,0,,,"useful-skew buffers priced at their measured delays (BUFx4 36 ps, BUFx2 32 ps): none had room"
flat-g3,2026-12-23,top,flat,10.0,,27.0,,,,,flat timing of top-gating-3: skew 118.9 ps; input ports -1.4 ps FAIL (in_valid to entry_data[0][12])
top-trial-g3,2026-12-23,top,signoff,3.4,,8.4,,,,,"signoff --only slack,electrical,clocks on top-gating-3: slack 39 of 39 and electrical pass; clocks FAIL: 87.4 ps slew at phase_cfg_data[2][0] CLK at TT in both modes"
top-gating-5,2026-12-23,top,8_eco,10.0,,8.5,,0,,,hold buffers taken off anywhere on the worst path (527 in round 2); a leaf buffer stays where its feeder is over 25 um away
flat-g5,2026-12-23,top,flat,10.1,,27.0,,,,,"flat timing of top-gating-5: skew 125.2 ps FAIL, latest phase_cfg_addr[3][3] at 564.6 ps behind a gate copy taking 70.7 ps; input ports +3.1 ps"
top-gating-6,2026-12-23,top,8_eco,10.0,,8.4,,0,,,"a gate whose buffers spread over 40 um gets a copy beside each (4 gates, 18 copies); committed as 03ab08a; top DEF c64184c8"
flat-g6,2026-12-23,top,flat,10.1,,8.4,,,,,"flat timing of top-gating-6: 14 of 14 at slow and 7 of 7 at fast; insertion 551.1 ps, skew 111.7 ps, input ports +3.5 ps, in_data[247] +42.6 ps"
top-trial-g6,2026-12-23,top,signoff,4.5,,8.3,,,,,"signoff --only slack,electrical,clocks on top-gating-6: all pass; port skew 26.3 ps, clock slew 50.0 ps"
release-2,2026-12-23,both,signoff,,,,,,,,"make signoff at a4d7aac from an empty build folder (20:17 to 22:14) beside ci-dry-run-12, phase-release-2 and top-release-2: partition SIGNOFF PASS 29 passed; the top's whole run killed by the kernel's out-of-memory killer at its sdc check (anon-rss 19.2 GB); flow and own checks and the six power runs passed; exit 2 at power-tables, whose guard refused half-load windows one core cycle apart (35519.128 and 35518.419 ns)"
ci-dry-run-12,2026-12-23,both,ci,,,,,0,,,"clean clone of a4d7aac with an empty home: .ci/run exit 0 in 27 minutes (20:36 to 21:03) beside release-2; 140 passed; same partition and top DEF files (b167c41d and c64184c8); equiv-phase equiv-top-routed equiv-top EQUIVALENT; scan 8 of 8; flow checks 10 of 10"
phase-release-2,2026-12-23,phase,signoff,16.6,,8.3,,0,61253,24870,"signoff --release -j 4 on the build of release-2 (21:16 to 21:46): SIGNOFF PASS 29 passed"
top-release-2,2026-12-23,top,signoff,4.5,,8.3,,,,,"signoff --release -j 4 on the build of release-2 (20:53 to 21:47): stopped in drc and mutants to free memory after the top's run in release-2 was killed; the 25 checks reported had passed"
top-signoff-8,2026-12-23,top,signoff,4.5,,8.3,,0,41862,245338,"whole top run on the build of release-2 (21:38 to 22:36, 58 minutes at -j 8): SIGNOFF FAIL on record only (cell_area_um2 12606 recorded 13040; excepted_endpoints 4827 recorded 4821; wire_length_um 1.1371e+06 recorded 1.0954e+06) and open mutants 24 of 30; port skew 26.3 ps; clock slew 50.0 ps; ir 1.578% VDD and 1.571% VSS at 556.5 mW; drc on 501 of 2501 windows 0"
top-record-2,2026-12-23,top,signoff,4.5,,8.3,,,,,"signoff --only bench,size,placement,routing,power,slack,constrained,exceptions --record -j 6 on the build of release-2 (22:45 to 23:11): wrote the same top rows as committed in abc1491"
release-2-after,2026-12-23,both,checks,,,,,,,,"make -k ir-maps equiv-top check-scan-top check-flat views check-views on the build of release-2: exit 0; flat insertion 551.1 ps skew 111.7 ps input ports +3.5 ps in_data[247] +42.6 ps hold +8.4 ps FF; views 404 and 620 pins, arcs within 0.55 and 1.37 ps"
release-3,2026-12-24,both,signoff,4.5,,8.3,,0,,,"make signoff at abc1491 from an empty build folder at eight threads (22:45 to 01:15, 150 minutes): partition SIGNOFF PASS 29 passed; top SIGNOFF OPEN 29 passed open mutants (tool row); every own check passed; exit 0 (sign-off verdicts: PASS OPEN); DEF sums b167c41d and c64184c8"
phase-signoff-9,2026-12-23,phase,signoff,16.6,,8.3,,0,61253,24870,"whole partition run within release-3 (16 minutes at -j 8): SIGNOFF PASS 29 passed; every figure equal to the partition run of release-2"
top-signoff-9,2026-12-24,top,signoff,4.5,,8.3,,0,41862,245338,"whole top run within release-3 (54 minutes at -j 8): SIGNOFF OPEN 29 passed open mutants 24 of 30 (survivors 1 12 16 20 23 24); record 23 of 23 on the renewed record; port skew 26.3 ps; clock slew 50.0 ps; ir 1.578% VDD at clkbuf_leaf_27_clk and 1.571% VSS at 556.5 mW; drc on 501 of 2501 windows 0; every figure equal to top-signoff-8"
power-runs-3,2026-12-24,both,checks,,,,,,,,"six power runs by load within release-3 (61 minutes at eight cores each): whole block 379.82 / 204.11 / 24.68 mW at full / half / idle (estimate); cells idle 6.7% and half 53.9% of full; macros enabled 48.66 / 24.47 / 0 of 76; drop at 1.25 x 2.522% VDD and 2.697% VSS; half-load windows of the two levels 0.709 ns apart"
own-checks-7,2026-12-24,both,checks,,,,,,,,"own checks within release-3: flow checks 10 of 10 at both levels (top +3.8 ps setup +8.4 ps hold); equiv-phase equiv-top-routed equiv-top EQUIVALENT; xreset pass; stand-in pass; BIST 76 of 76 and 7 of 7 rounds at both levels; clock gating 96.01% pass; SLVT 19.99%; idle macros 0 of 76; scan 8 of 8 (5872 to 5876 flops; 58.76 us); flat insertion 551.1 ps skew 111.7 ps input ports +3.5 ps in_data[247] +42.6 ps hold +8.4 ps FF; views check pass (arcs within 0.55 and 1.37 ps)"
top-release-3,2026-12-24,top,signoff,4.5,,8.3,,0,,,"signoff --release -j 6 on the build of release-3 (23:42 to 00:51): SIGNOFF FAIL 29 passed failed mutants (an open item fails at the release bars); drc on 501 of 2501 windows 0"
ci-dry-run-13,2026-12-24,both,ci,,,,,0,,,"clean clone of aff5a1f with an empty home: .ci/run exit 0 in 18 minutes (01:24 to 01:42), alone on the machine; 142 passed; same partition and top DEF files (b167c41d and c64184c8); equiv-phase equiv-top-routed equiv-top EQUIVALENT; scan 8 of 8; flow checks 10 of 10 at both levels"
top-repair-1,2026-12-24,top,8_eco,-55.5,-451.7,3.1,,0,83963,,"repaired RTL, first layout: place +32.4 ps, cts -114.5, route -58.7; worst path in_valid to the input queue's entry gate enable through seven levels, since the gate's reset term and in_ready's now differ"
top-repair-2,2026-12-24,top,8_eco,-51.0,,5.9,,,,,"entry gates held open on the undelayed reset: place -99.2 ps on a buffer chain behind tag_src; stopped in the ECO's round 3 at -51.0 ps (drain_delay through the 12-input AND to the register file's gate enables -49.8 ps, in_data to entry_data -51.0)"
top-repair-3,2026-12-24,top,8_eco,-8.7,,8.6,,0,,,"drain_clear registered: place +35.2 ps; ECO ends at -8.7 ps on scan_out[7] from u_csr_port.reg_addr[9], the chain's last flop, 170 um from its port after placement"
top-repair-4,2026-12-24,top,8_eco,-1.8,,9.0,,0,,,"each chain's last flop held beside its scan_out port: 8 of 8 held; ECO ends at -1.8 ps on in_valid to a clone of the input queue's entry gate 1"
top-repair-5,2026-12-24,top,8_eco,10.0,,8.7,,0,,,"entry gates open without in_valid: ECO ends at +10.0 ps; flow check +2.8 ps; flat timing 14 of 14 and 7 of 7 (skew 108.7 ps, insertion 496.5 ps, input ports +2.0 ps)"
top-trial-r1,2026-12-24,top,signoff,-0.5,,,,,,,"signoff --only slack,electrical,clocks on top-repair-5: slack FAIL out_ready to u_out_stream.spare_count[2] -0.494 ps; electrical FAIL out_valid meets logic with no buffer; clocks pass"
top-repair-6,2026-12-24,top,8_eco,10.0,,8.4,,0,,,"ECO reads the routed parasitics before the constraints and buffers every output pin (2 given a buffer); flat skew 107.5 ps, input ports +7.3 ps"
top-trial-r2,2026-12-24,top,signoff,,,,,,,,"signoff --only slack,electrical,clocks on top-repair-6: slack and electrical pass; clocks FAIL 65.598 ps slew at TT on 2 pins behind the inferred gate clockgate$_1014"
top-repair-7,2026-12-24,top,8_eco,10.2,,8.7,,0,,,"a BUFx16f behind a clock gate whose registers' slew is over the limit; flat timing 14 of 14 and 7 of 7 (skew 105.2 ps, insertion 493.1 ps, input ports +8.3 ps)"
top-trial-r3,2026-12-24,top,signoff,4.8,,8.5,,,,,"signoff --only slack,electrical,clocks on top-repair-7: all pass"
phase-signoff-10,2026-12-24,phase,signoff,16.6,,8.3,,0,61582,24870,"whole partition run at -j 6 on the unchanged partition layout with the new bench: SIGNOFF FAIL on record only (bench windows 764 ns earlier, since transfers take 6 csr_clk cycles; new figure bench_csr_transfer_cycles_max)"
top-signoff-10,2026-12-24,top,signoff,,,,,,,,"whole top run --record on top-repair-7, stopped after 17 minutes: placement FAIL, 22 buffers of the repairs inside the chain-tail regions"
top-repair-8,2026-12-24,top,8_eco,10.2,,8.7,,0,,,"chain-tail regions dropped at the ECO's start; same figures as top-repair-7"
phase-signoff-11,2026-12-24,phase,signoff,16.6,,8.3,,0,61582,24870,"whole partition run --record at -j 5: SIGNOFF PASS 28 passed (record written, not compared); renewed the partition's rows of runs/signoff.csv"
top-signoff-11,2026-12-24,top,signoff,4.8,,8.5,,0,42126,245338,"whole top run --record at -j 8 on top-repair-8 (17:04 to 18:03): 27 passed, open mutants 24 of 30 (survivors 1 12 16 20 23 24, as on the release RTL), failed levels: the partition's newest run was a power run, so its power was not counted (top 140.0 mW alone); rows not kept"
phase-signoff-12,2026-12-24,phase,signoff,16.6,,8.3,,0,61582,24870,"whole partition run at -j 6 (18:08 to 18:36) after its power runs: SIGNOFF PASS 29 passed, record 22 of 22 on the renewed rows"
ci-dry-run-14,2026-12-24,both,ci,,,,,0,,,"clean clone of 032b9dd with an empty home: .ci/run exit 0 in 26 minutes (18:16 to 18:42) beside phase-signoff-12 and, from 18:39, top-signoff-12 and the top's power runs; 145 passed; flow checks 12 of 12 at both levels; same partition and top DEF files (b167c41d and 20452141)"
top-signoff-12,2026-12-24,top,signoff,4.8,,8.5,,0,42126,245338,"whole top run --record at -j 8 on top-repair-8 after phase-signoff-12 (18:39 to 19:39): SIGNOFF OPEN 28 passed open mutants 24 of 30 (survivors 1 12 16 20 23 24); levels pass; renewed the top's rows (record not compared); port skew 14.4 ps; clock slew 57.9 ps; ir 1.401% VDD at clkbuf_0__017074_ and 1.571% VSS at 556.1 mW; drc on 501 of 2501 windows 0"
power-runs-4,2026-12-24,both,checks,,,,,,,,"six power runs by load (partition at 6 cores beside top-signoff-11, top at 5 cores beside top-signoff-12): whole block 379.44 / 204.53 / 25.33 mW (estimate); cells idle 6.9% and half 54.2% of full; drop at 1.25 x 2.301% VDD and 2.697% VSS; clock gating 95.98%; SLVT 19.75%; idle macros 0 of 76; both levels' half-load windows the same"
own-checks-8,2026-12-24,both,checks,,,,,,,,"equiv-phase equiv-top-routed equiv-top EQUIVALENT; xreset 4 of 4 and 2 of 2 outputs on RTL and final netlists; scan 8 of 8 at both levels (top 5874 to 5877 flops, 58.77 us); BIST 76 of 76 and 7 of 7 rounds at both levels; mutant stand-in pass"
flat-views-4,2026-12-24,both,checks,4.8,,8.7,,0,,,"check-flat views check-views test on the final layouts: flat 14 of 14 and 7 of 7 (insertion 493.1 ps, skew 105.2 ps, input ports +8.3 ps); flow checks 12 of 12 at both levels; views: pins match at both levels, partition arcs within 0.55 ps, top FAIL csr_rst_n to csr_ack 2.11 ps against 2.07 allowed"
bench-refactor-1,2026-12-24,top,signoff,,,,,,,,"signoff --only design,bench,coverage at 8a33d97 on the refactored bench: 3 passed; bench figures equal to top-signoff-12 (windows 12036 to 23653 ns, busy fraction 0.503, csr_transfer_cycles_max 11); run_bench.sh 12 of 12 on the repair and 10 of 12 on the release RTL (reset_core and slow_core fail); test=reset_csr passes in the four-state simulator"
view-arc-1,2026-12-24,top,views,,,,,,,,"make -f Makefile -f runs/view-arc-1/probe.mk view-arc-probe on the release 1.1 top (DEF 20452141...): Liberty arc csr_rst_n to csr_ack late fall +2.25 to +2.30 ps and late rise +1.36 to +1.41 ps above the routed timing at every table point, early within 0.01 ps; the same tables without derates or path exceptions; cause in the model writer not found; listed as gromwell_deconv.check-views"
ci-dry-run-15,2026-12-24,both,ci,,,,,0,,,"clean clone of 369875c with an empty home: .ci/run exit 0 in 28 minutes; 145 model tests pass; sign-off design, bench and coverage pass at both levels, top mutants open on its pending row as before; early sign-off passes at both levels; flow checks 12 of 12 at both levels; same partition and top DEF files (b167c41d... and 20452141...)"
band-time-1,2026-12-24,top,rtl,,,,,,,,"runs/band-time-1/run.sh on the release 1.1 RTL (8c54311), 709 ps, in_valid and out_ready always high, H = 8: below G max(C, 4) = 9 bands alternate 512 and 533 + (G - 1) max(C, 4) + C cycles for nine configurations; C/K 4/12 and 8/12 back to back (768, 1536); every output beat checked"
ci-dry-run-16,2026-12-24,both,ci,,,,,0,,,"clean clone of 5c2e802 with an empty home: .ci/run exit 0 in 24 minutes; 145 model tests pass; sign-off design, bench and coverage pass at both levels, top mutants open on its pending row as before; early sign-off passes at both levels; flow checks 12 of 12 at both levels; same partition and top DEF files (b167c41d... and 20452141...)"
