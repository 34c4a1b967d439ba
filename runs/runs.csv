run,date,level,stage reached,WNS ps,TNS ps,worst hold ps,overflow,DRC count,cell area um2,commit,note
tile-1,2026-12-20,eq_tile,placement,0.0,0.0,18.4,-,-,2544.9,c3f450a,TAPS 3; 19681 cells; 60.48 um die; SS func ideal clock
top-1,2026-12-20,eq_top,placement,0.0,0.0,-43.4,-,-,4355.3,608930d,30916 cells; 549.5 x 188.2 um; SS func ideal clock; hold not yet repaired
tile-2,2026-12-20,eq_tile,detailed route,0.0,0.0,3.0,0,0,2569.5,uncommitted,placement and clock tree of tile-1 routed on M2-M5 by a scratch script; SS func only; die size kept
tile-3,2026-12-20,eq_tile,GDS and sign-off,0.0,0.0,2.7,0,0,2557.8,uncommitted,exchange registers at their pins on a branch pair; sign-off logic timing layout decks; branch buffer names clash with their nets; flow drop 2.4% VDD 3.7% VSS
tile-4,2026-12-20,eq_tile,detailed route,0.0,0.0,7.0,0,0,-,uncommitted,grid study of six new strap settings; 1.344 um pitch with 0.216 um straps gives 0.39% VDD 0.37% VSS at default activity
tile-5,2026-12-20,eq_tile,whole sign-off,0.0,0.0,9.7,0,0,2577.0,uncommitted,SIGNOFF FAIL on rtl and mutants (read_slang sign extension of a cast bit) and record; 10.0 mW and 0.09% drop on the workload
tile-6,2026-12-20,eq_tile,whole sign-off,0.0,0.0,9.7,0,0,2577.0,uncommitted,SIGNOFF PASS with --record after the casts of b24bfd3; same netlist and layout as tile-5; setup 9.6 ps SS
top-2,2026-12-20,eq_top,clock trees,-14.1,-69.5,-94.7,-,-,4527.3,uncommitted,trunk and H-tree by hand and register trees balanced to the tiles' registers; insertion 469 ps SS; skew 38 ps; hold left for the routed macro
top-3,2026-12-20,eq_top,GDS and views,-1.4,-1.4,9.7,0,0,5079.8,uncommitted,on an abstract of the routed tile with shapes as drawn; 41445 cells; exchange outputs miss at SS
top-4,2026-12-20,eq_top,GDS and views,-14.6,-80.3,2.8,0,592,5143.6,uncommitted,on the tile's published views of 18:46 whose merged M5 shapes cover the pins; 39673 cells; exchange outputs miss at SS
top-sign-2,2026-12-20,eq_top,whole sign-off,3.1,0.0,7.2,-,224,5148.3,uncommitted,SIGNOFF FAIL on routing (224 M5 shorts at the tiles bottom edges) and ir (9.98% VSS) and electrical (113 ports without buffer) and levels; 273.6 mW; 39643 cells
top-5,2026-12-20,eq_top,GDS and views,-8.0,-58.0,10.5,0,593,5178.7,uncommitted,flow of top-sign-4: 10 ps setup margin; port buffers on exchange inputs; no buffer removal after placement; 1.344 um M5 straps; 40301 cells
top-sign-1,2026-12-20,eq_top,whole sign-off,10.2,0.0,1.5,-,224,5143.6,uncommitted,SIGNOFF FAIL on structure and crossings (listed since) and routing and ir (11.2% VSS with the tiles at 0 mW) and electrical (116 ports) and levels; 112.8 mW; 39673 cells
top-sign-3,2026-12-20,eq_top,whole sign-off,-2.1,-3.6,8.3,-,225,5175.3,uncommitted,SIGNOFF FAIL on slack (AXI access logic at SS) and drc (one V6 spacing at u_tile_x2) and routing and ir (8.1% VSS) and electrical (112 exchange outputs) and levels; 273.7 mW; 40211 cells
top-sign-4,2026-12-20,eq_top,whole sign-off,7.9,0.0,9.2,-,225,5178.7,uncommitted,SIGNOFF FAIL on lvs (one M6 short at u_tile_x2's bottom edge); open on routing and ir (8.15% VSS and 4.69% VDD) and electrical (112 exchange outputs) and levels; 273.7 mW; 40301 cells
tile-7,2026-12-21,eq_tile,whole sign-off,0.0,0.0,12.1,0,0,2580.7,6a5583c,SIGNOFF PASS with --record; exchange outputs padded by one delay cell and mended on the routed tile; abstract with shapes as drawn; setup 12.0 ps SS; 10.09 mW; 20710 cells
tile-8,2026-12-21,eq_tile,whole sign-off,0.0,0.0,10.6,0,0,2579.5,adcc5b3,SIGNOFF PASS with --record; exchange outputs mended to half the hold margin (34 HB1 cells); edge-detail abstract; setup 13.2 ps SS; 10.08 mW; 20689 cells
top-6,2026-12-21,eq_top,GDS,5.9,0.0,10.8,0,0,-,adcc5b3,new M8/M9 mesh from the bumps and memory straps; port buffers on the 112 exchange outputs; hold padding trimmed on setup misses; flow estimate of the drop 1.14% VDD 1.20% VSS
top-7,2026-12-21,eq_top,GDS and views,-4.6,-,1.1,0,0,5241.9,ec2be8c,tile abstract with the pins' own metal in the pins; flow timer reads the exchange outputs -4.6 ps at SS; flat timing met (+4.0 ps SS setup)
top-8,2026-12-21,eq_top,GDS and views,-10.9,-,11.5,0,0,5241.9,31ae5d4,hold repaired again after the trim; 45016 cells; insertion 467.6 ps SS; skew 38.8 ps; flow timer's -10.9 ps on the exchange outputs is pending
top-sign-5,2026-12-21,eq_top,whole sign-off (stopped),-,-,-,-,-,-,18e8428,"on the first new grid with the M9 pitch snapped: electrical, lvs, slack, drc and mutants pass; ir fails because bump points fall off the snapped M9 straps; the routing check of the drawn-shape abstract ran over an hour and was stopped"
top-sign-6,2026-12-21,eq_top,whole sign-off (stopped),-,-,-,-,-,-,adcc5b3,ir passes at 1.07% VDD and 1.05% VSS; slack passes; routing finds 1197 end-of-line markers at the tiles' pins in its first slice; stopped before drc
top-sign-7,2026-12-21,eq_top,whole sign-off (stopped),-,-,-3.6,-,-,-,ec2be8c,no marker at a tile pin; 76 markers on top nets in three slices; hold -3.6 ps at FF from reset into the AXI slave; stopped for top-8
top-sign-9,2026-12-21,eq_top,whole sign-off,11.2,0.0,7.2,-,105,5241.9,31ae5d4,SIGNOFF FAIL on drc only: 105 V4 spacing markers at the tiles' bottom edges (209 of 1045 windows); routing 0 markers (its row in the pending list was stale); 27 checks pass including lvs ir electrical slack levels; drop 1.07% VDD 1.05% VSS; 272.6 mW; recorded
top-9,2026-12-21,eq_top,GDS and views,-9.5,-,11.6,0,0,-,15136f9,abstract with the tile's V1 to V4 cuts within 2 um of its outline as blockages; router 0 markers; flat timing -6.7 ps at SS on 14 exchange outputs of u_tile_y0 behind an HB1 and a BUFx2 of the hold repair
top-sign-9-drc,2026-12-21,eq_top,sign-off drc alone,-,-,-,-,0,-,15136f9,on top-9: no V4 spacing marker in 209 of 1045 windows; the check failed only on its stale pending row
top-10,2026-12-21,eq_top,GDS,0.7,-,1.4,0,0,-,-,exchange output nets kept out of every repair and mended to the hold margin in the repair session: no output was padded; the one-corner report read 1.4 ps at FF on xl_dout[21] and flat timing -1.6 ps (the repair session's reference register read 12.1 ps); not committed as such
top-11,2026-12-21,eq_top,GDS and views,-9.0,-,9.3,0,0,5240.2,a4b4e4f,exchange outputs mended to 25 ps in the repair session while setup at SS keeps 60 ps: 38 BUFx2 on the lower row; 44980 cells; flat timing setup +0.7 ps SS hold +11.2 ps FF; insertion 466.9 ps SS; skew 38.0 ps
top-sign-10,2026-12-21,eq_top,whole sign-off (stopped),-,-,-,-,0,-,a4b4e4f,on top-11 with the pending list read before the drc row was removed: drc found no judged marker and failed only on that stale row; stopped before its routing check for a fresh run on the same layout
top-sign-11,2026-12-21,eq_top,whole sign-off,10.6,0.0,7.3,-,0,5240.2,a4b4e4f,SIGNOFF PASS on top-11: 29 checks pass; drc 0 judged markers in 209 of 1045 windows; routing 0 markers; drop 1.07% VDD 1.05% VSS; 272.6 mW; skew 39.7 ps; recorded
signoff-clean-1,2026-12-21,both,make signoff from a clean clone,10.6,0.0,7.3,-,0,5240.2,a2f05d8,"tile built and whole sign-off PASS (DEF equal to tile-8); macro synthesis stopped on the missing abstract prerequisite at 648fcfb; continued at a2f05d8 in the same build: macro flow equal to top-11 byte for byte, whole sign-off PASS (30 checks), flat timing identical, own checks pass but the model comparison (two listed arcs)"
models-1,2026-12-21,both,timing views on tile-8 and top-11,-,-,-,-,-,-,feedbaa,"tile's hold arc cfg_train_len[3]: the router's timer takes 14.4 ps off OAI32xp33 _35792_ B1 to Y for inputs switching together (24.9 ps against 38.5 ps in the open timer and 38.6 ps from the tables); views by the open timer: 763 of 980 arcs beyond 10 ps; views with inputs timed one by one: worst 1.90 ps at SS"
tile-9,2026-12-21,eq_tile,whole sign-off,0.0,0.0,10.3,0,0,2588.4,00230ee,"one reference register for all corners; SIGNOFF PASS setup +10.6 ps SS; model comparison worst 5.37 ps SS"
top-12,2026-12-21,eq_top,GDS and views,6.4,-,6.0,0,0,-,00230ee,"one reference register; right-edge exchange outputs left at 6.0 ps hold FF with 55 ps setup SS by the 60 ps setup floor of their padding"
top-13,2026-12-21,eq_top,sign-off timing group,10.5,0.0,9.1,0,0,-,5b21df6,"setup floor 40 ps: flow hold +11.3 ps FF; model comparison worst 1.56 ps; sign-off sdc FAIL: reference register 4.8 ps from the mean at TT"
tile-10,2026-12-21,eq_tile,GDS,-3.5,-4.3,32.5,0,0,-,5b21df6,"register a corner, the first corner's in repair sessions: tap_wdata[10] behind two hold cells 3.5 ps short at SS"
tile-11,2026-12-21,eq_tile,GDS,0.6,0.0,2.6,0,0,-,5b21df6,"all-corner register in repair sessions: exchange outputs read 2.6 ps of hold at FF after padding to 5 ps"
tile-12,2026-12-21,eq_tile,whole sign-off,0.0,0.0,11.2,0,0,2582.0,5b21df6,"exchange outputs padded to 8 ps: SIGNOFF PASS setup +5.9 ps SS hold +11.2 ps FF"
top-14,2026-12-21,eq_top,sign-off timing group,17.2,0.0,7.0,0,0,-,5b21df6,"sign-off sdc FAIL: corner registers 4.7 ps from the mean at SS once the layout followed them; sign-off reads exchange outputs 25 to 42 ps better than every flow timer on the same registers"
tile-13,2026-12-21,eq_tile,sign-off timing group,10.0,0.0,12.5,0,0,2585.5,2a16fb9,"layout stages count from the all-corner register: setup +10.0 ps SS hold +12.5 ps FF; model comparison worst 3.11 ps"
top-15,2026-12-21,eq_top,GDS and views,-1.2,-1.4,10.3,0,0,-,2a16fb9,"flat timing: clk to aclk -0.1 ps at SS behind five HB1 cells with 55 ps of hold at FF"
top-16,2026-12-21,eq_top,GDS and views,-1.2,-1.3,10.3,0,0,-,2a16fb9,"padding trim down to BUFx2: crossing +1.0 ps; xl_dout[29] -1.2 ps behind an HB2 that the last hold repair made of its BUFx2"
top-17,2026-12-21,eq_top,GDS and views,-3.4,-3.6,10.4,0,0,-,2a16fb9,"exchange output padding kept as placed; the last hold repair padded 274 ends that met hold narrowly and a crossing read -3.4 ps"
top-18,2026-12-21,eq_top,sign-off timing group,12.1,0.0,7.1,0,0,-,2a16fb9,"second trim after the last hold repair: flat setup +0.8 ps SS; sdc FAIL at FF with the corner registers of top-14 (top18-timing), PASS with those found on its own parasitics (top18b-timing)"
top-19,2026-12-21,eq_top,sign-off timing group,12.1,0.0,7.8,0,0,-,fea96b4,"second trim 2 ps above the hold margin: sdc and clocks pass; flat setup +4.2 ps SS hold +10.3 ps FF; crossings +5.8 and +11.5 ps; model comparison worst 2.14 ps"
tile-sign-13,2026-12-21,eq_tile,whole sign-off,10.0,0.0,12.5,0,0,2585.5,fea96b4,"in signoff-clean-2: SIGNOFF PASS, 27 checks; drop 0.081% VDD 0.079% VSS; 10.14 mW; die 3,657.8 um2 goal met; recorded"
tile-release-13,2026-12-21,eq_tile,release sign-off,10.0,0.0,12.5,0,0,2585.5,fea96b4,"on the build of signoff-clean-2: SIGNOFF PASS, 28 checks, record compared"
top-sign-19,2026-12-21,eq_top,whole sign-off,12.1,0.0,7.8,-,0,5269.8,fea96b4,"in signoff-clean-2: SIGNOFF PASS, 29 checks; drc 0 judged markers in 209 of 1045 windows; routing 0; drop 1.08% VDD 1.05% VSS; 272.7 mW; skew 38.1 ps; die 103,411 um2 goal met; recorded"
signoff-clean-2,2026-12-21,both,make signoff from a clean clone,12.1,0.0,7.8,-,0,5269.8,fea96b4,"fresh clone, empty HOME and build, both record options, exit 0 after 3 h 18 min: DEFs equal to tile-13 and top-19; SIGNOFF PASS at both levels (tile 27 checks, macro 29); flat timing, model comparison (worst 3.11 ps), reference, reset, SLVT 17.00% all levels, pins and scan pass"
tile-release-14,2026-12-21,eq_tile,release sign-off,10.0,0.0,12.5,0,0,2585.5,e1ef8a5,"make release on the build of signoff-clean-2: SIGNOFF PASS, 28 checks, record compared"
handoff-1,2026-12-21,eq_top,hand-off views,-,-,-,-,-,-,e1ef8a5,"make handoff on the build of signoff-clean-2, clean tree: 18 files and manifest; lef abstract and pin match PASS, gds cells FAIL (memories empty in the kit); sdc match PASS at 0.0 ps in func and shift at SS and FF, bad SDC rejected; balancing 434.0 / 329.1 / 274.9 ps; model comparison of the views PASS (macro worst 2.14 ps, tile 3.11)"
tile-sign-13b,2026-12-21,eq_tile,whole sign-off,10.0,0.0,12.5,0,0,2585.5,e1ef8a5,"in signoff-clean-3: SIGNOFF PASS, 27 checks (lock not applicable: it ran before the lock was in reach); record 18 of 18 equal"
tile-release-15,2026-12-21,eq_tile,release sign-off,10.0,0.0,12.5,0,0,2585.5,e1ef8a5,"on the build of signoff-clean-3, 6 jobs, beside the macro's flow: SIGNOFF PASS, 28 checks, record 18 of 18 equal"
top-sign-19b,2026-12-21,eq_top,whole sign-off,12.1,0.0,7.8,-,0,5269.8,e1ef8a5,"in signoff-clean-3: SIGNOFF PASS, 30 checks with the lock; drc 0 judged markers in 209 of 1045 windows; routing 0; mutants 96.7% and 85.0%; record 19 of 19 equal"
top-release-1,2026-12-21,eq_top,release sign-off,12.1,0.0,7.8,-,0,5269.8,e1ef8a5,"on the build of signoff-clean-3, 7 jobs, beside top-sign-19b: SIGNOFF PASS, 30 checks, record 19 of 19 equal; drc 0 judged markers in 209 of 1045 windows"
signoff-clean-3,2026-12-21,both,make signoff from a clean clone,12.1,0.0,7.8,-,0,5269.8,e1ef8a5,"fresh clone, empty HOME and build, no record option, exit 0 after 3 h 40 min with the release runs beside it: SIGNOFF PASS at both levels (tile 27, macro 30), records equal; flat timing, model comparison (worst 3.11 ps), reference, reset, SLVT 17.00% all levels, pins and scan pass"
handoff-2,2026-12-21,eq_top,hand-off views,-,-,-,-,-,-,e1ef8a5,"make handoff on the build of signoff-clean-3, clean tree: 18 files and manifest; lef abstract and pin match PASS, gds cells FAIL (memories empty in the kit); sdc match PASS at 0.0 ps in func and shift at SS and FF, bad SDC rejected; balancing 434.0 / 329.1 / 274.9 ps"
rebuild-1,2026-12-22,both,flow to GDS and views,-,-,-,0,0,-,e1ef8a5,"fresh clone of e1ef8a5, empty build: both levels' flow through GDS and views, hand-off handoff-3; tile DEF sha256 846e6aca..., macro DEF 8d9aa548..."
tile-sign-13c,2026-12-22,eq_tile,whole sign-off,10.0,0.0,12.5,0,0,2585.5,e1ef8a5,"on rebuild-1: SIGNOFF PASS, 28 checks with the lock; record 18 of 18 equal; rtl 7485 of 7958 compare points proved, 473 in u_back_rotate on random cycles; equiv proved"
top-equiv-1,2026-12-22,eq_top,equiv and rtl checks,-,-,-,-,-,-,e1ef8a5,"on rebuild-1, the two checks alone: both proved in full at the macro's level, tiles and memories at their pins"
handoff-3,2026-12-22,eq_top,hand-off views,-,-,-,-,-,-,e1ef8a5,"make handoff on rebuild-1, clean tree: 18 files and manifest, kept as runs/release_1_manifest.txt; lef abstract and pin match PASS, gds cells FAIL (memories empty in the kit)"
phase-error-1,2026-12-22,eq_tile,bench and model test,-,-,-,-,-,-,e1ef8a5,"release 1.0 sources with the phase error test patch: the new run fails on all 16 tiles, means -5.46 to -6.46 phase steps against 1.0, model and RTL equal; the 11 earlier runs pass"
eco-1,2026-12-22,eq_tile,phase loop ECO,-280.5,-13073.0,3.9,-,-,-,-,"first RTL (18- and 24-bit accumulators), cones of the changed registers rebuilt from synthesis: 467 new cells; setup -280 ps at SS on new adder and reset paths"
eco-2,2026-12-22,eq_tile,phase loop ECO,-101.0,-1775.2,32.2,-,-,-,-,"registered carries, nets paired by their values under random states: 95 new cells; new loads slow 1.0 paths"
eco-3,2026-12-22,eq_tile,phase loop ECO,-186.9,-11161.5,9.1,-,-,-,-,"carry of the frequency fraction a symbol late; 35 new flops hung on one clock leaf"
eco-4,2026-12-22,eq_tile,phase loop ECO,-2.4,-3.3,32.2,-,-,-,-,"at most two new flops per ungated leaf, routed nets isolated by a buffer, repair of new logic only with a 40 ps aim"
eco-5,2026-12-22,eq_tile,phase loop ECO,1.7,0.0,5.6,-,0,-,-,"Vt swaps of routed cells on extracted wires, sizes kept (size changes had left 17 router markers); macro trace found 10 shorts into the tiles, where the ECO moved wires in the abstract's band"
eco-6,2026-12-22,eq_tile,phase loop ECO,3.8,0.0,5.6,-,0,2617.7,85bd12c,"every routed net with wires in the band fixed for the router: macro trace clean; 24 abstract shapes of two nets still differ; flow setup +3.8 ps SS, hold +5.6 ps FF"
signoff-clean-4,2026-12-22,both,make signoff from a clean clone,-,-,-,-,-,-,b7da289,"stopped by a machine stop before it ended; nothing of it is used"
signoff-clean-5,2026-12-22,both,make signoff from a clean clone,7.4,0.0,12.4,-,0,2617.7,b7da289,"fresh clone, empty HOME and build: exit 0 after 1 h 40 min, SIGNOFF PASS at both levels; its build was lost at a machine stop before its reports were kept, so no figure of it is used; repeated as signoff-clean-6"
signoff-clean-6,2026-12-22,both,make signoff from a clean clone,7.4,0.0,12.4,-,0,2617.7,fe07c01,"fresh clone, empty HOME and build, both record options, 8 jobs: exit 0 after 1 h 41 min; fault on 1.0 RTL only; ECO equivalence and layout difference PASS; SIGNOFF PASS at both levels (tile 28 checks, macro 29); flat timing, model comparison (worst 2.92 ps), reference, reset, SLVT 17.43% all levels, pins, scan and abstract check pass"
phase-error-2,2026-12-22,eq_tile,bench test,-,-,-,-,-,-,fe07c01,"bench run phase_error in tile-sign-eco-1 and top-sign-eco-1 on the 1.1 RTL: every tile's mean settled phase error -0.03 to +0.07 step, spread 30.5 to 32.1; pass"
tile-sign-eco-1,2026-12-22,eq_tile,whole sign-off,7.4,0.0,12.4,0,0,2617.7,fe07c01,"in signoff-clean-6: SIGNOFF PASS, 28 checks with the lock and frozen; drop 0.085% VDD 0.079% VSS; 10.36 mW; drc 0 judged in 36 of 49 windows; rtl 481 of 8063 points on random cycles, equiv proved; recorded"
top-sign-eco-1,2026-12-22,eq_top,whole sign-off,15.0,0.0,7.8,-,0,5269.8,fe07c01,"in signoff-clean-6: SIGNOFF PASS, 29 checks with the lock; drc 0 judged markers in 209 of 1045 windows; routing 0; lvs PASS; drop 1.08% VDD 1.05% VSS; 272.67 mW; skew 38.2 ps; recorded"
tile-release-eco-1,2026-12-22,eq_tile,release sign-off,7.4,0.0,12.4,0,0,2617.7,fe07c01,"make release on the build of signoff-clean-6, 8 jobs: SIGNOFF PASS, 29 checks with the lock, record 18 of 18 equal"
top-release-eco-1,2026-12-22,eq_top,release sign-off,15.0,0.0,7.8,-,0,5269.8,fe07c01,"make release on the build of signoff-clean-6, 8 jobs: SIGNOFF PASS, 30 checks, record 19 of 19 equal; drc 0 judged markers in 209 of 1045 windows; routing 0"
top-drc-seed-1,2026-12-22,eq_top,drc only,-,-,-,-,0,-,fe07c01,"signoff run --only drc --seed 1 -j 3 on the build of signoff-clean-6: drc PASS, 0 judged markers in 209 of 1045 windows (SIGNOFF PARTIAL, as --only gives)"
top-drc-seed-2,2026-12-22,eq_top,drc only,-,-,-,-,0,-,fe07c01,"signoff run --only drc --seed 2 -j 3 on the build of signoff-clean-6: drc PASS, 0 judged markers in 209 of 1045 windows (SIGNOFF PARTIAL, as --only gives)"
handoff-4,2026-12-22,eq_top,hand-off views,-,-,-,-,-,-,fe07c01,"make handoff of release 1.1 on the build of signoff-clean-6 after the release runs, clean tree: 18 files and manifest (kept as runs/release_1_1_manifest.txt); lef abstract and pin match PASS, gds cells FAIL (memories empty in the kit); make handoff-diff PASS against release 1.0, bad manifest rejected; balancing 434.0 / 329.1 / 274.9 ps; make handoff-check-sdc with BUILD=build/eco/view (at 9ee5026, no input changed): sdc match PASS at 0.0 ps in func and shift at SS and FF, bad SDC rejected"
handoff-5,2026-12-22,eq_top,hand-off views,-,-,-,-,-,-,fe07c01,"make handoff-1.0 on the build of signoff-clean-6 after handoff-4, clean tree: matches runs/release_1_manifest.txt in 15 of 18 files; GDS differs by its write date (equal size), func_TT and shift_TT SDCs at equal size; the six 1.1 SDCs differ from these only in the header path and, at SS and FF, the order of two equal derate lines"
eco-7,2026-12-23,eq_tile,phase loop ECO,-,-,-,-,-,-,-,"1.1 stage on the 11-bit frequency fraction: 45 registers rebuilt, 44 new flops; the search for a clock leaf reached the dont_touch net clock_exchange_left and the database refused the connection"
eco-8,2026-12-23,eq_tile,phase loop ECO,-1.8,-1.8,5.8,-,0,-,-,"dont_touch clock leaves skipped; final setup -1.8 ps at SS on a 1.0 path from tap_addr[0] to u_tap_bank.tap_rdata[14], slowed by the rerouted wires of net958 (data path +7.4 ps)"
eco-9,2026-12-23,eq_tile,phase loop ECO,-0.4,-0.4,5.7,-,0,-,-,"SLVT twin for every cell of the setup paths short of 8 ps at SS, flops included: the same path at -0.4 ps, its fixed port buffer input958 left at LVT"
eco-10,2026-12-23,eq_tile,phase loop ECO,-,-,-,-,-,-,-,"the same pass with the fixed port buffers included: the database refused a master change of the dont_touch instance input958"
eco-11,2026-12-23,eq_tile,phase loop ECO,5.7,0.0,5.7,-,0,2627.9,a8caee0,"dont_touch lifted around each change: setup +5.7 ps at SS; the clock gate of tap group 3 took SLVT, so its registers' clock moved 12.5 ps earlier (tile register clock range 133.3 to 165.1 ps at SS, flat skew 74.5 ps)"
eco-12,2026-12-23,eq_tile,phase loop ECO,5.7,0.0,5.8,-,0,2627.9,9f7be72,"clock gates keep their Vt: setup +5.7 ps at SS, hold +5.8 ps at FF (flow report); register clock range 148.4 to 165.0 ps at SS; 338 logic cells added, 4 removed, 41 routed cells to another Vt, 0 moved or resized; equivalence and layout difference pass"
loop-probe-1,2026-12-23,eq_tile,model runs,-,-,-,-,-,-,-,"the 1.2 model on the settle line (QPSK and 16QAM, offset 0.77, 30 dB, seed 3): at mu_freq 0 and 1 every mu_phase from 0 to 15 leaves the loop unlocked (spread 256 to 296 steps in QPSK, 183 to 185 in 16QAM); at mu_freq 2 16QAM locks on some tiles only; QPSK settles from mu_freq 2 and 16QAM from 3 at mu_phase 4 or 5"
loop-probe-2,2026-12-23,eq_tile,model runs,-,-,-,-,-,-,-,"the 1.2 model at mu_freq 15 with one carrier at offset 0 (30 dB, six draws): in 16QAM the tiles of that carrier settled -1.38 steps off at mu_phase 7 and -1.24 at mu_phase 8 in one draw of six (seed 5), over 18000 symbols; carriers with an offset of 0.01 or more stayed within 0.6 step; QPSK within 0.6 step in all draws"
signoff-clean-7,2026-12-23,both,make signoff from a clean clone,13.2,0.0,6.8,-,0,2627.9,6e60f8f,"fresh clone, empty HOME and build, both record options, 8 jobs: exit 2 after 3 h 43 min, on make eco-abstract alone (a new M5 region of the tile abstract 0.024 um from macro net net2221 over u_tile_x1, and SLVTN/SLVTP regions not judged); faults on 1.0 and 1.1, ECO equivalence and layout difference PASS; SIGNOFF PASS at both levels; flat timing, model comparison (worst 3.60 ps), reference, reset, SLVT 17.62% all levels, pins, scan pass"
tile-sign-eco-2,2026-12-23,eq_tile,whole sign-off,13.2,0.0,6.8,0,0,2627.9,6e60f8f,"in signoff-clean-7: SIGNOFF PASS, 28 checks with the lock and frozen; drop 0.081% VDD 0.079% VSS; 10.39 mW; drc 0 judged in 36 of 49 windows; mutants 93.3% and 95.0% (survivors theta[8] live read, back rotation sum bit 7, remaining bit 11); rtl 481 of 8090 points on random cycles, equiv proved; recorded"
top-sign-eco-2,2026-12-23,eq_top,whole sign-off,14.0,0.0,7.8,-,0,5269.8,6e60f8f,"in signoff-clean-7: SIGNOFF PASS, 29 checks with the lock; power 277.53 mW with each tile at its own run's 10.39 mW; drop 1.08% VDD 1.06% VSS; drc 0 judged markers in 209 of 1045 windows; routing 0 (check 10314 s); skew 38.4 ps; mutants 96.7% and 85.0%; recorded"
phase-error-3,2026-12-23,eq_tile,bench,-,-,-,-,-,-,6e60f8f,"bench run phase_error of tile-sign-eco-2 (cases cfo and the four settle cases), every tile mean: cfo -0.03..+0.07, settle_qpsk_low -0.01..+0.01, settle_qpsk_high -0.24..+0.35, settle_qam16_low -0.47..+0.30, settle_qam16_high -0.35..+0.19 steps; the 1.1 RTL figures (-42.80..+25.45 and -20.80..+18.90 at mu_freq 15) come from the earlier, interrupted run of the same commit, since eco-fault-1-1-bad overwrites the logs of eco-fault-1-1"
tile-release-eco-2,2026-12-23,eq_tile,release sign-off,13.2,0.0,6.8,0,0,2627.9,6e60f8f,"signoff run --release -j 4 on the build of signoff-clean-7: SIGNOFF PASS, 29 checks, record 18 of 18 equal"
top-drc-seed-3,2026-12-23,eq_top,drc only,-,-,-,-,0,-,6e60f8f,"signoff run --only drc --seed 1 -j 3 on the build of signoff-clean-7: drc PASS, 0 judged markers in 209 of 1045 windows (SIGNOFF PARTIAL, as --only gives)"
top-drc-seed-4,2026-12-23,eq_top,drc only,-,-,-,-,0,-,6e60f8f,"signoff run --only drc --seed 2 -j 3 on the build of signoff-clean-7: drc PASS, 0 judged markers in 209 of 1045 windows (SIGNOFF PARTIAL, as --only gives)"
ci-check-1,2026-12-23,both,test command,-,-,-,-,-,-,6e60f8f,".ci/run in a fresh clone with an empty HOME: exit 0 after 55 min"
eco-13,2026-12-23,eq_tile,phase loop ECO,5.1,-,5.7,-,3,-,-,"trial on a copy of the build of signoff-clean-7: M5 blockage over the whole 2 um band for the ECO's routing: 406 shorts of the tile's own M5 wires with the blockage, the router stalled and left 3 violations; band cells kept their Vt; not committed"
eco-14,2026-12-23,eq_tile,phase loop ECO,-3.4,-,5.8,-,0,2627.9,-,"trial: blockages on the 2680 free M5 tracks of the band only, band cells keep their Vt: 0 router violations, but rst_n to the enable of u_tap_bank.g_gate[3]'s clock gate at -3.4 ps SS, since input924 stayed LVT and the router moved the 1.0 wire from _20022_ to the gate (8.0 against 1.0's 7.1 fF); not committed"
eco-15,2026-12-23,eq_tile,phase loop ECO,6.2,0.0,5.4,-,0,2627.9,6e0e23d,"free M5 tracks of the band blocked, band cells keep their Vt, 381 nets of 1.0 setup paths within 20 ps at SS fixed for the router: setup +6.2 ps SS, hold +5.4 ps FF (flow report), 0 router violations, 60 cells to a faster Vt; make eco-abstract PASS (no new M5 region, no implant change; nearest macro shapes 0.463 um M3, 0.456 um M4)"
eco-16,2026-12-23,eq_tile,phase loop ECO,2.7,0.0,6.6,-,0,2627.9,38ce134,"as eco-15, and every clock net that keeps its wire (75 besides the band's) fixed for the router: only the 22 clock nets that gained flops have new wires (eco-15: 35, the root among them); setup +2.7 ps SS (tap_addr[2] to u_phase_loop.theta_fraction[2]), hold +6.6 ps FF (flow report), 0 router violations, 75 cells to a faster Vt; tile mean insertion 155.5 ps SS; make eco-abstract PASS"
loop-probe-3,2026-12-23,eq_tile,model runs,-,-,-,-,-,-,-,"the 1.2 model on the settle line in 16QAM at mu_freq 15, mu_phase 7, every carrier at offset 0 (30 dB): the settled mean error is a standing bias set by the start phase, not wander (seed 0: -1.718 step at every window length from 2k to 324k symbols, spread 0.14 at 18k); period about 48 steps, up to 2.65 steps within about 100 steps of an I or Q axis, within 0.4 at 128 or more; 2 of 12 draws beyond 1 step (-1.75, -1.23); split of the error: rounding of the soft output rnd(p, 10) -3.90 step (inner points -9.56), the table rnd(theta, 2) a shared rotation that the loop absorbs, no detector dead zone; QPSK and offsets of 0.002 step per symbol or more within the bar"
eco-17,2026-12-23,eq_tile,phase loop ECO,2.7,0.0,1.1,-,0,-,ad352fe,"as eco-16, and the 56 exchange output registers take their SLVT twin: eco-16 missed flat setup at SS by 0.1 ps (u_tile_y7 xr_dout[13] to xr_dout[41], launch clock 486.5 ps against 482.3 in 1.0, from the new wires' coupling on the tile's clock nets); now flat setup +5.8 ps SS (the aclk crossing), flat hold +8.0 ps FF, abutted +116.8 ps setup SS and +119.4 ps hold FF; tile flow report setup +2.7 ps SS, hold +1.1 ps FF (exchange output xl_dout[12]); sign-off slack group on the tile (tile-slack-trial) setup +7.6 ps, hold +6.9 ps; eco-abstract PASS"
ci-check-2,2026-12-23,both,test command,-,-,-,-,-,-,ad352fe,".ci/run in a fresh clone with an empty HOME: exit 0 after 62 min, the mutant proof and its bad input among the targets"
tile-sign-eco-3,2026-12-23,eq_tile,whole sign-off,6.3,0.0,6.9,0,0,2627.9,ad352fe,"in signoff-clean-8: SIGNOFF FAIL on sdc alone (27 passed): the per-corner reference registers named on the 1.0 tile lay 1.76 ps from the ECO'd tile's mean clock arrival at TT; mutants 93.3% (back rotation bit 7 left a survivor); recorded, kept as eq_tile_eco_record_ad352fe"
tile-sign-eco-4,2026-12-23,eq_tile,whole sign-off,6.3,0.0,6.9,0,0,2627.9,1b3e4d3,"signoff run -j 4 --record from a clone of 1b3e4d3 on the build of signoff-clean-8 (views byte-identical): SIGNOFF PASS, 28 checks with the lock and frozen; sdc 20 of 20; 10.43 mW; drop 0.083% VDD 0.080% VSS; drc 0 judged in 36 of 49 windows; mutants 96.7% and 95.0% (survivors theta[8] live read, remaining bit 11; bit 7 proved equivalent); moved by hand into eq_tile_eco_record while top-sign-eco-3 ran, after its levels check had read the failing run"
phase-error-4,2026-12-23,eq_tile,bench,-,-,-,-,-,-,1b3e4d3,"bench run phase_error of tile-sign-eco-4, every tile mean: cfo -0.03..+0.07, settle_qpsk_low -0.01..+0.01, settle_qpsk_high -0.24..+0.35, settle_qam16_low -0.47..+0.30, settle_qam16_high -0.35..+0.19 steps (RTL and bench as in phase-error-3)"
own-checks-1-2,2026-12-23,both,own checks,-,-,-,-,-,-,1b3e4d3,"make eco-checks eco-abstract eco-abstract-bad check-mutant-back-rotate check-mutant-back-rotate-bad at 1b3e4d3 on a copy of the build of signoff-clean-8: all pass; models tile 3.40/3.81/1.90 ps, macro 2.38/1.86/1.58 ps; reference within 0.01 ps; SLVT tile 18.88%, top 11.13%, all levels 17.96%; pins 56 and 112; scan 4 chains 2666 flops, 36 chains 48455 flops; abstract band PASS (M3 0.463 um, M4 0.456 um)"
handoff-1-2,2026-12-23,eq_top,hand-off,-,-,-,-,-,-,1b3e4d3,"make handoff with a clean tree on the copy of the build: 18 files and manifest (runs/release_1_2_manifest.txt), exit 2 on gds cells alone (the memories' empty cells); make handoff-diff PASS 0 faults against release 1.0, bad input rejected"
top-drc-seed-5,2026-12-23,eq_top,drc only,-,-,-,-,0,-,ad352fe,"signoff run --only drc --seed 1 -j 3 on the trial build whose tile DEF and views are byte-identical to signoff-clean-8's: drc PASS, 0 judged markers in 209 of 1045 windows (SIGNOFF PARTIAL, as --only gives)"
top-drc-seed-6,2026-12-23,eq_top,drc only,-,-,-,-,0,-,ad352fe,"signoff run --only drc --seed 2 -j 3 on the same trial build: drc PASS, 0 judged markers in 209 of 1045 windows (SIGNOFF PARTIAL)"
tile-release-eco-3,2026-12-23,eq_tile,release sign-off,6.3,0.0,6.9,0,0,2627.9,1b3e4d3,"signoff run --release -j 4 from the clone of 1b3e4d3 on the build of signoff-clean-8: SIGNOFF PASS, 29 checks, record 18 of 18 equal"
signoff-clean-8,2026-12-23,both,make signoff from a clean clone,16.8,0.0,7.8,-,0,2627.9,ad352fe,"fresh clone, empty HOME and build, both record options, 8 jobs: exit 2 after 4 h 6 min, on the tile's sign-off (sdc, stale per-corner reference registers), the macro's sign-off (levels, reading the tile's FAIL) and check-reference (same registers); faults on 1.0 and 1.1, ECO equivalence, layout difference (117 cells to another Vt), flat timing (setup +5.8 ps SS, hold +8.0 ps FF), clock reports, models, reset, SLVT, pins, scan, abstract band and the mutant proof pass"
top-sign-eco-3,2026-12-23,eq_top,whole sign-off,16.8,0.0,7.8,-,0,5269.8,ad352fe,"in signoff-clean-8: SIGNOFF FAIL on levels alone (28 passed), which read the tile's failing tile-sign-eco-3 at its start; power 278.12 mW with each tile at its own run's 10.43 mW; drop 1.08% VDD 1.06% VSS; drc 0 judged markers in 209 of 1045 windows; routing 0 (check 10096 s); skew 38.4 ps; coverage 98.5% and 97.5%; mutants 96.7% and 85.0%; recorded"
top-levels-1-2,2026-12-23,eq_top,levels only,-,-,-,-,-,-,1b3e4d3,"signoff run --only levels from the clone of 1b3e4d3 on the build of signoff-clean-8: levels PASS on the tile's tile-sign-eco-4 (SIGNOFF PARTIAL, as --only gives)"
loop-probe-4,2026-12-23,eq_tile,model runs,-,-,-,-,-,-,92944bd,"the 1.2 model on the settle line (30 dB, no ISI, crosstalk or skew, training 2048) at 1 to 12 draws a setting: 16QAM adaptation off mu_phase 5 mu_freq 8 with start phases within 0.2 rad of an axis: offset 0 31 of 64 tile means beyond 1 step (-2.32..+2.65), 0.002 step per symbol within 0.99, 0.005 within 0.36, 0.01 and 0.02 within 0.27; random start phase at offset 0 1 draw of 12 beyond (-2.31..-1.91); adaptation on mu_phase 7 mu_freq 15 near an axis within 0.86 (64 tiles); QPSK near an axis within 0.36; 16QAM adaptation on offset 0.77 over 9000 symbols: mu_phase 4 mu_freq 3 15 of 64 beyond (-2.92..+3.52), mu_freq 4 1 of 64, 5 5 of 192, 6 1 of 128, 8 1 of 128; over 200000 symbols mu_freq 3 4 of 32 beyond (-1.06..+1.37), 4 to 8 within 0.32; mu_phase 5 mu_freq 3 to 5 0 of 512 (within 0.75); adaptation off mu_phase 4 mu_freq 3 within 0.45; QPSK adaptation on mu_phase 4 mu_freq 2 within 0.10"
ci-check-3,2026-12-23,both,test command,-,-,-,-,-,-,cdc0122,".ci/run in a fresh clone with an empty HOME: exit 0 after 32 min; the bad inputs of every own check rejected"
signoff-clean-9,2026-12-23,both,make signoff from a clean clone,16.8,0.0,7.8,-,0,2627.9,92944bd,"fresh clone, empty HOME and build, both record options, 8 jobs: exit 0 after 1 h 51 min; SIGNOFF PASS at both levels (tile-sign-eco-5, top-sign-eco-4); faults on 1.0 and 1.1, ECO equivalence, layout difference (338 added, 4 removed, 0 moved, 117 to another Vt), flat timing (setup +5.8 ps SS, +106.9 TT, +155.4 FF; hold +8.0 ps FF; abutted +116.8/+119.4), clock reports, models (tile 3.40/3.81/1.90 ps, macro 2.38/1.86/1.58), reference (within 0.01 ps), reset, SLVT (tile 18.88%, all levels 17.96%), pins (56, 112), scan (4 chains 2666 flops, 36 chains 48455), abstract band (M3 0.463 um, M4 0.456 um) and the mutant proof pass, each bad input rejected; the ECO'd tile's routed netlist equals release 1.2's by SHA-256; the tile's flow report gives setup +1.3 ps at SS on tap_addr[2] with the reference registers of 1b3e4d3"
tile-sign-eco-5,2026-12-23,eq_tile,whole sign-off,6.3,0.0,6.9,0,0,2627.9,92944bd,"in signoff-clean-9: SIGNOFF PASS, 28 checks with the lock and frozen; sdc 20 of 20; 10.43 mW; drop 0.083% VDD 0.080% VSS; drc 0 judged; mutants 96.7% and 95.0% (survivors theta[8] live read, remaining bit 11); recorded, figures equal to the committed record"
phase-error-5,2026-12-23,eq_tile,bench,-,-,-,-,-,-,92944bd,"bench run phase_error of tile-sign-eco-5, every tile mean: cfo -0.03..+0.07, settle_qpsk_low -0.01..+0.01, settle_qpsk_high -0.24..+0.35, settle_qam16_low -0.47..+0.30, settle_qam16_high -0.35..+0.19 steps"
top-sign-eco-4,2026-12-23,eq_top,whole sign-off,16.8,0.0,7.8,-,0,5269.8,92944bd,"in signoff-clean-9: SIGNOFF PASS, 29 checks, levels on tile-sign-eco-5; power 278.12 mW with each tile at 10.43 mW; drop 1.08% VDD 1.06% VSS; drc 0 judged markers in 209 of 1045 windows; routing 0 (check 4489 s); coverage 98.5% and 97.5%; mutants 96.7% and 85.0%; recorded, figures equal to the committed record"
tile-release-eco-4,2026-12-23,eq_tile,release sign-off,6.3,0.0,6.9,0,0,2627.9,92944bd,"signoff run --release -j 4 on the build of signoff-clean-9, beside the macro's release run: SIGNOFF PASS, 29 checks, record 18 of 18 equal"
handoff-1-3,2026-12-23,eq_top,hand-off,-,-,-,-,-,-,92944bd,"make eco-handoff and make handoff-diff at 92944bd (clean tree) on a copy of the build of signoff-clean-9: 18 files; gds cells FAIL on the memories' empty cells (exit 2), lef abstract and pin match PASS; handoff-diff PASS 0 faults; against release 1.2's manifest 15 files equal by SHA-256, the GDS (its date header) and the func and shift SDC at SS differ, the SDC at equal size"
top-release-eco-1,2026-12-23,eq_top,release sign-off,16.8,0.0,7.8,-,0,5269.8,92944bd,"signoff run --release -j 8 on the build of signoff-clean-9, reading tile-sign-eco-5: SIGNOFF PASS, 30 checks, record 19 of 19 equal; routing check 4567 s"
signoff-clean-10,2026-12-24,both,make signoff from a clean clone,16.8,0.0,7.8,-,0,2627.9,166297f,"fresh clone, empty HOME and build, both record options, 8 jobs: exit 0 after 1 h 49 min; SIGNOFF PASS at both levels (tile 28 checks, macro 29 with levels on the same make's tile run, routing check 4324 s); every recorded figure equal to the committed record; ECO'd tile netlist equal to release 1.2's by SHA-256; faults, ECO equivalence, layout difference, flat timing (+5.8 ps SS, hold +8.0 ps FF), models, reference, reset, SLVT 17.96%, pins, scan, abstract band and mutant proof pass"
