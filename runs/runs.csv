run,commit,stage reached,WNS (ps),TNS (ps),hold WNS (ps),overflow,DRC,cell area (um2),note
2026-12-23 first placement,f364a91 (see record),detailed placement,-668.9,-4886672,-,-,-,23094 (synthesis),121411 cells; die 325.08 x 162.54 um
2026-12-23 first clock tree,391f636 (see record),clock tree,-984.4,-6377369,-185.3 (slow); -120.0 (fast),-,-,27745 (design with macros),139879 cells; hold repair bounded to 1% of the cells
2026-12-23 first global route,391f636 (see record),global route,-1085.4,-6950694,-255.3 (slow); -159.9 (fast),0,-,27745 (design with macros),pin access 17 min; global route 11 min; no repair
2026-12-24 re-pipelined placement,6bef886,detailed placement,-441.5,-842628,-,-,-,26085 (placed),116285 cells after synthesis; 5397 failing endpoints
2026-12-24 re-pipelined clock tree,6bef886 with hooks of b54bfe7,clock tree,-632.7,-1827548,-217.2 (slow); -150.8 (fast),-,-,20857 (standard cells),133036 cells; hold repair bounded to 1% of the cells
2026-12-24 re-pipelined global route,6bef886 with hooks of b54bfe7,global route,-687.9,-2072083,-211.5 (slow); -138.7 (fast),0,-,20857 (standard cells),no repair at global route; usage 30.1% (M2 41.9%; M3 44.6%)
2026-12-24 LVT logic placement,d8e68f6 with flow of 73d60ab,detailed placement,-361.0,-659989,-,-,-,26046 (placed),115269 cells after synthesis; logic mapped to RVT and LVT
2026-12-24 LVT clock tree,d8e68f6 with flow of 73d60ab,clock tree,-486.7,-1133448,-135.4 (slow); -95.7 (fast),-,-,20846 (standard cells),132123 cells; LVT tree; gates split to 64 loads; hold repair bounded to 1% of the cells
2026-12-24 LVT global route,d8e68f6 with flow of 73d60ab,global route,-528.6,-1441426,-127.2 (slow); -111.3 (fast),0,-,20846 (standard cells),usage 30.9% (M2 44.9%; M3 47.1%); no repair at global route
2026-12-24 integrated synthesis,6f5d658,synthesis (ideal wires),0.0,0,-,-,-,23200 (synthesis),119536 cells; adders mapped by ABC
2026-12-24 integrated placement,6f5d658,detailed placement,-199.4,-175205,-,-,-,26049 (placed),-
2026-12-24 integrated clock tree,6f5d658,clock tree,-303.7,-510171,-150.9 (slow); -142.7 (fast),-,-,20859 (standard cells),132334 cells; hold repair bounded to 1% of the cells
2026-12-24 integrated global route,6f5d658,global route,-428.9,-699102,-140.2 (slow); -123.6 (fast),0,-,20859 (standard cells),usage 31.3%; synthesized netlist fails the sustained run in gate simulation
2026-12-24 grouped scan placement,bf86a33 with flow of 12c7ba4,detailed placement,-198.3,-305391,-,-,-,26125 (placed),scan chains grouped by clock net (1679 changes)
2026-12-24 full setup repair after the tree,bf86a33 with flow of 12c7ba4,clock tree (stopped in repair),-220.4,-406649,-,-,-,-,repair of every endpoint stopped by hand after 580 iterations in 50 minutes; worst slack -178 ps at iteration 340
2026-12-24 integrated placement (second),404aacf,detailed placement,-239.0,-129207,-,-,-,26215 (placed),120217 cells after synthesis
2026-12-24 integrated clock tree (second),404aacf,clock tree,-245.1,-303000,-123.8 (slow); -104.8 (fast),-,-,21838 (standard cells),143254 cells; macro clocks at the registers' median; hold repair bounded to 3% of the cells
2026-12-24 integrated global route (second),404aacf,global route,-295.9,-464273,-163.1 (slow); -170.0 (fast),0,-,21839 (standard cells),usage 34.9% after 14 extra iterations; worst-endpoint setup repair with global-route parasitics
2026-12-24 placement with setup repair,690d7a2 (RTL of 0b6c797),detailed placement,-61.7,-143,-1.8 (slow); -6.8 (fast),-,-,19635 (standard cells),123813 cells; repair of every endpoint in 10 passes after the resizer
2026-12-24 clock tree after placement repair,690d7a2 (RTL of 0b6c797),clock tree,-172.3,-153308,-152.5 (slow); -118.4 (fast),-,-,21229 (standard cells),134800 cells; worst-endpoint setup repair; hold repair stopped at 3% of the cells
2026-12-24 global route after placement repair,690d7a2 (RTL of 0b6c797),global route,-268.3,-309321,-208.7 (slow); -151.5 (fast),0,-,21230 (standard cells),figures from the database read again; the stage's own session printed -687.9 ps (cause not found); usage 30.1%
2026-12-25 gate split before repair: placement,4215de7 (RTL of da0446b),detailed placement,-63.6,-340,-6.6 (slow); -9.5 (fast),-,-,18290 (standard cells),110860 cells; gates split to 64 loads before the placement repair
2026-12-25 gate split before repair: clock tree,4215de7 (RTL of da0446b),clock tree,-164.3,-92336,-70.7 (slow); -145.5 (fast),-,-,20337 (standard cells),125510 cells; worst-endpoint setup repair; hold repair ended after one pass (2822 buffers)
2026-12-25 gate split before repair: global route,4215de7 (RTL of da0446b),global route,-416.8,-740295,-264.5 (slow); -258.6 (fast),0,-,20338 (standard cells),a fresh session read the same; 6119 failing endpoints
2026-12-25 clock balance: clock tree,8376f1c flow on the placement of 4215de7,clock tree,-159.1,-58705,-48.4 (slow); -47.3 (fast),-,-,20297 (standard cells),124979 cells; flops 744-912 ps before balancing and 765-834 ps after (5th to 99th percentile); macro clocks within 77 um of their leaves
2026-12-25 timing RTL: placement,b296240,detailed placement,-20.0,-39,-8.6 (slow); -10.6 (fast),-,-,18509 (standard cells),107328 cells after synthesis; 112695 placed; 5 failing endpoints
2026-12-25 clock balance: global route,8376f1c flow on the placement of 4215de7,global route,-399.4,-672922,-238.0 (slow); -229.3 (fast),0,-,20297 (standard cells),124978 cells; global route 8.6 minutes
2026-12-25 density 0.52 without hold repair: global route,b296240 (density 0.52; tree stage without hold repair),global route,-258.3,-227183,- (hold not repaired),0,-,19819 (standard cells),119830 cells; a trial of the density
2026-12-25 density 0.62 without hold repair: global route,b296240 (tree stage without hold repair),global route,-339.4,-149660,- (hold not repaired),0,-,19771 (standard cells),119490 cells; congestion iterations after the first route and after the repair
2026-12-25 resistance-aware global route,8e9590e global route on the tree of b296240 (density 0.52; tree stage without hold repair),global route,-74.8,-14773,- (hold not repaired),0,-,19819 (standard cells),119835 cells; -82.6 ps and 1151 endpoints before the worst-endpoint repair; routing 1361 s at 4 threads
2026-12-25 one-pass hold: clock tree,8e9590e flow on the placement of b296240 at density 0.52,clock tree,-92.3,-35876,-0.2 (slow); -39.6 (fast),-,-,20562 (standard cells),127110 cells; hold repair one pass of 62 minutes
2026-12-25 resistance-aware global route with hold,8e9590e flow on the placement of b296240 at density 0.52,global route,-77.2,-17307,-0.6 (slow); -16.8 (fast),0,-,20563 (standard cells),127119 cells; detailed routing started and stopped by hand in its first iteration
2026-12-25 frozen RTL: clock tree,cd2247f (flow of c590bde),clock tree,-100.9,-31816,3.1 (slow); -23.0 (fast),-,-,20387 (standard cells),125459 cells; 111596 after placement; die 322.38 x 161.19 um
2026-12-25 frozen RTL: global route,cd2247f (flow of c590bde),global route,-61.7,-7329,-14.5 (slow); -25.7 (fast),0,-,20388 (standard cells),125464 cells; routing 1359 s at 8 threads
2026-12-25 frozen RTL: detailed route stopped at macro pins,cd2247f (flow of c590bde),detailed route (20% of iteration 1),-,-,-,0,-,20388 (standard cells),DRT-0255 at pins of the low line macro and the second operand bank; macros 0.006 to 0.024 um off the M4 tracks; 37.7 GB
2026-12-25 trial: detailed route with macros moved onto M4 tracks,cd2247f (flow of c590bde with flow/align_macros.tcl of 3a2f1e6),detailed route (first iteration),-,-,-,0,61938 after iteration 1,20388 (standard cells),3 h for the first iteration at 8 threads beside other runs; 43.2 GB; stopped
2026-12-25 trial: sign-off before detailed route,cd2247f (moved-macro global-route database to GDS with SKIP_DETAILED_ROUTE),GDS without signal wires,-,-,-,0,-,20388 (standard cells),full signoff run: 12 checks pass; gatesim and BIST pass; routing/lvs open nets; timing power ir need extraction; rtl unmatched points
2026-12-25 frozen RTL: global route with macros on M4 tracks,cd2247f (flow of 3a2f1e6),global route,-53.6,-12418,0.6 (slow); -26.2 (fast),0,-,20326 (standard cells),124943 cells; tree -88.4 ps (TNS -38.2 ns)
2026-12-25 trial: M2 and M3 track reserve,cd2247f (tree of 3a2f1e6; reserve of ae11518),global route,-51.3,-13458,0.7 (slow); -25.7 (fast),0,-,20325 (standard cells),124936 cells; half the M2 and 40% of the M3 tracks held in reserve
2026-12-25 M2 and M3 reserve: detailed route,cd2247f (flow of ae11518; route at 12 threads),detailed route (30% of iteration 2),-,-,-,0,"52,888 after iteration 1; 39,351 at 30% of iteration 2",20325 (standard cells),iteration 1 took 89 minutes at 12 threads on an idle machine; 47.8 GB; stopped by hand; log lost with the machine
2026-12-26 names kept and padded placement: clock tree,d4147f3,clock tree,-83.6,-16672,-9.7 (slow); -46.5 (fast),-,-,21140 (standard cells),128815 cells; 108632 after synthesis and 114533 after placement; tree stage 50.6 minutes
2026-12-26 names kept and padded placement: global route,d4147f3,global route,-35.0,-4146,-0.4 (slow); -39.2 (fast),0,-,21140 (standard cells),128819 cells; global route stage 19.3 minutes at 8 threads
2026-12-26 names kept and padded placement: detailed route,d4147f3 (route at 12 threads),detailed route (20% of iteration 2),-,-,-,0,"51,214 after iteration 1",21140 (standard cells),pin access 1 minute; iteration 1 took 59 minutes; 47.8 GB; stopped by hand to free the memory for sign-off of its first snapshot
2026-12-26 sign-off of the first detailed-route iteration,d4147f3 (drt_iter0.odb to fill and GDS without the ECO),GDS with the first iteration's wires,-96.1,-10330,-12.4 (slow); -44.9 (fast),0,"978 judged DRC markers (113 of 561 windows); 2,009 LVS shorts; 51,214 router violations",21140 (standard cells),signoff in three groups: rtl equiv structure crossings gatesim power parasitics corners placement macros grid pass; IR 3.07% VDD and 5.52% VSS; shift setup -641.7 ps; quarter power 69.5% with parasitics
2026-12-26 resume from the first-iteration snapshot,d4147f3 (flow of 79e07e0),detailed route (first incremental iteration),-,-,-,0,-,21140 (standard cells),stopped after 8 minutes; the incremental iterations route only unrouted nets but take as long as real ones (5 minutes a tenth)
2026-12-26 second detailed route,d4147f3 (flow of 79e07e0; route at 12 threads on jemalloc),detailed route (40% of iteration 3),-,-,-,0,"51,214 after iteration 1; 8,513 after iteration 2; 7,439 at 40% of iteration 3",21140 (standard cells),iterations of 76 and 106 minutes beside sign-off runs; 42.8 and 44.4 GB at their peaks; stopped by hand
2026-12-26 full sign-off of the first detailed-route iteration,0ca53a9 on drt_iter0.odb of d4147f3 (to fill and GDS without the ECO),GDS with the first iteration's wires,-96.1,-10330,-12.4 (slow); -44.9 (fast),0,"978 judged DRC markers (113 of 561 windows); 2,009 LVS shorts; 29,598 router-check markers",21140 (standard cells),full signoff run --record in 4.1 hours: SIGNOFF FAIL; 17 checks pass; open routing drc lvs slack clocks electrical ir sdc goals; constrained exceptions and record failed on stale pending rows; IR 2.53% VDD and 3.48% VSS
2026-12-26 top straps rebuilt on the first iteration,c6cc4b3 grid rebuilt on the first-iteration database,power and IR only,-,-,-,-,-,-,IR 1.69% on VDD and 2.26% on VSS (2.53% and 3.48% with the old straps and the same feed points)
2026-12-26 sign-off of the second detailed-route iteration,8f87318 on drt_iter1.odb of d4147f3 (to fill and GDS without the ECO),GDS with the second iteration's wires,-98.7,-10040,-16.1 (slow); -48.2 (fast),0,"343 LVS shorts; 8,513 router violations; DRC not run",21140 (standard cells),slack electrical and lvs only; shift setup met; slew on 703 pins and capacitance on 4
2026-12-26 ECO trial on the second iteration,d4147f3 (eco.tcl of 79e07e0 without jemalloc),ECO before its detailed route,-81.1,-7076,+1.3 (fast),-,-,-,figures of the ECO's own repair with extracted wires; 125 slew and 2 capacitance misses repaired; 552 Vt swaps; 64 hold buffers; stopped in its detailed route of 2780 nets
2026-12-26 global route with the new grid,7984968,global route,-65.2,-7901,-11.2 (slow); -47.0 (fast),0,-,21173,"128,967 cells; -79.8 ps after the tree; 150 ps of clock skew on the worst path; route not started on it"
2026-12-26 drc of the new grid,7984968 (global-route database to fill and GDS without signal wires),GDS without signal wires,-,-,-,-,no judged marker in 113 of 561 windows,-,ir could not run: the extraction found no routed net
2026-12-26 synthesis with ABC's area script,7984968 (scratch copy of flow/synth.tcl),synthesis,-,-,-,-,-,23084,"119,230 cells against 108,632"
2026-12-26 synthesis without ABC's buffering and sizing,7984968 (scratch copy of flow/synth.tcl and abc_speed.script),synthesis,-,-,-,-,-,22023,"100,522 cells against 108,632"
2026-12-26 global route with SLVT and the leaf moves,bec6c8b,global route,-33.5,-1316,-65.6 (slow); -62.8 (fast),0,-,21022,"127,578 cells, 4,822 SLVT (3.8%); -58.0 ps after the tree (TNS -6.0 ns); 19 leaves moved"
2026-12-26 first detailed-route iteration of bec6c8b,bec6c8b (drt_iter0.odb to fill and GDS without the ECO),first detailed-route iteration,-,-,-,0,"53,035 router violations",-,"60 minutes at 12 threads, 46.3 GB peak; 11 clock pins over 60 ps at the typical corner (29 on d4147f3)"
2026-12-26 state bits behind group gates,20dfff7 (see record),synthesis,-,-,-,-,-,30323,"144,672 cells against 144,759 on 4ab3068; 1,081 flops behind the block gate alone against 3,264"
2026-12-26 synthesis after the bench corrections,ecf238f,synthesis,-,-,-,-,-,30740 (with macros),"148,220 cells, 47,233 flops; worst slack 125.6 ps with ideal wires"
2026-12-26 synthesis with a four-entry write ring,cb8dec3,synthesis,-,-,-,-,-,30898 (with macros),"149,412 cells; worst slack 88.9 ps with ideal wires; the ring was reverted in 422e842"
2026-12-26 synthesis after the fill capture and slot return,cc36986 (see record),synthesis,-,-,-,-,-,30772 (with macros),"148,042 cells; worst slack 105.0 ps with ideal wires; 147,892 on 269d753 and 148,267 on 830d538"
2026-12-26 router checker and single-step router on the first iteration of bec6c8b,bec6c8b (drt_iter0.odb),first detailed-route iteration,-,-,-,-,"39,716 checker markers in 31,225 places",-,"26.6 minutes and 11.5 GB at 4 threads; M2 end-of-line keep-out 5,915 places, 95% at two pins of one cell; on a 40 x 36 um clip a repair step took 614 s and 9.6 GB against 210 s and 3.2 GB for a first iteration"
2026-12-27 merged flow to the tree,9bc14de,clock tree,-120.1,-43385,+33.0 (slow); -23.9 (fast),-,-,32289,"175,929 cells, 54.8% on the die of 379.08 x 189.54 um; flops at 499 / 515 / 572 ps (1st / 50th / 99th percentile); worst clock gate SE slew 134.9 ps"
2026-12-27 merged flow global route stage,9bc14de,global route (stopped),-,-,-,"71,569 after two rounds of 30 iterations",-,-,"stopped after 89 minutes in its third round; the stage writes no database with overflow (GRT-0116)"
2026-12-27 global route probe,1950587 (tree database of 9bc14de),global route without repair,-176.7,-102784,-9.0 (slow); -20.3 (fast),5278,-,32289,"clock nets' non-default rules cleared, 5 iterations; worst path x_line to wl_data on two halves of the tree; congestion_merged_flow.png"
2026-12-27 tree trial with the balance change,ad6773e (placed database of 9bc14de),clock tree without repair,-193.7,-,-86.3 (slow); -60.6 (fast),-,-,-,"flops at 495 / 509 / 537 ps against 499 / 515 / 572 ps; the stage's repair started at -220.4 ps"
2026-12-27 bench of the RTL at the second freeze,"16a29de (signoff run --only lock,design,bench)",bench,-,-,-,-,-,-,"3 of 12 runs pass; spread 149 and run 100 cycles per 100 operations, first response 55 cycles (raw 31), full-load window 0.838 operations a cycle"
2026-12-27 CI on a clean clone of the second freeze,2592e4f (bash .ci/run with an empty HOME),global placement,-,-,-,-,-,30756 (synthesis with macros),"147,857 cells after synthesis; starting utilization 48.6% on the floorplan and 48.7% on the global placement; early sign-off passes; 1,788 s"
2026-12-27 tree stage with the balance change,ad6773e (placed database of 9bc14de),clock tree,-101.8,-43508,+19.7 (slow); +2.8 (fast),-,-,32344,"176,309 cells; flops at 499 / 515 / 536 ps (1st / 50th / 99th percentile) against 499 / 515 / 572 ps; repair started at -192.8 ps against -220.4 ps"
2026-12-27 global route probe on the tree with the balance change,1950587 (tree database of ad6773e),global route without repair,-265.9,-151671,+8.8 (slow); -14.6 (fast),5287,-,32344,"worst path x_line to wl_data again; the loss against -176.7 ps not analysed"
2026-12-27 placement of the frozen RTL,cb2b6c9 (RTL of 35fb86f),placement,-216.5,-259958,-10.4 (fast),-,-,-,"157,809 cells, 50.4% utilization; worst endpoints read_check of the line buffer through read_valid and fill_ready (830d538)"
2026-12-27 tree of the frozen RTL (stopped in hold repair),cb2b6c9 (RTL of 35fb86f),clock tree (setup repair),-166.6,-106677,-,-,-,-,"flops at 499 / 514 / 542 ps (1st / 50th / 99th); -304.2 ps before setup repair; gate SE 148.0 ps and ENA 253.1 ps; stopped with 6,367 hold endpoints to repair"
2026-12-27 synthesis after the refill hold,eae08b4,synthesis,-,-,-,-,-,30819 (with macros),"148,351 cells; worst slack 167.5 ps with ideal wires, against 148,458 cells and 111.8 ps on fc57342"
2026-12-27 bench after the refill hold,"eae08b4 (signoff run --only lock,design,bench)",bench,-,-,-,-,-,-,"3 of 12 runs pass; 416 first responses later than 10 cycles in the nine failing runs against 427 on fc57342; first response 55 cycles (raw 31), full-load window 0.838 operations a cycle"
2026-12-27 synthesis with the assertions waiting for reset,9e18cc4,synthesis,-,-,-,-,-,30835 (with macros),"148,711 cells, 47,303 flops (47,238 on fc57342); worst slack 134.4 ps with ideal wires; no reset_seen flag in the netlist"
2026-12-27 tree of the fixed RTL with the loop buffer and no clock rules,145b3c2 (RTL of fc57342),clock tree,-250.8,-353011,+32.3 (slow); -5.2 (fast),-,-,32984,"180,814 cells; flops at 502 / 515 / 563 ps (1st / 50th / 99th); loop -69.6 ps; worst the DBID queue's gate enables from evict_slot, then r_operand"
2026-12-27 global route probe of the fixed RTL,145b3c2 (tree database of this branch),global route without repair,-241.6,-264472,+6.7 (slow); -7.4 (fast),452,-,32984,"M4 to M7 reserve 15%, 5 iterations; loop -110.9 ps with 41.8 ps of reconvergence credit"
2026-12-27 global route of the fixed RTL,5fdff7b (RTL of fc57342),global route,-157.7,-140377,+7.7 (slow); -3.7 (fast),0,-,33102,"181,694 cells, 55.9%; M4 to M7 reserve 10%, overflow gone after 12 iterations (22.8 min), stage 47 min; loop -66.6 ps"
2026-12-27 placement with the pair operand placed at R,6151a1c (make place; make place-endpoints),placement,-182.4,-38682,-,-,-,-,"523 violating endpoints with ideal clocks against 3,053 on fc57342 (-224.3 ps); 147,160 cells after synthesis; worst the R gate's enables and the answer bits"
2026-12-27 placement of the merged RTL,8e208e0 (make place; make place-endpoints),placement,-248.4,-18009,-,-,-,-,"859 violating endpoints with ideal clocks; 147,472 cells after synthesis, 48.6% starting utilization; worst rsp_held_flit through the DBID queue's head select"
2026-12-27 placement with the DBID head register and the wide flags,d3a74e5 (make place; make place-endpoints),placement,-143.1,-1952,-,-,-,-,"103 violating endpoints with ideal clocks; 146,576 cells after synthesis; worst pair_ok and pair_index of the operand pool"
2026-12-27 tree of the merged RTL,8e208e0 (flow of 73d4304),clock tree,-355.3,-104294,-135.0 (slow),-,-,32843,"180,217 cells; the loop buffer lifted one level, loop flops at 716 ps against a median of 514 ps; hold left at wl_bad[7]/SI"
2026-12-27 global route of the merged RTL,8e208e0 (flow of 73d4304),global route,-288.2,-318688,-135.2 (slow); -119.9 (fast),0,-,32978,"181,277 cells; route 1,343 s with 10% of M4 to M7 reserved; worst the enables of the ingress queue's and stream buffer's gates from evict_slot"
2026-12-27 placement of the pool offer,4ddf93c (make place; make place-endpoints),placement,-50.2,-2757,-,-,-,-,"297 violating endpoints with ideal clocks; 146,793 cells after synthesis; worst u_operation_queue.second_free"
2026-12-27 tree with the loop lift past the median,4ddf93c (flow of dec9657),clock tree,-158.0,-45038,+35.7 (slow); -5.6 (fast),-,-,-,"180,778 cells; loop flops at 545 ps against a median of 511 ps; worst the DBID queue's entry gate enables"
2026-12-27 global route with the loop lift past the median,4ddf93c (flow of dec9657),global route,-42.1,-2264,+18.8 (slow); -11.5 (fast),0,-,33244,"181,882 cells; route 1,265 s; worst the DBID queue's entry gate enables, changed by 5ea4bb6"
2026-12-27 placement of the mended RTL,10f1088 (flow of dec9657),placement,-112.2,-43874,-,-,-,-,"984 violating endpoints with ideal clocks; 149,372 cells after synthesis; starting utilization 48.9%; worst r_operand"
2026-12-27 tree of the mended RTL,10f1088 (flow of dec9657),clock tree,-121.7,-37357,+17.7 (slow); -21.6 (fast),-,-,33221,"183,158 cells; loop flops at 576 ps against a median of 516 ps; worst the table's alloc_location gate enables"
2026-12-27 global route of the mended RTL,10f1088 (flow of dec9657),global route,-69.3,-13247,-2.5 (slow); -1.7 (fast),0,-,33300,"183,764 cells; route 872 s; worst intake_second, launch and capture on separate branches with the capture 109 ps early under the derates"
2026-12-27 placement before the stream and first-operation mends,2865852 (make place; make place-endpoints),placement,-38.1,-,-,-,-,-,"276 violating endpoints with ideal clocks (TNS not kept); worst store_pending_data; shift check of flow/check_placed.tcl passed"
2026-12-27 tree before the stream and first-operation mends,2865852 (flow of dec9657),clock tree,-116.6,-19929,+19.1 (slow); -18.8 (fast),-,-,-,"179,500 cells; stopped there, since the mended RTL replaced it"
2026-12-28 detailed route of the mended RTL,10f1088 (flow of 065e76c),detailed route,-113.7,-9107,+6.2 (slow); -7.7 (fast),0,-,33300,"0 router violations after 8 iterations in 48.5 minutes at 12 threads, peak 26.8 GB; figures of the ECO stage's extraction of the route"
2026-12-28 ECO with every net routed again,10f1088 (flow of e5dd088),ECO,-95.3,-4103,+11.3 (slow); +3.9 (fast),0,-,33320,"184,041 cells; 1,479 Vt swaps and 42 hold buffers; the database was written after an extraction that dropped the router's patches, so its GDS failed drc and lvs (mended by fc6ad80)"
2026-12-28 sign-off of the route without the ECO,10f1088 (configuration of 065e76c),GDS,-113.7,-9107,-0.6 (typical); -7.7 (fast),0,0 judged on 145 of 722 windows,33300,"lvs, placement, grid, corners and parasitics pass; slew over the limit on 679 pins at SS; power and ir cannot run while the workload fails"
2026-12-28 placement of the merged mends without ABC's buffers,d04a92d (make place-endpoints),placement,-30.5,-373,-,-,-,-,"139,399 cells after synthesis; 37 violating endpoints with ideal clocks (read_check and da_rdata_ready)"
2026-12-28 sign-off of the ECO with the write order mended,10f1088 (flow of fc6ad80),GDS,-95.3,-4103,met at every corner,0,0 judged on 145 of 722 windows,33320,"lvs and drc pass; slew over the limit on 250 pins at SS and capacitance on 3 at FF; the ECO took 64 minutes"
2026-12-28 full-load draws with the stream count restored,089274f (bench of 0d0b20a),RTL,-,-,-,-,-,-,"eight draws of the issue's full-load traffic complete 0.8395 to 0.8567 a cycle (0.6977 to 0.8567 on 80d88f9); slow-run stream case 61 of 60 cycles"
2026-12-28 trial of a write-back from the eviction (not merged),rtl31b with runs/2026-12-28-write-back-from-eviction.patch,RTL,-,-,-,-,-,-,"case B's 800 requests taken in 1,956 cycles against 3,864, but 428 of 568 lines late (P3 waits for a free table entry in 58% of the cycles); case A 6 of 39 late"
2026-12-28 table sizes and write-back copies (not merged),45a2765 with N = 24 and 40 and the write-back patch at N = 32 and 40,RTL and synthesis,-,-,-,-,-,-,"no version meets the first-response bound; the patch at N = 40 synthesizes to 167,602 cells; case B at 0.85 asks for more than the engine takes (0.45 a cycle at best)"
2026-12-28 global route of 089274f,089274f (flow of b6a2936),global route,-11.7,-34,-27.4 (slow); -7.9 (fast),0,-,32693,"178,179 cells; first layout of the synthesis without ABC's buffers (139,240 cells); clock tree -53.8 ps"
2026-12-28 detailed route of 089274f,089274f (flow of b6a2936),detailed route,-4.8,-5,-2.4 (slow); -4.5 (fast),0,0 (router),32693,"0 violations after 7 iterations in 44.2 min at 12 threads, 26.9 GB; figures from the ECO stage's extraction"
2026-12-28 trial of REQ credits against the room for new lines (not merged),45ea212 (and with runs/2026-12-28-write-back-from-eviction.patch),RTL,-,-,-,-,-,-,"case B 163 of 566 late to 29 of 586 (100 of 595 with the patch, against 385 of 570), taken about 6% slower; full-load windows and draws unchanged; the spread window of +test=workload 0.502 to 0.221 a cycle; +test=credits misses its case of REQ flits held at STOP"
2026-12-28 sign-off of the layout of 089274f after its ECO,089274f (flow of b6a2936),GDS,-33.3,-215,met at every corner,0,0 judged on 145 of 722 windows,32716,"grid, placement, macros, routing, lvs, drc, corners, parasitics pass; slew over the limit on 334 pins at SS; power and ir cannot run while the workload fails; clocks, sdc, constrained, exceptions not finished"
2026-12-28 ECO keeping the wires of untouched nets,089274f (flow of 4bd6fda; rounds started by hand),ECO detailed route,-43.3,-349,13.0 (slow); 3.8 (fast),0,0 (router),32716,"repair as before (296 slew buffers, 114 threshold swaps, 29 hold buffers, new nets timed with wire-load models); 1,870 nets routed again; earlier runs broke the kept wires (extraction in the same session, 8.8 million violations), stopped with signal 11 under jemalloc and on DRT-1231 at two pins; the second round freeing them routed clean in 17.8 min"
2026-12-28 ECO timed from the global route with threshold swaps kept,089274f (flow of 3f7dbd7),GDS,11.6,0,2.9 (slow); 3.2 (fast),0,0 judged on 145 of 722 windows,32745,"make eco through in 37 min (835 nets routed again, one round); sign-off: placement, macros, grid, routing, lvs, drc, corners, parasitics and slack pass; slew over the limit on 4 scan inputs at SS (up to 3.4 ps); power and ir cannot run while the workload fails"
2026-12-28 stream rule for issue 35 (helper trial),db4b0b7,RTL,-,-,-,-,-,-,"100 full-load draws at N = 24 and 40: lowest 0.8392, none under 0.838 (before: 0.6940, four under); other bench runs unchanged but random, which drains earlier"
2026-12-28 pool wait for joins to long queues (issue 35 trial; not merged),88659db with runs/2026-12-28-issue35-pool.patch,RTL,-,-,-,-,-,-,"100 draws at N = 24 and 40 and seeds 101 to 200 at N = 24: none under 0.838 (lowest 0.8412); workload interleaved window 0.488 to 0.474, credits 21 to 25 late first responses"
2026-12-28 walker bypass word ready in its arrival cycle (slow-run stream case trial; not merged),1574e53 with runs/2026-12-28-slow-run-stream-case.patch,RTL,-,-,-,-,-,-,"slow-run case 60/60, 59/60, 62/65 with seed 1 (61/60 before); ordering late first responses 15 to 20; 100 full-load draws lowest 0.8403; early-stream trials brought full-load draws down to 0.698"
2026-12-28 layout of db4b0b7,db4b0b7 (flow of 1574e53),GDS (ECO figures),-22.5,-29,8.0 (slow); 7.3 (fast),0,0 (router),-,"CTS -118.1 (clock-gate enables), GRT -35.8, droute -69.5, ECO repair estimate -4.2; three ECO route rounds (two DRT-1231); sign-off: lvs passes, the rest not run"
2026-12-29 one-line faults against +test=ecc,9df8587 (RTL of db4b0b7),RTL,-,-,-,-,-,-,"F1, F2 and F3 of e071507 each fail +test=ecc (RTL assertions off; F1 CompData at 5,444, F2 DAT-in credits 5 of 4 at 3,993, F3 write-back at 4,666); ecc passes on the RTL, largest first response 9 cycles; other runs unchanged"
2026-12-29 full-load draws beyond the chosen seeds,RTL of db4b0b7,RTL,-,-,-,-,-,-,"make full-load-draws-wide (seeds 1,001 to 2,000): lowest 0.627, 15 of 1,000 draws slow (0.627 to 0.816), 24 under 0.838, N = 24 and 40 alike; trial of the next-line place for queued runs removed the slow state but lowered the others (not merged)"
2026-12-29 first-response causes and REQ credits,RTL of db4b0b7,RTL,-,-,-,-,-,-,"cycle trace of +test=first_response (seed 1): 133 of 136 late lines of the random case at N = 24 waited in the engine before allocation; REQ credits against the room for new lines left 27 of 594 late (26 of 530 at N = 40), spread window 0.502 to 0.221 and a new miss in +test=credits (not merged)"
2026-12-29 REQ credits past the room for new lines (not merged),44af391 with runs/2026-12-29-req-credits-past-the-room.patch,RTL,-,-,-,-,-,-,"spread window 0.221 to 0.502 with a steady part against the rule without allowance; +test=first_response 139 to 29 late (random case 136 to 27 of 594); credits 21 to 27, ordering 15 to 19, snoop 232 to 88; interleaved 0.488 to 0.467; STOP case of +test=credits fails; 100 full-load draws lowest 0.8392 at N = 24 and 40"
2026-12-29 first operation from copies (not merged),44af391 with runs/2026-12-29-first-operation-from-copies.patch,RTL,-,-,-,-,-,-,"first operation takes its line from copies of the last four fill and snoop writes of each half (662 of 724 in +test=first_response); late first responses snoop 232 to 156, first_response 139 to 126, workload 29 to 23, ordering 15 to 22 (seeds 2 to 4: 69 to 63); interleaved window 0.488 to 0.460; full-load draws lowest 0.8392; line_buffer 20,563 to 28,217 generic cells"
2026-12-29 REQ credits and first operations from copies together (not merged),44af391 with runs/2026-12-29-credits-and-copies-together.patch,RTL,-,-,-,-,-,-,"seed 1, N = 24: +test=first_response 139 to 16 late (case A 0 of 39, largest 10; case B 16 of 589, largest 33); snoop 232 to 33, credits 21 to 20, ordering 15 to 22, workload 29 to 25; windows 0.838 / 0.500 / 0.468; STOP case of +test=credits fails; 100 full-load draws lowest 0.8392 at N = 24 and 40; of 340 cycles of the late lines of case B, 133 follow a DBIDResp one cycle late"
2026-12-30 second layout of db4b0b7 (ECO pass 1),44af391 (flow of 6273a6a),ECO pass 1 routed,-5.5,-11,9.4 (slow); 6.3 (fast),0,0 (router),33250,"CTS -119.7, GRT -39.4, droute -72.7 (r_operand[156]); ECO pass 1: 1,211 cells changed, 1,847 nets routed again in two rounds (one DRT-1231), estimate -6.5; four clock-gate enables missed by 0.4 to 3.4 ps; pass 2 stopped on RSZ-0074 (ECO_PASSES back to 1); final and sign-off not finished"
2026-12-30 sign-off of the second layout of db4b0b7,44af391 (flow of 237cf8b),GDS,-5.5,-11.5,0.6 (SS); 6.3 (FF),0,0 (3 of 3 items),33250,"placement, grid, macros, routing, lvs, drc, corners, parasitics and electrical pass (slew worst 302.1 ps against 320); slack fails on 5 clock-gate enables at SS in func; power and ir cannot run while the workload fails; clocks, sdc, constrained, exceptions and the logic group not run"
2026-12-30 first response: REQ credits, copies and the RSP order (not merged),0e8d023 with runs/2026-12-30-first-response-credits-copies-and-rsp-order.patch,RTL,-,-,-,-,-,-,"issue 46 cases over seeds 1 to 7: A 13 to 7 late at N = 24 and 106 to 54 at N = 40; B 49,950 to 41,955 of about 89,000 at N = 24 and 46,991 to 43,519 at N = 40; snoop 232 to 11, workload 29 to 31; STOP case of +test=credits passes; windows 0.838 / 0.499 / 0.473 against 0.838 / 0.502 / 0.488; 100 full-load draws lowest 0.8392 at N = 24 and 40; about 2,530 flops added"
2026-12-30 held lines behind old snoop data (not merged),154e8f3 with runs/2026-12-30-held-lines-behind-old-snoop-data.patch,RTL,-,-,-,-,-,-,"issue 46 case A over seeds 1 to 7: 106 to 68 late at N = 40 (largest 36 to 26) and 13 to 6 at N = 24 (largest 16 to 15); bench at seed 1: snoop 232 to 213, reset_core 12 to 13, other runs unchanged; windows 0.838 / 0.502 / 0.488 unchanged; 100 full-load draws lowest 0.8392 at N = 24 and 40; 134 flops added at N = 40 (85 at N = 24); not to be merged while reset_core has the extra late line"
2026-12-30 third layout of db4b0b7 (forty ECO setup passes),c5d725f,ECO repair (route killed for lack of memory),-6.8 (estimate),-8 (estimate),11.3 (slow); 8.0 (fast) (estimate),0,0 (router before the ECO),33278,"CTS -117.6, GRT -41.7 no overflow, droute -128.0 (r_operand[69]); repair stopped after 27 of 40 passes, worst _221335_/ENA (clock-gate enable); ECO route round 1 stopped on DRT-1231, round 2 killed by the kernel at 31.5 GB beside a CI trial; final and sign-off not run"
