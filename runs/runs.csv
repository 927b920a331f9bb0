run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,commit,note
slice-synth-1,2026-12-21,txr_slice,synthesis,13,,,,,4464.5,66cfda5,"24045 cells at QUEUES 128, estimated slack, area with the banks"
slice-place-1,2026-12-21,txr_slice,place,13.4,0.0,0.6,,,5017.0,66cfda5,"ideal clocks, hold at the fast corner, area with the banks"
top-synth-1,2026-12-21,txr_top,synthesis,3,,,,,1835.6,66cfda5,"10926 cells with 8 slices, estimated slack, area without slices"
top-place-1,2026-12-21,txr_top,place,-78.3,-228.7,15.4,,,2519.5,66cfda5,"misses on inspect_queue into the slices, ideal clocks, area without slices"
slice-route-1,2026-12-21,txr_slice,cts,35.5,0.0,12.0,,,,fd78c55,"bank clock pins on a buffer each, placement parasitics"
slice-route-1,2026-12-21,txr_slice,global route,27.3,0.0,12.1,34,,5104.0,fd78c55,"overflow over the adjusted capacity only, at the pick region's north edge"
slice-route-1,2026-12-21,txr_slice,detailed route,,,,,554,5104.0,fd78c55,"failed: markers at the pin edges of the inner banks, off the outer banks' track phase"
slice-route-2,2026-12-21,txr_slice,place,-2.6,-4.6,0.6,,,5018.0,fd78c55,"inner banks moved onto the outer banks' track phase, ideal clocks"
slice-route-2,2026-12-21,txr_slice,cts,40.4,0.0,12.0,,,5080.0,fd78c55,"mean register clock arrival 196.9 ps at SS, placement parasitics"
slice-route-2,2026-12-21,txr_slice,global route,29.8,0.0,12.0,20,,5113.0,fd78c55,"overflow over the adjusted capacity only, free tracks on every edge"
slice-route-2,2026-12-21,txr_slice,final,49.4,0.0,11.8,,0,5113.0,fd78c55,"extracted; sign-off setup +66.8 ps and hold +11.3 ps"
top-place-2,2026-12-21,txr_top,place,61.1,0.0,15.5,,,2345.0,fd78c55,"inspect stage beside each slice, routed slice views, ideal clocks; +55.8 ps on the placed views; area without slices, taps and fill"
top-clock-tree-1,2026-12-21,txr_top,cts,6.2,,-142.7,,,,fd78c55,"failed: placed slice views with 1696 fF clock pins, slice pins at 729 ps, 4252 hold buffers"
top-clock-tree-2,2026-12-21,txr_top,cts,47.7,0.0,10.0,,,,fd78c55,"one register root, gated registers 127 ps after the plain ones, 2749 hold buffers"
top-clock-tree-3,2026-12-21,txr_top,cts,37.0,0.0,10.1,,,2515.5,fd78c55,"gate root of its own, three branches balanced, core_clk spread 46.5 ps at SS, 896 hold buffers"
top-route-1,2026-12-21,txr_top,cts,63.9,0.0,10.0,,,2515.5,fd78c55,"trunk rule of double spacing alone, core_clk spread 45.1 ps at SS"
top-route-1,2026-12-21,txr_top,global route,96.5,0.0,10.4,17,,3086.5,fd78c55,"overflow over the adjusted capacity only; 5039 buffers on nets over the slices, 1248 hold buffers"
top-route-1,2026-12-21,txr_top,detailed route,,,,,0,3086.5,fd78c55,"0 markers, slice GDS merged"
top-route-1,2026-12-21,txr_top,final,112.2,0.0,10.4,,0,3086.5,fd78c55,"extracted; flat timing setup +33.5 ps, hold +10.4 ps at FF, skew 48.5 ps, insertion 492.5 ps"
slice-route-3,2026-12-21,txr_slice,place,24.8,0.0,0.8,,,,fd78c55,"dense M5 straps over the banks, rows 2.1 um below them, ideal clocks"
slice-route-3,2026-12-21,txr_slice,cts,34.9,0.0,12.0,,,,fd78c55,"mean register clock arrival 191.5 ps at SS, placement parasitics"
slice-route-3,2026-12-21,txr_slice,global route,27.2,0.0,,6,,,fd78c55,"overflow over the adjusted capacity only"
slice-route-3,2026-12-21,txr_slice,final,39.8,0.0,10.2,,0,5160.0,fd78c55,"extracted; sign-off drop on VSS 3.54 mV at a bank clock buffer, over the 3.5 mV limit"
slice-route-4,2026-12-21,txr_slice,place,1.6,0.0,0.7,,,5017.0,fd78c55,"core M5 straps at 2.7 um, ideal clocks"
slice-route-4,2026-12-21,txr_slice,cts,36.5,0.0,12.1,,,5108.0,fd78c55,"bank clock buffers under strap pairs, mean register clock arrival 178.8 ps at SS"
slice-route-4,2026-12-21,txr_slice,global route,30.2,0.0,12.1,10,,5137.0,fd78c55,"overflow over the adjusted capacity only"
slice-route-4,2026-12-21,txr_slice,final,26.7,0.0,10.2,,0,5137.0,fd78c55,"extracted; sign-off setup +58.5 ps, hold +9.5 ps, drop 1.90 mV"
top-grid-1,2026-12-21,txr_top,final,104.6,0.0,10.9,,0,,fd78c55,"2 um M9 straps under each pad column (four asked, two drawn), M8 2 um at 7.2 um over the slices; sign-off drop 2.95% VDD, 3.73% VSS"
top-grid-2,2026-12-21,txr_top,final,92.9,0.0,10.4,,0,,fd78c55,"as top-grid-1 with M7 pairs at 2.7 um; sign-off drop 2.51% VDD, 3.34% VSS"
top-grid-3,2026-12-21,txr_top,final,97.4,0.0,9.8,,0,3121.8,fd78c55,"M7 offset on the slice centres, M8 at 6.4 um over the slices, views of slice-route-4; sign-off drop 2.26% VDD, 3.15% VSS"
top-route-2,2026-12-21,txr_top,place,49.1,0.0,15.3,,,,fd78c55,"views of slice-route-4, grid of top-grid-3, ideal clocks"
top-route-2,2026-12-21,txr_top,cts,43.2,0.0,10.0,,,2530.8,fd78c55,"9 delay buffers, core_clk spread 37.3 ps at SS, 1211 hold buffers"
top-route-2,2026-12-21,txr_top,global route,95.4,0.0,11.3,10,,3121.8,fd78c55,"overflow over the adjusted capacity only; 4739 buffers on nets over the slices, 1663 hold buffers"
top-route-2,2026-12-21,txr_top,detailed route,,,,,0,3121.8,fd78c55,"0 markers, slice GDS of slice-route-4 merged"
top-route-2,2026-12-21,txr_top,final,97.4,0.0,9.8,,0,3121.8,fd78c55,"extracted; sign-off setup +104.2 ps, hold +10.8 ps, drop 2.27% VDD and 3.16% VSS; flat setup +42.6 ps, skew 52.5 ps, insertion 496.3 ps"
top-grid-4,2026-12-21,txr_top,final,,,,,,,fd78c55,"trial: as top-grid-3 with four M9 straps of each rail under each pad column, 4.67 um apart; sign-off drop 2.01% VDD, 2.86% VSS; not committed"
slice-signoff-2,2026-12-21,txr_slice,sign-off,58.5,0.0,9.5,,0,5093.3,85978cf,"whole run on the frozen RTL: SIGNOFF PASS, 28 checks; drop 0.27%"
top-signoff-2,2026-12-21,txr_top,sign-off,104.2,0.0,10.8,,0,3121.8,85978cf,"whole run on the frozen RTL: SIGNOFF OPEN, 28 checks, VSS drop 3.16% against 2.5%; flat timing +42.6/+9.0 ps"
top-grid-5,2026-12-21,txr_top,final,,,,,0,3121.8,7a25049,"four M9 straps of each rail under each pad column, 4.67 um apart, by the bump rule; --only power,ir: drop 2.01% VDD, 2.86% VSS"
top-grid-6,2026-12-21,txr_top,final,,,,,0,3121.8,7a25049,"as top-grid-5 with the extra M8 over the slice rows given to VSS; --only power,ir: drop 2.82% VDD, 1.95% VSS"
top-grid-7,2026-12-21,txr_top,final,,,,,0,3121.8,7a25049,"as top-grid-5 with one M8 stripe command, rails alternating every 3.2 um over the die; --only power,ir: drop 1.61% VDD, 1.57% VSS"
eco-1,2026-12-21,txr_slice,final,26.7,0.0,10.2,,0,3969.8,73bbdb4,"ECO script on the routed slice: one INVx1 on fill sites, 3 nets rerouted, no violation; flow timing equal to the base's"
release-1,2026-12-21,txr_slice,sign-off,58.5,0.0,9.5,,0,3969.7,0a958e8,"clean checkout's make signoff: SIGNOFF PASS, 28 checks; drop 0.27%; release bars passed on the main build"
release-1,2026-12-21,txr_top,sign-off,111.3,0.0,10.5,,0,3071.6,0a958e8,"clean checkout's make signoff: SIGNOFF PASS, 29 checks; drop 1.61% VDD, 1.57% VSS; flat +42.6/+9.6 ps, insertion 500.6 ps, skew 55.2 ps; release bars passed"
release-1,2026-12-21,txr_slice-eco,sign-off,58.5,0.0,9.5,,0,3969.8,0a958e8,"clean checkout's make signoff: SIGNOFF PASS, 29 checks, 1 cell added; release bars passed"
release-1,2026-12-21,txr_top-eco,sign-off,111.3,0.0,10.5,,0,3071.6,724dc6d,"clean checkout's make signoff-top-eco: SIGNOFF PASS, 30 checks, netlist and clock tree frozen; drop 1.61% VDD, 1.57% VSS; release bars passed"
spare-1,2026-12-21,txr_slice,sign-off,66.8,0.0,8.4,,0,3974.5,13672d0,"18 spare islands (234 cells): SIGNOFF PASS, 28 checks; drop 0.33%; rebuilt byte for byte on f503e72"
spare-1,2026-12-21,txr_slice-eco,sign-off,66.8,0.0,8.4,,0,3974.5,13672d0,"hold ECO script unchanged on the new base: SIGNOFF PASS, 29 checks, 1 cell added, 0 moved"
spare-1,2026-12-21,txr_top,sign-off,123.0,0.0,6.7,,0,3055.1,13672d0,"12 spare islands: SIGNOFF OPEN, 28 checks, equiv left 3 csr_clk spare flops undecided; metal script then broke the slew limit on 76 pins"
spare-2,2026-12-21,txr_top,route,,,-21.2,,,,de62213,"islands of de62213 with the earlier 10 ps hold margin: shift-mode hold at the AXI4-Lite inputs -21.2 ps at FF, 41 endpoints (--only slack)"
spare-2,2026-12-21,txr_top,sign-off,125.7,0.0,24.4,,0,3460.2,de62213,"hold margin 40 ps, slew margin 15%: SIGNOFF PASS, 29 checks; drop 1.61% VDD, 1.57% VSS; flat +50.7/+9.6 ps, insertion 506.8 ps, skew 54.2 ps; summed drop 1.94%"
spare-2,2026-12-21,txr_top-eco,sign-off,125.7,0.0,24.4,,0,3460.2,de62213,"SIGNOFF PASS, 30 checks; netlist and clock tree frozen"
metal-1,2026-12-21,txr_top-metal,sign-off,51.1,0.0,24.5,,0,3460.2,de62213,"58 spare gates and 3 spare flops rewired: SIGNOFF PASS, 30 checks; 0 cells added, removed, moved or resized; 142 nets rerouted; own checks pass"
metal-1,2026-12-21,txr_top-eco-metal,sign-off,51.1,0.0,24.5,,0,3460.2,de62213,"metal top with the ECO slices: SIGNOFF PASS, 30 checks; own checks pass"
release-1.1,2026-12-21,txr_slice,sign-off,66.8,0.0,8.4,,0,3974.5,661fa55,"--release: SIGNOFF PASS, 29 checks; clean checkout of f503e72 rebuilt every layout file of the four revisions byte for byte"
release-1.1,2026-12-21,txr_top,sign-off,125.7,0.0,24.4,,0,3460.2,661fa55,"--release: SIGNOFF PASS, 30 checks"
release-1.1,2026-12-21,txr_top-metal,sign-off,51.1,0.0,24.5,,0,3460.2,661fa55,"--release: SIGNOFF PASS, 31 checks"
hold-mode-0,2026-12-22,txr_top,sign-off --only,62.5,0.0,10.1,,,,5b7dbbd,"flow of 6d2df77 with setup margin 0: refetch outputs at +62.5 ps; not committed"
hold-mode-control,2026-12-22,txr_top,sign-off --only,119.3,0.0,4.4,,,,5b7dbbd,"control on the flow of 6d2df77: functional constraints only in repair, hold margin 10 ps: shift-mode hold +4.4 ps at axil_awaddr[7]; not committed"
hold-mode-1,2026-12-22,txr_top,sign-off,142.6,0.0,10.7,,0,3097.0,6d2df77,"both modes in repair, setup margin 80 ps: 2,253 hold buffers, 21,005 placed cells; 28 passed, levels failed on the slice's stale record"
release-1.2,2026-12-22,txr_slice,sign-off,66.8,0.0,8.4,,0,3974.5,f7d6708,"make signoff from a clean checkout (--record): SIGNOFF PASS, 28 checks; --release: SIGNOFF PASS, 29 checks; every slice file byte-identical to release 1.1"
release-1.2,2026-12-22,txr_slice-eco,sign-off,66.8,0.0,8.4,,0,3974.5,f7d6708,"--record: SIGNOFF PASS, 29 checks; --release: SIGNOFF PASS, 30 checks"
release-1.2,2026-12-22,txr_top,sign-off,142.6,0.0,10.7,,0,3097.0,f7d6708,"--record: SIGNOFF PASS, 29 checks; --release: SIGNOFF PASS, 30 checks; 2,253 hold buffers"
release-1.2,2026-12-22,txr_top-eco,sign-off,142.6,0.0,10.7,,0,3097.0,f7d6708,"--record: SIGNOFF PASS, 30 checks; --release: SIGNOFF PASS, 31 checks"
release-1.2,2026-12-22,txr_top-metal,sign-off,142.6,0.0,10.7,,0,3097.0,f7d6708,"--record: SIGNOFF PASS, 30 checks; --release: SIGNOFF PASS, 31 checks; 143 nets rerouted, no cell changed"
release-1.2,2026-12-22,txr_top-eco-metal,sign-off,142.6,0.0,10.7,,0,3097.0,f7d6708,"--record: SIGNOFF PASS, 30 checks; --release: SIGNOFF PASS, 31 checks"
spread-1,2026-12-22,txr_top,sign-off --only,142.6,0.0,10.7,,,3097.0,5a0e243,"release 1.2's layouts rebuilt byte for byte; flow timer against sign-off by endpoint class: refetch outputs read 39.4 ps short at global route, 23.2 ps on the final layout"
spread-1,2026-12-22,txr_slice,sign-off --only,66.8,0.0,8.4,,,3974.5,5a0e243,"flow timer against sign-off: 38.3 ps short on average at global route within 100 ps of the worst"
spread-1-grade-settings,2026-12-22,txr_top,sign-off --only,112.0,0.0,3.6,,,,5a0e243,"release 1.2's top from its placement with the grade's estimates and 12 ps setup margin: 1,762 hold buffers; shift hold +3.6 ps at axil_awaddr[8]; outside the build, not committed"
g11-0,2026-12-22,txr_slice_g11,sign-off --only,45.2,0.0,,,,,6a657bd,"1.0 GHz flow at 909 ps, margins 10 and 80 ps, platform wire values"
g11-0,2026-12-22,txr_top_g11,sign-off --only,83.8,0.0,10.5,,,,6a657bd,"flat with these runs' parasitics +20.4 ps setup, +7.8 ps hold"
g11-1,2026-12-22,txr_slice_g11,sign-off --only,46.3,0.0,11.0,,,,3cd1a62,"estimates from the extraction rules, setup margin 18 ps"
g11-1,2026-12-22,txr_top_g11,sign-off --only,49.1,0.0,9.6,,,,3cd1a62,"setup margin 12 ps; min_period failed by 29.7 ps at the slice clock pins: slice view 938.7 ps"
g11-2,2026-12-22,txr_slice_g11,flow,33.3,0.0,,,,,d03583f,"global-route repair with scan_en held low; slice view 936.3 ps; reverted"
g11-3,2026-12-22,txr_slice_g11,flow,26.7,0.0,,,,,d03583f,"read clock of each bank four delay cells later; slice view 933.2 ps; not committed"
g11-4,2026-12-22,txr_slice_g11,sign-off,46.3,0.0,11.0,,0,3990.6,672c243,"views with each gate input timed alone (slice view 870.9 ps): SIGNOFF PASS, 28 checks, drop 0.27% with 2.75 mW macros"
g11-4,2026-12-22,txr_top_g11,sign-off,80.3,0.0,8.7,,0,3078.5,672c243,"28 passed, equiv failed: 15 csr_clk spare flops undecided (tool row); own checks pass, flat +41.6/+8.7 ps, 2,047 hold buffers, power 349.9 mW"
release-1.3,2026-12-22,txr_slice,sign-off,66.8,0.0,8.4,,0,3974.5,672c243,"make signoff from a clean checkout (--record): SIGNOFF PASS, 28 checks; --release: SIGNOFF PASS, 29 checks; every file byte-identical to release 1.2"
release-1.3,2026-12-22,txr_top,sign-off,142.6,0.0,10.7,,0,3097.0,672c243,"--record: SIGNOFF PASS, 29 checks; --release: SIGNOFF PASS, 30 checks"
release-1.3,2026-12-22,txr_slice-eco,sign-off,66.8,0.0,8.4,,0,3974.5,672c243,"--record: SIGNOFF PASS, 29 checks; --release: SIGNOFF PASS, 30 checks"
release-1.3,2026-12-22,txr_top-eco,sign-off,142.6,0.0,10.7,,0,3097.0,672c243,"--record: SIGNOFF PASS, 30 checks; --release: SIGNOFF PASS, 31 checks"
release-1.3,2026-12-22,txr_top-metal,sign-off,142.6,0.0,10.7,,0,3097.0,672c243,"--record: SIGNOFF PASS, 30 checks; --release: SIGNOFF PASS, 31 checks"
release-1.3,2026-12-22,txr_top-eco-metal,sign-off,142.6,0.0,10.7,,0,3097.0,672c243,"--record: SIGNOFF PASS, 30 checks; --release: SIGNOFF PASS, 31 checks"
release-1.3,2026-12-22,txr_slice_g11,sign-off,46.3,0.0,11.0,,0,3990.6,672c243,"--record: SIGNOFF PASS, 28 checks; --release: SIGNOFF PASS, 29 checks; files equal to run g11-4"
release-1.3,2026-12-22,txr_top_g11,sign-off,80.3,0.0,8.7,,0,3078.5,672c243,"--record: SIGNOFF OPEN on the equiv tool row (15 csr_clk spare flops undecided), 28 passed; --release: FAIL on that item, 29 passed; own routed-top proof passes"
b-0,2026-12-23,txr_slice-b,sign-off,53.9,0.0,11.3,,0,3950.2,a82a683,"working tree before 5928b13: gated ring clocks, margins 18/12, no re-stitch; whole run SIGNOFF PASS, 28 checks, 22.88 mW"
b-0,2026-12-23,txr_top-b,sign-off,102.8,0.0,10.0,,0,3114.3,a82a683,"whole run FAIL: bench on the model's ID, equiv left 6 csr_clk spare flops undecided; 188.2 mW"
b-1,2026-12-23,txr_top-b,sign-off --only,68.6,0.0,10.3,,,2963.6,a82a683,"chains stitched again: equiv and rtl FAIL, the re-stitch moved a chain end that fed functional loads"
b-2,2026-12-23,txr_slice-b,sign-off --only,48.2,0.0,11.4,,,3944.3,5928b13,"re-stitch keeps the last flop, slice setup margin 4; 22.89 mW"
b-2,2026-12-23,txr_top-b,sign-off --only,103.9,0.0,10.1,,,2997.7,5928b13,"equiv and rtl pass"
b-3,2026-12-23,txr_top-b,sign-off --only,111.9,0.0,9.8,,,2998.4,5928b13,"top setup margin 16 from the measured spread; flat +48.1/+8.3 ps, skew 87.5 ps"
release-1.4,2026-12-23,txr_slice,sign-off,66.8,0.0,8.4,,0,3974.5,5928b13,"make signoff from a clean checkout (--record): SIGNOFF PASS, 28 checks; figures of release 1.3"
release-1.4,2026-12-23,txr_top,sign-off,142.6,0.0,10.7,,0,3097.0,5928b13,"--record: SIGNOFF PASS, 29 checks"
release-1.4,2026-12-23,txr_slice-eco,sign-off,66.8,0.0,8.4,,0,3974.5,5928b13,"--record: SIGNOFF PASS, 29 checks"
release-1.4,2026-12-23,txr_top-eco,sign-off,142.6,0.0,10.7,,0,3097.0,5928b13,"--record: SIGNOFF PASS, 30 checks"
release-1.4,2026-12-23,txr_top-metal,sign-off,142.6,0.0,10.7,,0,3097.0,5928b13,"--record: SIGNOFF PASS, 30 checks"
release-1.4,2026-12-23,txr_top-eco-metal,sign-off,142.6,0.0,10.7,,0,3097.0,5928b13,"--record: SIGNOFF PASS, 30 checks"
release-1.4,2026-12-23,txr_slice_g11,sign-off,46.3,0.0,11.0,,0,3990.6,5928b13,"--record: SIGNOFF PASS, 28 checks"
release-1.4,2026-12-23,txr_top_g11,sign-off,80.3,0.0,8.7,,0,3078.5,5928b13,"--record: SIGNOFF OPEN on the equiv tool row (15 csr_clk spare flops undecided), 28 passed"
release-1.4,2026-12-23,txr_slice-b,sign-off,48.2,0.0,11.4,,0,3944.3,5928b13,"--record: SIGNOFF PASS, 28 checks; --release: SIGNOFF PASS, 29 checks; 22.89 mW"
release-1.4,2026-12-23,txr_top-b,sign-off,111.9,0.0,9.8,,0,2998.4,5928b13,"--record: SIGNOFF PASS, 29 checks; 188.2 mW; own checks pass at d774eca"
release-1.4-bars,2026-12-23,txr_top-metal,sign-off,142.6,0.0,10.7,,0,3097.0,d20c2ae,"--release on the layout built again (release 1.2's sha256 digests): SIGNOFF PASS, 31 checks"
release-1.4-bars,2026-12-23,txr_top-eco-metal,sign-off,142.6,0.0,10.7,,0,3097.0,d20c2ae,"--release: SIGNOFF PASS, 31 checks"
release-1.4-bars,2026-12-23,txr_slice_g11,sign-off,46.3,0.0,11.0,,0,3990.6,d20c2ae,"--release: SIGNOFF PASS, 29 checks"
release-1.4-bars,2026-12-23,txr_top_g11,sign-off,80.3,0.0,8.7,,0,3078.5,d20c2ae,"--release: SIGNOFF FAIL on the equiv tool row alone (15 csr_clk spare flops undecided with signoff 1.6d), 29 passed"
release-1.4-2,2026-12-23,txr_slice,sign-off,66.8,0.0,8.4,,0,3974.5,f487d1b,"clean checkout, make signoff then make release-bars: --record SIGNOFF PASS, 28 checks; --release SIGNOFF PASS, 29 checks; figures unchanged"
release-1.4-2,2026-12-23,txr_top,sign-off,142.6,0.0,10.7,,0,3097.0,f487d1b,"clean checkout, make signoff then make release-bars: --record SIGNOFF PASS, 29 checks; --release SIGNOFF PASS, 30 checks; figures unchanged"
release-1.4-2,2026-12-23,txr_slice-eco,sign-off,66.8,0.0,8.4,,0,3974.5,f487d1b,"clean checkout, make signoff then make release-bars: --record SIGNOFF PASS, 29 checks; --release SIGNOFF PASS, 30 checks; figures unchanged"
release-1.4-2,2026-12-23,txr_top-eco,sign-off,142.6,0.0,10.7,,0,3097.0,f487d1b,"clean checkout, make signoff then make release-bars: --record SIGNOFF PASS, 30 checks; --release SIGNOFF PASS, 31 checks; figures unchanged"
release-1.4-2,2026-12-23,txr_top-metal,sign-off,142.6,0.0,10.7,,0,3097.0,f487d1b,"clean checkout, make signoff then make release-bars: --record SIGNOFF PASS, 30 checks; --release SIGNOFF PASS, 31 checks; figures unchanged"
release-1.4-2,2026-12-23,txr_top-eco-metal,sign-off,142.6,0.0,10.7,,0,3097.0,f487d1b,"clean checkout, make signoff then make release-bars: --record SIGNOFF PASS, 30 checks; --release SIGNOFF PASS, 31 checks; figures unchanged"
release-1.4-2,2026-12-23,txr_slice_g11,sign-off,46.3,0.0,11.0,,0,3990.6,f487d1b,"clean checkout, make signoff then make release-bars: --record SIGNOFF PASS, 28 checks; --release SIGNOFF PASS, 29 checks; figures unchanged"
release-1.4-2,2026-12-23,txr_top_g11,sign-off,80.3,0.0,8.7,,0,3078.5,f487d1b,"clean checkout, make signoff then make release-bars: --record OPEN on the equiv tool row (28 passed), --release FAIL on it alone (29 passed)"
release-1.4-2,2026-12-23,txr_slice-b,sign-off,48.2,0.0,11.4,,0,3944.3,f487d1b,"clean checkout, make signoff then make release-bars: --record SIGNOFF PASS, 28 checks; --release SIGNOFF PASS, 29 checks; figures unchanged"
release-1.4-2,2026-12-23,txr_top-b,sign-off,111.9,0.0,9.8,,0,2998.4,f487d1b,"clean checkout, make signoff then make release-bars: --record SIGNOFF PASS, 29 checks; --release SIGNOFF PASS, 30 checks; figures unchanged"
inspect-1,2026-12-23,txr_top,bench,,,,,,,5892ad9,"locked top testbench: test=csr_reset fails on the top bench of all six revisions, 140233 read for 1c0611 or 0c0c22"
inspect-2,2026-12-23,txr_top,bench,,,,,,,fa39f22,"slice select through inspect_slice_q: every run of the six top benches passes, test=csr_reset 917 cycles"
equiv-1.5,2026-12-23,txr_top,equiv,,,,,,,fa39f22,"signoff run --only equiv on the new tops: 5 (base), 7 (metal), 8 (b), 10 (grade) unused csr_clk spare flops undecided; own eqcheck proofs decide all"
metal-1.5-1,2026-12-24,txr_top-metal,sign-off,,,,,,,abf0d4a,"FAIL electrical: 3 pins over the slew limit, spare_axil_7_or2/B 449.8 ps; read-held flag wired from a flop in the spine"
metal-1.5-2,2026-12-24,txr_top-metal,sign-off,,,,,,,c5cf388,"--only electrical,equiv,frozen after the spare buffer: electrical PASS (234.2 ps), frozen PASS (0 cells, 148 nets), equiv 7 undecided"
release-1.5,2026-12-24,txr_top-metal,sign-off,151.2,0.0,7.4,,0,3190.1,c5cf388,"same checkout at c5cf388 (metal script buffers the read-held flag): --record OPEN on the equiv tool row alone (29 passed), 7 undecided"
release-1.5,2026-12-24,txr_top-eco-metal,sign-off,151.2,0.0,7.4,,0,3190.1,c5cf388,"same checkout at c5cf388: --record OPEN on the equiv tool row alone (29 passed)"
release-1.5,2026-12-24,txr_slice_g11,sign-off,46.3,0.0,11.0,,0,3990.6,c5cf388,"same checkout at c5cf388: --record SIGNOFF PASS, 28 checks"
release-1.5,2026-12-24,txr_top_g11,sign-off,63.8,0.0,5.7,,0,3028.9,c5cf388,"same checkout at c5cf388: --record OPEN on the equiv tool row alone (28 passed), 10 undecided"
release-1.5,2026-12-24,txr_slice-b,sign-off,48.2,0.0,11.4,,0,3944.3,c5cf388,"same checkout at c5cf388: --record SIGNOFF PASS, 28 checks"
release-1.5,2026-12-24,txr_top-b,sign-off,85.4,0.0,10.5,,0,3054.7,c5cf388,"same checkout at c5cf388: --record OPEN on the equiv tool row alone (28 passed), 8 undecided"
handoff-1.5,2026-12-24,txr_top,handoff,,,,,,,c5cf388,"make handoff, check-handoff-sdc 72 of 72 (largest difference 0.002 ps), check-handoff-sdc-fail fails on its seven bad inputs"
package-values-1,2026-12-25,txr_top,bench,,,,,,,7463a6b,"package cases on the model of 7463a6b: GUARD_LIMIT 4, OUT_CREDITS 6 and ID 0x5458_5209 pass all ten top runs; seven other value cases caught"
package-values-2,2026-12-25,txr_top,bench,,,,,,,30b83c8,"model with its own copy of the documents' values: 19 of 19 package cases caught, GUARD_LIMIT 4 by test=invalidate alone"
