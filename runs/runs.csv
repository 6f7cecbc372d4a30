run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cells,area_um2,note
r01,d31e25c,fgd_framer,synth,,,,,,14425,2079.9,first synthesis at FIFO_DEPTH 12; flow scripts uncommitted until b51af14
r02,d31e25c,fgd_framer,synth,,,,,,12382,1767.9,sizing run at FIFO_DEPTH 8: 511 cells and 78 um2 per entry
r03,d31e25c,fgd_framer,place,-239.0,-374.0,-10.7,0.099,,13996,2349,lockup latch timed across clocks; FIFO exception on ICG pins hid 1920 endpoints
r04,d31e25c,fgd_framer,place,-956.0,-180631.7,-16.1,0.098,,14413,2381,exceptions fixed; overhead CRC chain into the FIFO entries fails by 956 ps
r05,d31e25c,fgd_framer,ci-flow,-956.0,-180631.7,-16.1,0.098,,14413,2381,ci-flow failed: tie cells from repair_tie_fanout had no supply; global_connect added
r06,d31e25c,fgd_framer,ci-flow,-956.0,-180631.7,-16.1,0.098,,14413,2381,ci-flow failed in shift: 3232 gated registers unclocked behind ICG with SE held at 1; check frees scan_en
r07,b51af14,fgd_framer,crossings,,,,,,14413,2381,crossings failed on core_rst_n named as an asynchronous reset; entry narrowed to the synchronizer
r08,b51af14,fgd_framer,place,107.1,0.0,-13.4,0.099,,13449,2267,RTL working tree with parallel CRC; tx_clk +252.0 ps; ci-flow and early pass
r09,6e96d7e,fgd_framer,place,171.1,0.0,-13.1,0.099,,13478,2303,committed RTL 38a3a33 (registered take flags and CRC taps); tx_clk +215.8 ps; ci-flow and early pass
r10,3f80f31,lajes_fgd,synth,,,,,,25745,3522.9,partitions and 16 SRAMs as black boxes; 4892 flops 12025 logic 4709 inverters 4067 ABC buffers; scripts uncommitted until 3f80f31
r11,3f80f31,lajes_fgd,place,-45.0,-86.4,-9.1,,,,,provisional partition views; no setup repair; only the enable inverters pinned at the clock root
r12,3f80f31,lajes_fgd,place,-79.3,-209.1,-9.1,,,,,enable flops pinned at the root: ing_data[0] at the west edge to the config decode and gate_enable[2] fails
r13,3f80f31,lajes_fgd,place,1.1,0.0,-9.1,,,29622,4249.9,repair_timing after legalization; router granule 0 to instance 7 +233.8 ps and 7 to 0 +483.4 ps; floorplan check 16 of 16
r14,3f80f31,lajes_fgd,groute,2.3,0.0,-8.6,0,,29622,4249.9,no overflow; centre cut of the router band 1276 nets on 4354 horizontal tracks (M4 42.6%)
r15,1402603,lajes_fgd,early,,,,,,29622,4249.9,signoff --early on the r13 database with a local design file: lock placement constrained exceptions pass; sdc fails on the provisional partition view's one-corner derate
r16,1402603,lajes_fgd,place,-43.2,-43.2,,,,,,first full make from synthesis; scan_out port nets driven from the chain tail 250 um away with 1045 ps slew (groute +0.0)
r17,1402603,lajes_fgd,groute,-94.9,-94.9,,0,,,,scan port buffers moved to the ports; 356 ps of unbuffered wire behind the partition's scan_out pin (placed -40.1)
r18,1402603,lajes_fgd,groute,-105.4,-245.3,,0,,,,buffer at each partition scan_out pin; repair_timing up-sized the port buffer and left 783 ps slew on the long wire (placed -52.7)
r19,1402603,lajes_fgd,groute,5.1,0.0,11.0,0,,29825,4279.7,second repair_design and repair_timing pass; placed +2.5 ps; router +231.5 and +479.1 ps; centre cut 1321 nets; floorplan check 16 of 16
r20,2b58752,fgd_framer,cts,125.2,0.0,-48.6,,,,,clustered tree and 15 ps hold margin; hold repair stopped at 3683 buffers (RSZ-0060) on scan SI paths; scripts uncommitted until the CTS commit
r21,2b58752,fgd_framer,cts,134.8,0.0,3.5,,,17328,2673.3,default tree with LVT buffers and 6 ps hold margin at SS and FF; core_clk 174 to 234 ps and tx_clk 136 to 176 ps at SS; 3379 hold buffers
r22,ee4395b,fgd_framer,groute,114.4,0.0,-17.7,0,,,,fill stopped the stage (DPL-0050: no RVT fill); global route 27.2% with no overflow; scan_en buffered; 270 hold buffers
r23,ee4395b,fgd_framer,groute,114.4,0.0,-17.7,0,,,,detailed_route refused its layer options (DRT-0509); layers now from set_routing_layers
r24,da2f7c7,fgd_framer,route,114.4,0.0,-17.7,0,,,,global route figures as r22; 13537 fill cells; detailed route unfinished after 70 minutes at the end of the time box
r25,da2f7c7,fgd_framer,signoff,,,,,,,,signoff --only lock design bench coverage mutants size: 6 of 6 passed; lines and branches 100%; mutants 90% and 95% control; layout checks not run
r26,aaedcfa,lajes_fgd,groute,7.1,0.0,10.1,0,,29953,,RTL of 91a2346 (packet register and gate-disable flops); placed +38.3 ps; router +354.3 and +444.6 ps; centre cut 1319 nets 30.3%; provisional partition view
r27,da2f7c7,fgd_framer,route,,,,0,862,,,"the r24 detailed route ended after its first optimization iteration without writing a database: 5523 violations after the 0th, 862 after the 1st (M2 eolKeepOut 228, M3 spacing 209); about 30 minutes an iteration on 4 threads"
r28,9ca9e07,fgd_framer,groute,84.3,0.0,-2.6,0,,17592,2735,global route adjustments M2 0.55 and M3 0.45 move demand to M4 and M5 (28% and 26%); 91 hold buffers in repair; hold -2.6 ps left at FF
r29,9ca9e07,fgd_framer,final,87.8,0.0,-2.9,0,0,17592,2735,detailed route converged to 0 violations in 7 iterations (4465 after the 0th) in 52 minutes on 8 threads; flow estimate with one SPEF for both corners; GDS and one view a corner written
r30,e43b783,fgd_framer,signoff,87.8,0.0,-3.8,0,0,17592,2735,first whole sign-off run of the routed partition (r29): SIGNOFF FAIL on slack (hold -2.9 ps func FF on 6 endpoints and -3.8 ps shift FF on 8) and record (no runs/signoff.csv row); drc lvs ir routing clocks crossings equiv gatesim coverage mutants pass
r31,e43b783,fgd_framer,eco,,,,,,,,post-route hold ECO (repair_timing -hold then incremental global and detailed route) on r29: 138 hold buffers and 912 nets cleared; the detailed route rose to 286441 violations and ended without a database twice; withdrawn
r32,7531da1,fgd_framer,groute,85.6,0.0,11.3,0,,,,hold repaired twice at global route with a 12 ps margin and then in shift mode in its own stage (shift hold -2.9 before and +12.0 after); tx hold +12.2
r33,2851d26,lajes_fgd,cts,16.6,0.0,-3.4,,,,,top tree on the routed partition's views (r29): core_clk 483.7 to 531.8 ps at SS (skew 48.2) and 273.2 to 337.1 ps at FF (63.9) with the partition's 192.8 ps and 127.8 ps added; 116 balance buffers; 4766 hold buffers; no regional gate cloned
r34,2851d26,fgd_framer,final,106.7,0.0,0.3,0,0,18357,2791,routed again from the r32 database: 0 router violations after 6 iterations (46 minutes on 8 threads); 4985 repair buffers; flow timing after extraction with one SPEF for both corners; views and GDS written
r35,2851d26,fgd_framer,signoff,106.7,0.0,0.3,0,0,18357,2767,SIGNOFF PASS fgd_framer on r34: 26 checks passed; hold +0.3 ps func and shift FF; clock skew 40.5 ps; port skew 22.0 ps; IR drop 0.33%; DRC 0; power 7.07 mW; runs/signoff.csv recorded
r36,ec58966,lajes_fgd,cts,17.8,0.0,-1.6,,,,,top rebuilt from synthesis on the r34 abstract: core_clk 488.7 to 537.0 ps at SS with the partition's 201.1 ps added (skew 48.3) and 277.9 to 331.7 ps at FF (53.8)
r37,ec58966,lajes_fgd,groute,11.1,0.0,-2.7,0,,,,global route on the r34 abstract with no overflow; 657 hold buffers in repair leave -2.7 ps; centre cut 1409 nets 37.6% (M4 52.8%); regional gate enables isolated from their scan branch
r38,e9a4d04,lajes_fgd,route,,,,0,1662,,,detailed route of the r37 database on 8 threads: pin access 1.5 minutes; the 0th iteration (30.6 minutes) left 9854 violations (M2 eolKeepOut 1923 and M1 spacing 966 among them) and the 1st (39.9 minutes) 1662 (M1 spacing 548 and M2 eolKeepOut 276); 21 to 24 GB; stopped at the start of the 2nd iteration at landing
r39,cfeaafc,lajes_fgd,groute,11.8,0.0,12.0,0,,38231,,global route from the r36 tree with two hold repairs at a 12 ps margin (2061 then 39 buffers; 38231 top cells); shift-mode stage: before the strobe model the transmit outputs read -243.5 ps of hold against the core tree's mean arrival; with it +12.5 ps and no repair
r40,cfeaafc,lajes_fgd,route,,,,0,0,,,"detailed route of the r39 database on 8 threads in 1 h 49 min (08:10 to 09:59): the final marker report is empty and the one after the 5th iteration holds 6 M1 spacing markers at OAI22x1 pins; the stage log was cut off by a second copy of the stage started by mistake and stopped at once, so the counts of the earlier iterations are not kept"
r41,cfeaafc,lajes_fgd,signoff,18.9,,-22.3,0,0,38231,5128.2,"whole sign-off run of the r40 database: SIGNOFF FAIL, 21 checks pass (drc 0 and lvs among them); fails slack (hold -17.8 ps func FF and -22.3 ps shift SS after extraction) electrical (scan_mode slew 1.24 ns) clocks (clock-pin slew 69.2 ps at TT) ir (feed points off the straps; 5.35% with the regenerated points) and on configuration structure crossings equiv rtl (pass with the amended configuration); flat timing fails setup -22.6 ps and shift hold -110.6 ps inside the partitions; port_skew 24.9 ps"
r42,2eff0f2,lajes_fgd,grid,,,,,,,,IR probe (grid_probe.tcl) on the r40 database with the grid rebuilt: 6.62% for the r40 grid against sign-off 5.35%; 3.26% with M8 and M9 2 um every 6.25 um; 2.29% with wider SRAM M5 and M6 every 5.4 um and the pad feed; 1.39% with SRAM M7 every 4.18 um as well (taken)
r44,3180b8e,lajes_fgd,groute,11.1,0.0,11.9,0,,38201,,"top rebuilt from the power grid of grid.tcl: tree as r36 (488.7 to 537.0 ps at SS); global route with no overflow, 2013 and 21 hold buffers, centre cut 37.4% (M4 51.3%); groute_shift: 11 clock repeaters on 8 nets over 50 ps at TT (estimate), electrical repair with scan_mode and scan_en free (8 buffers), shift hold +11.9 ps with the ingress ports asked 20 ps more"
r45,3180b8e,lajes_fgd,final,22.0,0.0,-14.7,0,0,38201,5127.3,"detailed route of the r44 database on 8 threads in 2 h 22 min: 10073 violations after the 0th iteration, 1730 after the 1st, 0 after the 6th; flow extraction: setup +22.0 ps at SS, hold -14.7 ps at FF; core_clk 470.1 to 538.5 ps at SS (68.4 ps); router paths +332.5 and +394.0 ps; 185057 placed cells in all"
r46,3180b8e,lajes_fgd,signoff,22.0,,-16.6,,,38201,,"sign-off --only ir and --only slack electrical clocks on r45: ir passes (1.53% VDD 1.39% VSS); clocks passes (clock-pin slew 49.7 ps at TT; port skew 41.8 ps against 47.1 ps); slack fails on hold (-14.7 ps func FF, -16.6 ps shift FF); electrical fails (69 pins over 0.32 ns at SS, worst 0.408 ns on frame[6]); no whole run"
r47,3180b8e,lajes_fgd,eco,,,,,249,,,"post-route repair of the r45 database (eco_rc.tcl then eco.tcl outside make): 821 cells (806 hold buffers for 796 endpoints within 12 ps) and 1620 nets cleared; with the extraction in its own session the detailed route read 609 violations at 20% of its first pass (r43: 631307) and 2016 after it, then 294 275 249 249 249; stopped in the 6th iteration, no database; markers on M1 and M2 between kept clock nets and VSS or other nets"
r48,b64b863,lajes_fgd,final,9.6,0.0,6.7,0,0,39018,5192.1,post-route repair of the r45 database with every signal net routed again from its guides: 863 cells (807 hold buffers; slew with a 10% margin: 34 buffers and 22 resized); detailed route 10080 1733 1298 20 4 4 0 violations in 2 h 17 min on 8 threads; flow extraction: setup +9.6 ps at SS and hold +6.7 ps at FF (from +22.0 and -14.7); core_clk 469.7 to 536.5 ps at SS (66.8 ps); router paths +331.7 and +397.1 ps
r49,c715891,lajes_fgd,trial,,,,,,,,two clock trials on copies of the r45 databases judged by flat timing on placement estimates: partition scan_clk pins balanced to their core_clk pins (43 buffers) moved the worst shift hold inside a partition from -67.5 to -51.6 ps at SS (direction reversed: separate 550 ps paths under 5% OCV) and from -70.9 to -19.4 ps at FF; partition insertion at its view's midpoint in the tree balance: skew 179.1 to 162.3 ps but setup -51.5 to -56.0 ps; neither taken
r50,63adf86,lajes_fgd,signoff,9.6,,1.1,0,0,39018,5192.1,"make signoff on the existing build (partition r34 and top r48): partition SIGNOFF PASS (27 checks); top SIGNOFF FAIL with 27 checks passed (drc 0 lvs slack clocks ir 1.53% power 228.2 mW coverage 97.9/98.1% mutants 86.7/95%); fails electrical (9 pins over 0.32 ns at SS, worst 0.385 ns on calendar[0]); slack failed only on its stale pending row and record on the moved hold figure; port skew 39.8 ps; placed cells 185874 in all"
r51,71d2e4e,lajes_fgd,trial,18.8,,-15.5,0,0,,,post-route repair trial on branch eco2 from the r45 route: regional enable flops moved beside their gates and slew repaired to a 25% margin; route 0 violations in 2 h 16 min; sign-off --only: one pin over the slew limit at SS (0.324 ns; 9 pins in r50) but hold -15.5 ps at FF on two moved enable flops whose old parasitics the repair read; not taken; a tree with the gates held FIRM at the root kept them beside their flops but raised the insertion target to 694.5 ps at SS (over 595)
r52,a9fb9cc,lajes_fgd,final,10.7,0.0,1.7,0,0,39838,5275.6,"top rebuilt from placement with the partition views taken at a 100 ps input slew: cts run twice (probe of the tree builder's gate places; enable flops then moved beside their gates: within 1.2 um); tree target 524.9 ps and skew 47.7 ps at SS; global route setup +13.0 ps hold +10.8 ps; route stage one router pass (10258 violations in 26 min on 12 threads); post-route repair 821 cells (1 clock repeater, 178 slew buffers at a 25% margin, hold) and reroute 10152 1692 1322 30 2 2 0 violations in 1 h 15 min on 12 threads; setup -9.1 ps at SS then +10.7 ps after the Vt swap stage (17 cells RVT to LVT); hold +1.7 ps; core_clk 477.1 to 546.5 ps at SS (69.5 ps); router paths +364.2 and +365.4 ps"
r53,a9fb9cc,lajes_fgd,signoff,10.7,,-2.4,0,,39838,5275.6,"sign-off --only on the r52 database (no whole run; drc not run): electrical passes (0 pins over; worst 87 ps at a partition input against its 100 ps view limit); clocks passes (port skew 12.9 ps at SS 16.5 at TT 18.1 at FF; clock-pin slew 53.4 ps at TT); slack fails on one endpoint (hold shift FF -2.4 ps at ing_data[661]); lvs routing parasitics placement power 228.2 mW and ir 1.71% pass; recorded; flat timing: func setup +24.0 ps at SS (from -46.4), hold -11.0 SS -13.3 FF on ingress, shift FF -6.9 ps, skew 175.7 ps SS, insertion 588.0 ps; check-slvt (0%) and check-scan (16 chains, 35288 flops) pass on the r52 netlists; make handoff rebuilt from r34 and r52"
r54,79821d6,lajes_fgd,final,12.4,0.0,5.7,0,,41172,5372.9,post-route repair stages run again on the r52 route with 20 ps more hold asked of the ingress ports in eco.tcl: 1405 hold endpoints under the repair target (worst -31.5 ps) and 2155 new or resized cells (821 in r52); reroute 10094 1749 1337 15 3 3 0 violations in 1 h 33 min on 12 threads; the same 17 Vt swaps; setup +12.4 ps at SS and hold +5.7 ps in the flow; core_clk 477.0 to 544.8 ps at SS (67.8 ps); router paths +360.8 and +366.5 ps; 188028 placed cells in all
r55,79821d6,lajes_fgd,signoff,12.4,,5.7,0,0,41172,5372.9,whole signoff run on the r54 database: SIGNOFF PASS (29 checks passed in 1 h 52 min; drc 0 markers; lvs; electrical 0 pins over; clocks port skew 12.9 ps SS 16.4 TT 18.1 FF and clock-pin slew 49.8 ps TT; power 228.5 mW; ir 1.71%; coverage 97.9/98.1%; mutants 86.7/95%); recorded; own checks: flat timing fails (shift FF hold -4.9 ps at scan_in[11] into the first flop of chain 11; core_clk skew 173.8 ps SS 115.9 ps FF; func setup +25.7 and hold +16.2 ps at SS pass); check-slvt 0% check-scan (16 chains 35288 flops) check-floorplan-lajes_fgd and check-x pass; make handoff rebuilt from r34 and r54
r56,5e2825a,lajes_fgd,trial,12.6,0.0,5.6,0,,,,"post-route repair trial on branch eco-scanin (not on main) from a copy of the r54 build: eco.tcl gives scan_in[*] the ingress ports' 20 ps hold margin; 2175 new or resized cells (20 more than r54); reroute 0 violations in 1 h 21 min; setup +12.6 ps and hold +5.6 ps in the flow; flat timing: shift FF hold passes (+0.3 ps inside the partitions; -4.9 ps in r55) but func FF hold misses by 1.6 ps at ing_data[216] (2 endpoints; +0.3 ps in r55), so the reroute's spread on the ingress paths exceeds what the margin leaves; no sign-off run; not taken"
r58,1ce2157,fgd_framer,trial,88.3,0.0,-3.7,0,,15659,2359.6,FIFO_DEPTH 8 on branch fifo8 and 10 in a scratch worktree (not on main): synthesis 12094 cells and 1733.6 um2 at 8 (14042 and 2039.1 at 12); partition routed at 8 with 0 router violations and 15659 placed cells (18357 at 12) so about 166400 in all with the top unchanged; flow hold -3.7 ps after extraction; partition bench passes; top bench fails test=scan at 8 and 10 (8 and 24 words before the test-mode underflow against the 34 of row 0; 37 at 12); FIFO_DEPTH stays 12; record runs/r58_fgd_framer_fifo_depth.rst
r59,1ce2157,lajes_fgd,diagnostic,,,,,,,,flat timing func SS and FF on the r54 and r34 netlists with every derate set to 1.0 (make check-flat-timing with an extra SDC; build in /var/cache): core_clk over all sinks 433.9 to 558.1 ps at SS (124.2 ps) and 254.0 to 340.1 ps at FF (86.2 ps) against 173.8 and 115.9 ps from earliest early to latest late arrival in r55; top flops 94.5 ps partition flops 99.8 ps branch gate0 108.2 ps at SS; a measurement only
r57,1ce2157,lajes_fgd,signoff,17.3,0.0,5.6,0,0,41940,5428.8,make signoff from a clean checkout (fresh clone and empty build folder; partition layout at 9ac82e4 with the same partition inputs then the rest at 1ce2157): partition layout 5206 s and sign-off SIGNOFF PASS in 2451 s with r34/r35's figures exactly; top layout from synthesis 11368 s: post-route repair with the 30 ps ingress and scan-input hold margin 2923 new or resized cells (1487 hold endpoints worst -41.5 ps); reroute 10424 1852 1494 19 0 violations in 1 h 15 min on 12 threads; the same 17 Vt swaps; setup +17.3 ps hold +5.6 ps in the flow; core_clk 476.9 to 544.5 ps at SS (67.6 ps); router paths +368.6 and +350.7 ps; 188796 placed cells in all; top sign-off step: SIGNOFF FAIL with 28 checks passed and electrical failed (u_framer7/cfg_frame[4] 102.9 ps at SS against the view's 100 ps); drc 0 violations; lvs; slack setup +17.3 ps hold +5.6 ps; clocks port skew 13.7 ps SS 15.9 TT 17.6 FF and clock-pin slew 49.8 ps TT; power 228.7 mW; ir 1.71%; record passes within 2% of r55; own checks: flat timing fails only on core_clk skew (173.6 ps SS 115.6 ps FF) with setup +30.5 ps and hold +14.2/+0.3 ps in both modes; slvt 0% scan shift 16 chains four-state floorplan clock_tree handoff pass; not recorded; make signoff: 9 passed 2 failed; record runs/r57_make_signoff_clean.rst
r60,e00016d,lajes_fgd,final,17.3,0.0,5.6,0,,41940,5428.8,vt stage and after run again on a copy of the r57 build with the partition-input slew swap in vt_swap.tcl: u_framer7/cfg_frame[4] from 102.9 to 91.2 ps at SS by its driver place14413 BUFx5 RVT to LVT (18 swaps in all); no route change; timing unchanged; record runs/r60_lajes_fgd_slew_swap.rst
r61,e00016d,lajes_fgd,signoff,17.3,,5.6,0,0,41940,5428.8,whole signoff run --record on the r60 database: SIGNOFF PASS (29 checks passed in 1 h 50 min; drc 0 violations; lvs; electrical 0 pins over with u_framer7/cfg_frame[4] at 91.2 ps SS; slack setup +17.3 ps hold +5.6 ps; clocks port skew 13.7 ps SS 15.9 TT 17.6 FF and clock-pin slew 49.8 ps TT; power 228.7 mW; ir 1.71%; coverage 97.9/98.1%; mutants 86.7/95%); recorded; own checks on r60 by make: flat timing fails only on core_clk skew (173.6 ps SS 115.6 ps FF) with setup +30.5 ps and hold +14.2/+0.3 ps in both modes; check-slvt 0% check-scan 16 chains 35288 flops check-x check-floorplan-lajes_fgd pass; make handoff rebuilt from r57's partition and r60
r62,b438be4,lajes_fgd,flat,30.5,0.0,0.3,,,,,"make check-flat-timing on the r60 and r34 netlists with skew taken within each analysis (early or late) without the OCV derate: all four sessions CHECK PASS; core_clk skew 97.2 ps SS (early; 88.6 ps late) and 71.7 ps FF (early; 69.6 ps late); worst branch gate0 80.0 ps SS; insertion 585.7 ps; OCV spread 173.6/115.6 ps as in r61; setup +30.5 ps hold +14.2 ps SS and +0.3 ps FF in both modes; the kit's input capacitance ranges put early arrivals 11 to 22 ps (FF) and 23 to 43 ps (SS) ahead of late ones at the same sink without derate, which explains r59's 124.2 ps; record runs/r62_flat_clock_skew.rst"
r63,5e43a29,lajes_fgd,trial,3.9,0.0,0.4,,,51910,,"tree balance trial on branch cts-mid (not on main) from a copy of the r60 build, cts stage only: each partition counted at the midpoint of its view's minimum and maximum tree path (174.7 ps at SS) instead of the maximum (201.1 ps); 79 and 29 balance buffers (71 and 26); flat timing estimate on placement parasitics func SS: core_clk skew 76.6 ps early 62.9 ps late (95.0 and 82.3 ps on the r60 tree), branch gate0 59.4 ps (93.4); flow setup +3.9 ps (+13.2) on the functional scan_out port paths and hold +0.4 ps (+1.6) after the stage's repair; not taken: a top rebuild from cts and a sign-off run did not fit beside the clean-checkout make signoff; record runs/r63_lajes_fgd_balance_midpoint.rst"
r64,4704f28,fgd_framer,final,83.9,0.0,1.0,,0,17443,2796.8,"hold repair trial on branch hold-buffer (not on main) from a copy of the r34 partition build, cts to views (route and final at low priority beside the clean-checkout run): HB*xp67 lifted from the dont-use list for each repair_timing -hold; the resizer takes HB4xp67_ASAP7_75t_R (42.1 ps at FF against 14.4 ps for BUFx2 at 1.44 fF); after groute 18253 cells (19164), 3318 HB4xp67 and 419 BUFx2 (4645 BUFx2), area 2820.0 um2 (2790.0), setup +68.7 ps (+85.6), hold +12.1 ps, shift hold +12.9 ps; routed with 0 violations to 17443 placed cells taps and fill aside (18357 in r34), 3324 HB4xp67 and 419 BUFx2, cell area 2796.8 um2 (2766.9), flow setup +83.9 ps (+106.7) hold +1.0 ps (+0.3) after extraction; no sign-off run; about 7300 cells fewer over eight partitions, about 178500 in all if the top saved in proportion (estimate); not taken: both levels would need routing and sign-off again; record runs/r64_fgd_framer_hold_buffers.rst"
r65,b2d3988,lajes_fgd,clock,,,,,,,,"make check-skew-fgd_framer check-skew-lajes_fgd on r34 and r60 with their SPEF, now at SS and at FF and with the top's port-register groups: top ingress 1027 flops 14.1 ps SS 12.4 ps FF and ready and status 28 flops 12.5 ps SS 17.8 ps FF from the level mean (502.4 and 295.8 ps) against 25 ps; partition staging input 7.6/5.5 ps and transmit output 7.7/8.5 ps; core_clk insertion 585.7 ps top 240.5 ps partition at SS; every item passes; check-skew-selftest passes both cases (a first run of the new top case stopped after its first table with no error line while the script was being edited; run again it passed)"
r66,4704f28,fgd_framer,signoff,84.3,,,0,0,17443,2796.8,"whole signoff run without --record on the r64 trial partition (HB4xp67 hold buffers; branch hold-buffer, not on main): 26 checks pass (lvs, electrical, slack, drc, clocks, gatesim, mutants, coverage and the rest); record fails on the figures the trial moves: power 6.90 mW (7.07 recorded), setup 84.3 ps (106.7), wire length 85646 um (87427); SIGNOFF FAIL on record only; record runs/r64_fgd_framer_hold_buffers.rst"
r67,b438be4,lajes_fgd,signoff,17.3,0.0,5.6,0,0,41940,5428.8,"make signoff from a clean checkout of b438be4 (fresh clone /var/cache/clean-signoff3 and empty build folder; started 20:06, ended 02:14 with 11 steps passed and 0 failed): fgd_framer_layout PASS 3944 s; fgd_framer_signoff SIGNOFF PASS 2473 s; lajes_fgd_layout PASS 11946 s; floorplan and clock_tree PASS; the four flat-timing sessions CHECK PASS with r62 figures (skew 97.2 ps SS 71.7 ps FF); partition netlist and DEF byte-identical to r34; top netlist and DEF byte-identical to r60, SPEF identical but its date line and GDS identical but its record dates; reroute 10424 1852 1494 19 0 violations and the same 18 Vt swaps; flat self-test slvt scan_shift four_state handoff PASS; lajes_fgd_signoff SIGNOFF PASS in 6152 s (29 checks; setup +17.3 ps hold +5.6 ps power 228.7 mW; record 19 of 19 within 2% of r61); record runs/r67_make_signoff_clean.rst"
r68,573d005,lajes_fgd,cts,-53.5,-131.1,0.2,,,,,"top on the r64 hold-buffer partition views with HB*xp67 allowed in the top's hold repairs and the midpoint tree balance (branch hb-mid, not on main; build /var/cache/lajes-hbmid): rebuilt from synthesis since the partition abstract's obstructions differ; stopped at the start of groute: core_clk setup -53.5 ps tns -131.1 ps at cts on the functional scan_out port paths of partitions 7 0 1 6 (r60 +13.2 ps, r63 +3.9 ps); the view's scan_out[0] clock-to-output grew from 321.6/322.2 ps to 380.7/401.8 ps at SS because the partition's hold repair put HB4xp67 hold4303 (114.4 ps at SS) where r34 has BUFx2 hold4824 (34.0 ps), unseen by the partition's 320 ps scan_out budget (427 ps of slack); the partition's signoff --record run beside it was stopped after coverage with every item passed so far; record runs/r68_lajes_fgd_hold_buffer_views.rst"
r70,c4660b9,fgd_framer,final,50.2,0.0,-9.4,,0,17461,,"partition trial on branch part-hb (not on main) from a copy of the r34 build, placement to views: HB*xp67 allowed in the hold repairs (as r64) and the scan_out output budget 720 ps (was 320) from the top's 470 ps port budget and 250 ps route; routed with 0 violations to 17461 placed cells taps and fill aside (3342 HB4xp67 and 419 BUFx2); scan_out[0] path has no hold buffer and the slow view's clock-to-output is 296.9 ps (r34 321.6 ps r64 380.7 ps); flow setup +50.2 ps (binds at scan_out[1]); hold -9.4 ps at FF after extraction on FIFO-entry scan inputs fed from the gearbox (five listed, all failing), about 21 ps lost from the global route's 12 ps margin; no sign-off run; not usable: needs a post-route hold repair or a larger route margin; record runs/r70_fgd_framer_scan_out_budget.rst"
r69,ded2d9c,lajes_fgd,final,7.7,0.0,6.5,,0,36421,5139.6,"top rebuilt from placement on branch top-hb (not on main) on the r34 partition, build /var/cache/lajes-tophb: HB*xp67 allowed in every hold repair of the top (repair_hold), the tree balance at the midpoint of the view's tree paths (174.7 ps SS), a BUFx2 pass after the hold-buffer pass in eco.tcl (the hold buffers alone left the ingress ports 26.3 ps short, RSZ-0064 after 53 buffers); placement byte-identical to r60; hold buffers at cts 2198 (5070) and at groute 1019 and 18 (1830 and 20); groute setup -5.0 ps on the functional scan_out paths, +22.3 ps after extraction; reroute 10035 1728 1320 11 4 4 0; 24 Vt swaps; flow setup +7.7 ps hold +6.5 ps; 4792 BUFx2 RVT and 3665 HB4xp67 (14026 BUFx2); 36421 top placed cells (41940), 183277 in all; core_clk 466.3 to 545.3 ps SS 272.8 to 333.8 ps FF; router paths +344.3 +353.7 ps; own checks: flat skew 81.6 ps SS 62.3 ps FF (97.2 and 71.7) and hold pass, but flat functional setup at SS -3.9 ps TNS -6.3 ps at ingress_data[533] [524] [520] (hold buffers slower at SS); clock tree, floorplan, SLVT 0%, scan shift 16 chains, four-state pass; not taken; record runs/r69_lajes_fgd_hold_buffers.rst"
r72,ded2d9c,lajes_fgd,flat,2.9,,0.3,,,,,"probe on r69: the 15 HB4xp67 RVT cells on the ingress paths of the flat setup report renamed to their LVT twins in a copy of the netlist (r69 SPEF), flat timing func SS and FF: setup +2.9 ps at SS (-3.9), hold +12.6 ps SS +0.3 ps FF unchanged (worst inside the partitions); the top's own analysis reads that register at +8.2 ps from a reference at 540.7 ps where flat reads -3.9 ps from 552.8 ps; record runs/r69_lajes_fgd_hold_buffers.rst"
r71,ded2d9c,lajes_fgd,signoff,8.2,,6.5,0,0,36421,5139.6,"whole signoff run -j 8 --record on r69 (branch top-hb): 28 checks pass (slack electrical clocks drc lvs power ir bench coverage mutants gatesim and the rest); levels fails only because the copied build held no partition run of its own (with the r67 partition run copied in, signoff run --only levels passes, a partial run); setup +8.2 ps hold +6.5 ps power 170.7 mW (the partitions counted without their own run, 8 x 7.067 mW less than r74) wire 648230 um; recorded figures not kept; record runs/r69_lajes_fgd_hold_buffers.rst"
r73,5112c4a,lajes_fgd,final,20.2,0.0,6.5,,0,36421,,"Vt stage on a copy of r69 with paths from the ingress ports and scan inputs held to 5 ps plus 15 ps for flat timing's later reference at SS (branch top-hb2, not on main): 73 swaps (24), flow setup +20.2 ps hold +6.5 ps, no route change; flat timing passes all four sessions: func SS setup +8.7 ps hold +12.6 ps skew 81.6 ps, func FF hold +0.3 ps skew 62.3 ps, shift hold +12.6 and +0.3 ps; clock tree and scan shift pass; whole sign-off run r74; record runs/r69_lajes_fgd_hold_buffers.rst"
r74,5112c4a,lajes_fgd,signoff,20.8,,6.5,0,0,36421,5139.6,"whole signoff run -j 8 --record on r73 (branch top-hb2, merged) with the r67 partition run in the build folder: SIGNOFF PASS, 29 checks, 07:58 to 08:53; setup +20.8 ps SS hold +6.5 ps FF; port skew 16.7 14.9 14.8 ps SS TT FF; clock-pin slew 48.9 ps TT; power 227.2 mW (228.7 in r61); ir 1.69% VDD 1.37% VSS; drc 0; figures recorded in runs/signoff.csv; make handoff rebuilt from r34 and r73; record runs/r69_lajes_fgd_hold_buffers.rst"
r75,dffae8b,fgd_framer,final,49.8,0.0,1.3,,0,17518,,"post-route hold repair stage on branch part-eco (not on main) on a copy of the r70 build: eco_rc.tcl extracts in its own session, eco.tcl repairs hold at 10 ps with HB*xp67 then BUFx2 and puts a hold buffer at each register pin still under 6 ps (the two passes left u_skid.g_entry[6].entry_word[107]/SI at -2.0 ps in a first start, stopped), then routes every signal net again from its guides (flow/common/eco.tcl, shared with the top): 57 HB4xp67, reroute 4801 686 533 10 0 violations in 55 min; flow setup +49.8 ps, hold +1.3 ps at scan_out[0] and +8.8 ps inside at FF (r70 -9.4 ps); 3399 HB4xp67 and 420 BUFx2; 17518 placed cells (18357 in r34); record runs/r75_fgd_framer_eco.rst"
r75,dffae8b,fgd_framer,signoff,49.9,,1.3,0,0,17518,2804.4,"whole signoff run -j 4 --record on r75: SIGNOFF PASS, 26 checks; setup +49.9 ps hold +1.3 ps power 6.911 mW (7.067) wire 85753 um (87427) ir 0.32% drc 0; functional port-register spread 9.6 ps core_clk 8.8 ps tx_clk at SS; figures recorded in runs/signoff.csv on the branch; record runs/r75_fgd_framer_eco.rst"
r76,4940164,fgd_framer,final,51.5,0.0,1.4,0,0,14818,,"trial on branch scan-order (not on main) on a copy of the r70 build from the tree stage with r75's flow: after the tree each scan run between lockup latches is ordered by clock net (flow/common/scan_reorder.tcl; 3694 scan inputs reconnected, 238 and 221 clock nets); hold buffers at cts 454 (r70 2882; a first start ordering windows of eight by clock arrival gave 2089), at groute 183 and 44 (359 and 95); no chain link within one clock net needed a hold buffer, 1785 of 3275 across nets did; groute setup +35.8 ps overflow 0; route 0 violations; post-route stage 8 HB4xp67 (r75 57); flow setup +51.5 ps hold +1.4 ps at scan_out[0] +9.7 ps inside; 695 HB4xp67 and 420 BUFx2; 14818 placed cells (r75 17518); check-scan with r73's top netlist passes 16 chains 35288 flops; record runs/r76_scan_order_by_clock_net.rst"
r76,bf8bb25,fgd_framer,signoff,51.4,,1.4,0,0,14818,2529.4,"whole signoff run -j 4 --record on r76 (branch scan-order): SIGNOFF PASS, 26 checks; setup +51.4 ps hold +1.4 ps power 6.824 mW wire 86768 um ir 0.32% drc 0; functional port-register spread 8.4 ps core_clk 7.7 ps tx_clk at SS; figures recorded in that branch's runs/signoff.csv; record runs/r76_scan_order_by_clock_net.rst"
r77,fab0e49,lajes_fgd,cts,3.9,,2.8,,,,,"probe of the top's tree stage with the scan order by clock net after the branch balance, on a copy of r73's build with the r34 partition views (worktree top-scan, the change committed as fab0e49): 4066 scan inputs reconnected in 16 chains of 41 to 65 clock nets; 1667 hold buffers (r73 2198); setup +3.9 ps hold +2.8 ps after the stage (+3.8 +1.6); record runs/r76_scan_order_by_clock_net.rst"
r78,fab0e49,lajes_fgd,groute,,,,,,,,"top on the r75 partition views with the top's scan order (branch part-eco, build /var/cache/lajes-parteco) from synthesis: cts 4081 scan inputs reconnected, 1664 hold buffers (2198), setup +14.8 ps hold +2.6 ps; first global route 0 overflow 730099 um; repair 263 buffers in 3 nets 17 setup buffers 656 hold buffers (1019); the incremental global route after the repair stopped with GRT-0116; a probe showed a whole global route of the same repaired database with 0 overflow on every layer; groute.tcl now follows each incremental route with a whole one (3e1ae04); not run again; record runs/r78_lajes_fgd_new_partitions.rst"
r79,c76c737,lajes_fgd,groute,-50.4,-906.6,,0,,,,"top from synthesis on a copy of r76's partition views (branch order-both: part-eco and scan-order with the groute follow-up route; worktree /work/wt-orderboth-top, make -o on the view files): cts 4165 scan inputs reconnected, 1600 hold buffers, setup +9.0 ps hold +2.7 ps; first global route 0 overflow 733369 um; before repair setup -50.4 ps TNS -906.6 ps on 97 endpoints, worst u_config.opcode[2] to u_config.events[5] launched 95 ps after its capture (not traced); the setup repair stopped inside the incremental router with GRT-0229 (edge usage 65535, a counter below zero); record runs/r78_lajes_fgd_new_partitions.rst"
r80,c76c737,lajes_fgd,groute,-8.8,-16.8,1.0,0,,,,"probe on r79's tree-stage database: the groute stage with no incremental global routing (repairs on the whole global route's parasitics, a whole global route after each): ran through; 274 electrical buffers in 9 nets, setup repair -50.4 to +10.2 ps on its estimates, 451 and 76 hold buffers, no overflow in any route; after the last route setup -8.8 ps TNS -16.8 ps hold +1.0 ps; the stage takes this form on order-both (5216c07); record runs/r78_lajes_fgd_new_partitions.rst"
r81,85b2ebb,fgd_framer,final,45.1,0.0,3.8,0,0,14792,,"partition from synthesis on main with the flow of r70 to r80 rewritten (commits f5793c4 to 85b2ebb; build folder emptied, machine replaced): scan_out budget 720 ps, HB*xp67 in every hold repair, scan runs ordered by clock net after the tree (3420 scan inputs reconnected; 391 hold buffers at cts), groute 220+25 and shift 6 hold buffers with no overflow, route 0 violations in 19 min on 8 threads; post-route stage: hold -2.5 ps at scan_out[0] after extraction, 7 HB4xp67 and scan_out[0]'s driver to its RVT twin (third start: a BUFx2 RVT at the driver and then beside the port cost 60 ps at SS), reroute 0 violations in 14 min on 12 threads; flow setup +45.1 ps hold +3.8 ps; 667 HB4xp67 and 420 BUFx2; record runs/r81_fgd_framer_rewritten_flow.rst"
r81,85b2ebb,fgd_framer,signoff,44.4,,3.5,0,0,14792,2527.0,"whole signoff run -j 4 --record on r81: SIGNOFF PASS, 26 checks, 26 min; setup +44.4 ps (scan_out[1]) hold +3.5 ps FF (shift +4.1) power 6.820 mW wire 86666 um ir 0.33% drc 0; port skew 21.7 ps clock-pin slew 24.7 ps; coverage 100/100 mutants 93.3/95"
r82,1a1fd34,lajes_fgd,groute,-16.8,,-7.4,0,,,,"probe in a build folder of its own: the top from synthesis to its global-route stage on partition views written from r81's route stage before the post-route stage: tree stage 2550 scan inputs reconnected over 922 clock nets, 1641 hold buffers, setup +14.5 ps hold +0.7 ps; global route without incremental routing ran through, 613+92 hold buffers, no overflow, setup -16.8 ps (u_framer7/sts_frame_start to u_config.state[6]) hold -7.4 ps at the stage's end; record runs/r83_lajes_fgd_on_r81.rst"
r83,85b2ebb,lajes_fgd,final,5.4,0.0,5.9,0,0,35711,,"make lajes_fgd-final lajes_fgd-abstract on r81's views (second start; the first, on the partition of r81's first post-route start, read -5.4 ps at scan_out[0] at the tree stage and was stopped): cts 2525 scan inputs reconnected, 151 latency-balance delay buffers, balance target 552.9 ps, 1708 hold buffers, setup +10.7 hold -0.1; groute 274 electrical and 389+58 hold buffers, no overflow, setup +6.7 hold -2.6; eco 1509 new or resized cells, reroute 0 violations in 31 min on 12 threads; Vt 182 swaps, -5.8 to +5.4 ps; final setup +5.4 hold +5.9; router paths +357.0 and +433.2 ps; 154047 placed cells in all"
r84,85b2ebb,lajes_fgd,signoff,5.4,,5.9,0,0,35711,5053.7,"whole signoff run -j 8 --record on r83 with r81's run in build/signoff/fgd_framer: SIGNOFF PASS, 29 checks, 33 min; setup +5.4 ps SS hold +5.9 ps FF power 225.3 mW ir 1.43% drc 0 port skew 17.1 ps clock-pin slew 49.8 ps wire 651137 um coverage 97.9/98.1 mutants 86.7/95"
r85,85b2ebb,lajes_fgd,flat,13.3,,5.9,,,,,"own checks on r83 and r81: make check-flat-timing fails only on core_clk insertion at SS, 618.9 ps against 595 (r73 587.6; FF 373.5), skew 70.0 ps SS 57.6 FF, setup +13.3 hold +12.4 SS, hold +5.9 FF, shift passes; check-skew-lajes_fgd fails at SS, insertion 607.3 ps, spreads pass; check-scan 16 chains 35288 flops pass; check-slvt 0% pass; check-x pass; check-floorplan both levels pass; handoff rebuilt. Trial of the tree stage with -no_insertion_delay on r83's placement: EST-0104 at the SRAM clock buffers until a placement estimate precedes each insert_buffer, then target 490.7 ps (552.9), 1510 hold buffers, setup +11.9 hold +1.3"
r86,f5de939,lajes_fgd,final,14.2,0.0,4.2,0,0,35096,,"top from the tree stage on a copy of r83's build (worktree at f5de939, merged): tree builder with -no_insertion_delay and a placement estimate before each SRAM clock buffer; no latency-balance buffers, branch balance target 490.7 ps (552.9), 231+94 balance buffers, 1510 hold buffers, setup +11.9 hold +1.3; groute 280 electrical and 513+80 hold buffers, no overflow, -1.9/-2.2; eco 913 new or resized, reroute 0 violations in 35 min; Vt 8 swaps, -0.7 to +14.2; final setup +14.2 hold +4.2; core_clk 441.5 to 485.3 ps at SS; router paths +362.5 and +410.7 ps; 153432 placed cells in all; record runs/r86_lajes_fgd_no_insertion_delay.rst"
r86,f5de939,lajes_fgd,signoff,14.2,,4.2,0,0,35096,4975.6,"whole signoff run -j 8 --record on r86 with r81's run in build/signoff/fgd_framer: SIGNOFF PASS, 29 checks, 37 min; setup +14.2 ps SS hold +4.2 ps FF power 224.3 mW ir 1.49% drc 0 port skew 12.5 ps clock-pin slew 50.7 ps wire 650946 um"
r86,f5de939,lajes_fgd,flat,22.7,,4.2,,,,,"own checks on r86 and r81 all pass: flat timing core_clk insertion 551.3 ps SS (618.9 in r83) 342.6 FF, skew 71.2 SS 69.3 FF, setup +22.7 hold +9.0 SS, hold +4.2 FF, shift passes; check-skew-lajes_fgd insertion 529.0 SS 312.6 FF, spreads 12.4/10.7 and 11.9/12.7; check-scan 16 chains 35288 flops; check-slvt 0%; check-x; check-floorplan-lajes_fgd 16 rules"
r87,6c62e12,fgd_framer,final,45.1,0.0,3.8,0,0,14792,,"make signoff from a clean clone of 6c62e12 (/var/cache/release-s17, empty build folder, 4 threads, 12 for the post-route reroute): layout step 3090 s; final netlist, DEF, LEF, Liberty views and every stage report byte-identical to r81 (synthesized netlist only its source paths), SPEF only its date line, GDS geometry digest the same; record runs/r87_make_signoff_clean.rst"
r87,6c62e12,fgd_framer,signoff,44.4,,3.5,0,0,14792,2527.0,"signoff run -j 4 within make signoff: SIGNOFF PASS, 26 checks, 23 min; every figure as r81's but the simulation time"
r87,6c62e12,lajes_fgd,final,20.9,0.0,8.6,0,0,35281,,"top from synthesis within make signoff (layout step 5825 s): synthesized netlist differs from r83's (28171.6 um2 against 28172.2; r83 was synthesized and placed on the slow view of r81's first post-route start, which the synthesis signature did not count); placement setup +27.5 ps; tree 2534 scan inputs reconnected over 918 run nets, target 490.7 ps, 233+93 balance buffers, 1525 hold buffers, +10.5/+0.6; groute 0 overflow 735577 um, 266 buffers in 7 nets, 606+78 hold buffers, +8.2/-4.6; eco before +28.7/-8.1, 976 new or resized (422 HB4xp67), reroute 9570 1730 1337 32 4 4 0 violations in 37 min peak 32.1 GB; Vt 5 swaps +19.9 to +20.9; core_clk 448.5 to 515.9 ps SS, 257.0 to 316.5 FF; router paths +351.5 and +403.1 ps; 153617 placed cells in all"
r87,6c62e12,lajes_fgd,signoff,21.6,,8.6,0,0,35281,4991.0,"signoff run -j 4 within make signoff with the partition's run beside it: SIGNOFF PASS, 29 checks, 65 min; setup +21.6 ps SS hold +8.6 ps SS (+10.9 FF) power 224.4 mW ir 1.45% drc 0 port skew 14.3 ps clock skew 67.5 ps clock-pin slew 49.1 ps wire 650897 um coverage 97.9/98.1 mutants 86.7/95; record 19 of 19 against r86's figures"
r87,6c62e12,lajes_fgd,flat,14.7,,8.6,,,,,"own checks within make signoff, each with its self-test, all pass: flat timing core_clk insertion 566.9 ps SS 357.6 FF, skew 79.0 SS 76.6 FF, top branch 61.0 ps SS (the eight gate_disable flops latest, 554.1 ps), setup +14.7 hold +8.6 SS, hold +10.0 FF, shift passes, gate enables +379.9 setup +361.6 hold at least; check-skew-lajes_fgd insertion 554.1 SS 339.9 FF, spreads 11.6/10.1 and 11.7/10.5; check-scan 16 chains 35288 flops; check-slvt 0%; check-x; both floorplan checks; handoff collected"
r88,a615556,fgd_framer,final,48.5,0.0,4.1,0,0,14709,,"partition from synthesis with the synchronized reset assertion, make from an empty build folder in a clone of a615556, 48 min: 3796 flops all swapped to scan flops; groute repair +24.0/+3.2; eco +56.5/+1.7 before extraction; final core_clk +48.5/+4.1 tx_clk +259.6/+9.8; 1354 repair buffers (608 HB4xp67)"
r88,a615556,fgd_framer,signoff,45.5,,2.8,0,0,14709,2510.1,"signoff run -j 3 --record on r88's partition: 24 passed, crossings failed on its shift-mode reset entry (matches no crossing; entry dropped in 51d8822, crossings then 7 of 7); setup +45.5 SS hold +2.8 FF power 6.783 mW ir 0.32% coverage 100/100 mutants 93.3/95; figures written to runs/signoff.csv"
r88,a615556,lajes_fgd,final,9.5,0.0,10.2,0,0,34978,,"top from synthesis on r88's partition views, make in the same clone, 79 min: tree 2502 scan inputs reconnected over 916 run nets, 1431 hold buffers, +11.3/+2.0; groute 0 overflow 729227 um, -25.2/-22.5 before its repair, -2.5/-5.8 after; eco before +11.2/-11.3, 1023 new or resized (556 HB4xp67), reroute 1650 1438 60 2 2 0 violations, 33 min peak 31.3 GB; Vt 2 swaps +9.5; router paths +316.4 and +311.8 ps; 152650 placed cells in all"
r88,a615556,lajes_fgd,signoff,6.9,,10.2,0,0,34978,4960.7,"signoff run -j 8 --record on r88's layout: 26 passed; gatesim 0 of 24 (fgd_framer's assertion fired at time 0 from random starts, the partition being simulated as RTL; bench turns assertions off until reset in b51c413) and levels (the partition's record run had failed); setup +6.9 ps SS (scan_out[1] output path) hold +14.6 SS +10.2 FF power 224.1 mW ir 1.47% port skew 24.2 ps clock-pin slew 48.9 ps coverage 99.4/99.5 mutants 86.7/95; figures written to runs/signoff.csv"
r88,cfa44ac,fgd_framer,signoff,45.5,,2.8,0,0,14709,2510.1,"signoff run -j 4 within make signoff on r88's layout (layout steps up to date): SIGNOFF PASS, 26 checks, 31 min; setup +45.5 ps SS hold +2.8 ps FF power 6.783 mW ir 0.32% drc 0 port skew 18.4 ps clock skew 46.9 ps coverage 100/100 mutants 93.3/95; record 19 of 19"
r88,cfa44ac,lajes_fgd,signoff,6.9,,10.2,0,0,34978,4960.7,"signoff run -j 4 within make signoff on r88's layout with the partition's run beside it: SIGNOFF PASS, 29 checks, 62 min; setup +6.9 ps SS (scan_out[1] output path) hold +14.6 ps SS (+10.2 FF) power 224.1 mW ir 1.47% drc 0 port skew 24.2 ps clock skew 72.3 ps clock-pin slew 48.9 ps wire 649843 um coverage 99.4/99.5 mutants 86.7/95 gatesim 24 of 24; record 19 of 19"
r88,cfa44ac,lajes_fgd,flat,9.7,,8.3,,,,,"own checks within make signoff (11 of 11 steps, 1 h 33 min), each with its self-test, all pass: flat timing core_clk insertion 567.2 ps SS 355.4 FF, skew 83.9 SS 87.1 FF, top branch 73.3 ps SS, setup +9.7 hold +14.6 SS, hold +8.3 FF, shift +14.6/+9.5, gate enables +370.4 at least at SS; tx_clk flat at most 164.1 ps skew 14.5 ps; check-scan 16 chains 35306 flops; check-slvt 0%; check-x; both floorplan checks; handoff collected"
r89,8b07d26,lajes_fgd,bench,,,,,,,,"signoff run --only bench on the working tree: 24 of 24 with the new resets_core; with the EVENTS reset removed from rtl/fgd_config.sv resets_core fails (read of 0x11 seen 0x00000100), and the bench of 846702e passes 24 of 24 on that RTL; coverage 99.4/99.5 mutants 86.7/95 unchanged"
r89,7408468,lajes_fgd,faults,,,,,,,,"signoff run --only faults: the planted EVENTS reset removal caught by run/test=resets_core,seed=3 (1 of 1, 139 s); with the bench of 846702e the check fails; CI of 7408468 7 passed 0 failed in 681 s"
r89,7408468,fgd_framer,signoff,45.5,,2.8,0,0,14709,2510.1,"signoff run -j 4 within make signoff from an empty build folder (clean clone of 7408468; partition layout 6196 s): SIGNOFF PASS, 26 checks, 2504 s, figures equal to r88's; gatesim 22 of 22 with the new resets_core on the partition's netlists; record 19 of 19. The top's layout did not finish within the session, so the top's sign-off at 7408468 was not run"
