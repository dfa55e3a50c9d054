run,date,commit or state,stage reached,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
scan-12-lanes,2026-12-22,648a875 with LANES 12,scan,,,,,,,"groups 2507/2309/2057/3525 flip-flops, spread 71.4%; group map changed"
scan-11-lanes,2026-12-22,3839b94,scan,,,,,,1574000,"groups 2507/2489/2478/2496, spread 1.2%; chains 619 to 627; one lockup latch"
grt-scan-first-floorplan,2026-12-22,3839b94,scan (trial global route),,,,2652,,1574000,"hot spot in channel B east of the centre gap (reg_file, mbist, feed, memory nets) and the bus pins at the west edge"
cts-first,2026-12-22,3839b94,cts,0.133,0.000,0.233,,,1615382,"memory clocks 0.52 to 0.86 ns early at slow (window 0.8 to 1.0); hold cells 0.31% of cell area"
grt-scan-wider-channel-b,2026-12-22,3839b94 with channel B 223 um and bus at 0.84 um per layer,scan (trial global route),,,,723,,1574000,"bus band clear; left: vertical through the S1/S2 centre gap and over rows S1/S2"
cts-below-gate,2026-12-22,f75a071 with channel B 223 um and the bus at 0.84 um,cts,0.742,0.000,0.108,,,1620060,"register insertion 1.84 ns at slow; memory clocks 0.33 to 0.77 ns early at slow (window 0.8 to 1.0); hold cells 0.41%"
route-s3-gaps-open,2026-12-22,f75a071 with later RTL edits in the work tree,route (global),0.875,0.000,0.275,1857,,1618340,"hot spots: vertical through the row S3 gaps (cells placed in them) and channel B east of the centre gap; detailed route not started"
cts-gate-copies,2026-12-22,f75a071 with the row S3 gaps blocked,cts,,,,,,,"memory clocks from gate copies on the trunk: -0.14 to +0.52 ns early at slow, late at fast; taken out"
route-s3-gaps-blocked,2026-12-22,f75a071 with the row S3 gaps blocked,route (global),1.570,0.000,0.292,1159,,,"row S3 clear; left: channel B at x 1400 to 1600 um above the centre gap (feed, registers, memory access, BIST); detailed route not started"
place-channel-b-partial,2026-12-22,f75a071 with a 45% density cap on channel B,place,,,,,,,"the placer kept channel B empty under the partial blockage; 16% of the die over routing capacity; dropped"
route-landing-b,2026-12-22,f75a071 with row S3 gaps blocked and channel B clear 400 by 110 um above the centre gap,route (global),1.867,0.000,0.258,797,,,"channel B clear; left: channel A below the centre gap (receive data, capture, memory access); detailed route not started"
route-landing-a-b,2026-12-22,f75a071 with channels A and B clear 400 um wide about the centre gap,route (global),0.095,0.000,0.252,276,,,"left: channel B just east of the clear area (x 1500 to 1700 um); detailed route not started"
route-landing-600,2026-12-22,f75a071 with the clear areas 600 um wide and 150 um tall in channel B,route (global),,,,411,,,"worse than 400 by 110 um; taken back"
route-trial,2026-12-22,f75a071 with the floorplan fixes; ROUTE_OVERFLOW_TRIAL=1,final,0.172,0.000,0.225,276,32,1626000,"trial detailed route on an overflowing global route; 32 markers on TopVia1 and Metal5 at macro edges; ECO at 0.1 ns hold margin added 635 cells, resized 145 (at 0.05 ns: 167 and 77, setup 0.388)"
cts-route-trial,2026-12-22,f75a071 with the floorplan fixes,cts,0.477,0.000,0.231,,,1619670,"memory clocks 0.39 to 0.73 ns early at slow and 0.07 to 0.27 at fast (R13 window not met); hold cells 363 (0.36%)"
ci-clean-checkout,2026-12-22,4b3240d,route (trial detailed route; no ECO in CI),0.416,0.000,0.225,276,32,1620000,"make ci from a clean checkout in 14 min; synthesis 100,769 cells; equivalence of the routed netlist passed in 29 s; scan shift simulation passed; mutants 24 of 30 (bench of 0b5613b: 26 of 30)"
first-signoff,2026-12-22,e8356e2,final (sign-off timing layout logic),-0.154,,0.108,,0,1625600,"SIGNOFF FAIL: structure, crossings, slack, electrical, constrained; IR 0.63%; power 145.9 mW; routing passed"
ci-clean-checkout-2,2026-12-22,8337780,route (trial detailed route; no ECO in CI),,,,254,32,1617000,"make ci from a clean checkout in 14 min; equivalence of the routed netlist passed in 32 s; scan shift simulation passed; mutants 26 of 30 and 19 of 20"
place-rows-of-four,2026-12-23,68544bd with five macro rows and the group map for them,place,,,,,,,"core 2,542 x 1,693 um at 63%; groups 2,491 2,506 2,521 2,452; lanes placed into the gap of rows S1 and S2; stopped before routing"
route-rows-blocked,2026-12-23,68544bd with five macro rows and their gaps blocked,route (global),0.470,0.000,0.021,3718,,,"channel B 151 um at 56%; overflow at the inner ends of the macro pairs and over rows S3 and S4"
route-channel-b-227,2026-12-23,68544bd with five macro rows and channel B 227 um,route (global),0.444,0.000,-0.035,2243,,,"overflow at the east inner end of rows S3 and S4"
route-rows-aligned,2026-12-23,68544bd with five macro rows and rows S3 and S4 spread,route (global),0.885,0.000,-0.055,1699,,,"742 tracks at a layer adjustment of 0.15; overflow in channel B east on the correlation feed"
route-six-wide,2026-12-23,68544bd with rows of six,route (global),0.516,0.000,-0.017,631,,,"75 tracks at a layer adjustment of 0.15; channel B east of the centre gap"
cts-memory-roots,2026-12-23,68544bd with rows of six and memory roots,final,0.224,0.000,0.110,73,32,1613188,"memories 0.72 to 1.10 ns early at slow, 0.17 to 0.42 at fast; 32 router violations on TopVia1 of the supply grids next to macros; ECO added 662 cells"
cts-roots-sd2,2026-12-23,68544bd with rows of six and the channel rows removed,final,0.794,0.000,0.111,54,0,1607480,"delay cell sd2; memories 0.72 to 1.05 ns early at slow, 0.21 to 0.34 at fast; 0 router violations; ECO added 1017 cells; VSS north pin of the centre left its strap (rows beside row N removed)"
signoff-e8356e2-layout,2026-12-23,final layout of e8356e2 with the bench and configuration of 02c3fc9,whole sign-off,-0.154,,0.108,,36,1625555,"SIGNOFF FAIL: gatesim (bench race on scan_out), drc (TV1.a, TV1.b, M5.b at strap overhangs), crossings unlisted, setup and capacitance open; LVS, IR 0.63% and equivalence passed"
signoff-141f2a4,2026-12-23,141f2a4,whole sign-off,-0.036,,0.100,58,0,1619376,"SIGNOFF FAIL on the stale crossings row only; setup -0.036 ns on the BIST fail compare, one pin at 309.9 fF; DRC, LVS, gatesim, mutants 28/30 and 20/20 passed"
layout-07c5ddf,2026-12-23,07c5ddf,final,0.791,0.000,0.110,58,0,1619735,"make gds at default settings; memories 0.82 to 1.11 ns early at slow, 0.22 to 0.36 at fast; 880 hold cells (0.42%); shift-workload IR 0.47% and 0.37% at 34.7 mW"
signoff-07c5ddf,2026-12-23,07c5ddf,whole sign-off,0.051,,0.099,58,0,1619735,"SIGNOFF PASS, 29 checks; IR 0.61% at 143.9 mW; own targets open: utilization 59%, global-route overflow 58, fast-corner memory lead"
ci-clean-checkout-3,2026-12-23,af8c0d0,eco (CI flow),0.789,0.000,0.110,58,0,1619735,"make ci from a clean checkout with an empty HOME in 18 min 19 s; layout identical to layout-07c5ddf (58 tracks, 0 router violations, 880 hold cells); equivalence and scan shift simulation on the repaired netlist passed, each failing case failed"
stacks-4,2026-12-23,efeeae2 with four-cut rail via stacks,route,,,,8,0,,"reset recovery slack 2.241 ns after detailed routing and 1.972 ns at global route; THREADS=7; overflow in the gap at x 1,820 um between rows S1 and S2 macros"
stacks-8,2026-12-23,efeeae2 with eight-cut rail via stacks,route,,,,13,0,,"reset recovery slack 1.786 ns after detailed routing; THREADS=7; gap at x 1,820 um and pins of row S2"
gaps-9.6,2026-12-23,stacks-4 with 9.6 um between the macros of rows S1 and S2,route,,,,8,0,,"reset recovery slack 1.114 ns after detailed routing; THREADS=7; gap at x 1,810 um"
gaps-14.4,2026-12-23,stacks-4 with 14.4 um between the macros of rows S1 and S2,eco,0.212,,0.112,2,0,1621000,"reset recovery slack 1.561 ns; THREADS=7 and 8, same result; north mouth of the gap at x 1,807 um; ECO 1,398 hold cells (0.66%); kept"
gaps-14.4-mouths,2026-12-23,gaps-14.4 with clear areas at the gap mouths,route,,,,6,0,,"reset recovery slack 1.744 ns after detailed routing; THREADS=4; overflow moved to other gaps"
gaps-15.36,2026-12-23,stacks-4 with 15.36 um between the macros of rows S1 and S2,route,,,,47,0,,"reset recovery slack 1.591 ns after detailed routing; THREADS=4; a TopMetal1 column over rows S1 and S2 beside a strap, 35 gcell edges"
gaps-14.4-rx-centre,2026-12-23,gaps-14.4 with the receive pins of channels 3 to 7 below the centre gap,route,,,,1,0,,"reset recovery slack 1.087 ns after detailed routing, 0.5 ns lower; THREADS=7; not kept"
port-buffers-kept,2026-12-23,e8eee48 with the port buffers kept from placement on,eco,0.214,,0.108,3,0,1628000,"reset recovery slack 1.562 ns; THREADS=5 to route, 7 for the ECO; presetn keeps its buffer; 1,187 hold cells (0.68%); gap at x 1,807 um at both mouths"
eco-aim-0.35,2026-12-23,363201b with the routed repair aiming 0.35 ns,eco,0.359,,0.108,3,0,,"BIST compare into u_mbist.fail at +0.430 ns in the flow's timing; 665 cells added, 166 resized"
eco-aim-0.40,2026-12-23,363201b with the routed repair aiming 0.4 ns,eco,0.468,,0.108,3,0,,"BIST compare at +0.489 ns in the flow's timing; 666 cells added, 532 resized; kept"
eco-aim-0.45,2026-12-23,363201b with the routed repair aiming 0.45 ns,eco,,,,3,,,"stopped in its first round at 0.423 ns with -33 ns of TNS under the aim"
ci-clean-checkout-4,2026-12-23,e8eee48,eco (CI flow),,,,2,0,1621000,"make ci from a clean checkout with an empty HOME at THREADS=7 in 19 min 35 s; eco.def identical to that of signoff-e8eee48 at eight threads"
signoff-e8eee48,2026-12-23,e8eee48,whole sign-off (make signoff),0.031,,0.112,2,0,1621179,"SIGNOFF FAIL: port_buffers (presetn without its input buffer) and record (wire length 2.7% below the recorded figure); DRC, LVS, gatesim, IR 0.73% passed; 70 min"
signoff-363201b,2026-12-23,363201b,whole sign-off (make signoff; stopped in DRC),-0.038,,,3,,,"setup -0.038 ns on the BIST compare into u_mbist.fail (flow +0.320 ns); port_buffers and every other check up to routing passed"
ci-clean-checkout-5,2026-12-23,4424baa,eco (CI flow),0.468,,0.108,3,0,,"make ci from a clean checkout with an empty HOME at THREADS=7 in 19 min 18 s, exit 0; eco.def identical to that of signoff-4424baa at eight threads"
signoff-4424baa,2026-12-23,4424baa,whole sign-off (make signoff),0.180,,0.108,3,0,1629785,"SIGNOFF PASS, 28 checks (lock not applicable in the clean checkout; passes in the working repository); IR 0.72% at 144.3 mW; shift IR 0.435% and 0.382% at 34.85 mW; 65 min; own targets open: utilization 59.2%, global-route overflow 3, fast-corner memory lead"
ci-clean-checkout-6,2026-12-23,ecbd0a5,eco (CI flow),0.468,,0.108,3,0,,"make ci from a clean checkout with an empty HOME at the default eight threads in 17 min 8 s, exit 0; eco.def identical to that of signoff-4424baa"
rebuild-64a3773,2026-12-23,64a3773 on a new machine,eco,0.468,0.000,0.108,3,0,,"make eco from the sources at THREADS=8; same slack, overflow and memory clock figures as signoff-4424baa"
cts-repeaters-1,2026-12-23,64a3773 with repeaters every 250 um on the memory clock branches,cts,,,,,,,"8 of 22 memories in the slow window (0.15 to 0.95 ns), 0.08 to 0.42 ns at fast; up to eight repeaters on the farthest branches; 297 hold cells after the tree"
cts-repeaters-2,2026-12-23,cts-repeaters-1 with the repeater count as a trim step,cts,,,,,,,"19 of 22 in the slow window (0.77 to 0.95 ns), 0.28 to 0.42 ns at fast; 243 hold cells"
cts-repeaters-3,2026-12-23,cts-repeaters-2 with four sg13g2_buf_1 in place of the delay cell under each gate,cts,,,,,,,"17 of 22 in the slow window (0.78 to 1.02 ns), 0.29 to 0.44 ns at fast; 255 hold cells"
cts-repeaters-4,2026-12-23,cts-repeaters-3 with a repeater fewer where the fast corner is short (commit ccdab1d),eco,0.409,0.000,0.108,6,0,1626000,"20 of 22 in the slow window (0.80 to 1.03 ns), 0.30 to 0.44 ns at fast, bank 3 meets both; 1,205 hold cells (0.79%); overflow in the inner gaps of rows S1 and S2; kept"
gaps-9.6-19.2,2026-12-23,ccdab1d with gaps of 9.6 19.2 19.2 9.6 um in rows S1 and S2,eco,0.333,0.000,0.109,4,0,,"THREADS=7; 21 of 22 in the slow window, 0.31 to 0.39 ns at fast; inner gaps and one edge in channel B; not kept"
gaps-12-16.8,2026-12-23,ccdab1d with gaps of 12 16.8 16.8 12 um in rows S1 and S2,eco,0.419,0.000,0.111,4,0,,"THREADS=7; 16 of 22 in the slow window, 0.28 to 0.42 ns at fast; inner and outer east gaps; not kept"
handoff-drivers,2026-12-23,ccdab1d,handoff,,,,,,,"fast-corner timing model written with and without the constraints' port drivers: the two files are identical"
signoff-ccdab1d,2026-12-23,ccdab1d,whole sign-off (make signoff),0.382,,0.108,6,0,1626356,"SIGNOFF PASS, 28 checks (lock not applicable in the clean checkout); shift setup +0.704 ns; IR 0.73% at 145.2 mW; shift IR 0.434% and 0.389% at 34.91 mW; 70 min beside a CI run; own targets open: utilization 59.2%, global-route overflow 6, memory clock window"
ci-clean-checkout-7,2026-12-23,ccdab1d,eco (CI flow),0.409,,0.108,6,0,1626000,"make ci from a clean checkout with an empty HOME at THREADS=6 in 21 min 21 s beside signoff-ccdab1d, no make error; eco.def identical to the working build at eight threads"
clock-final-ccdab1d,2026-12-23,final layout of ccdab1d,clock report (make clock-final),,,,,,,"extracted wires: 19 of 22 memories in the slow window (0.79 to 1.07 ns), 0.32 to 0.39 ns at fast, none at 0.4 ns; test-clock-final fails without the pending row, as it must"
ci-clean-checkout-8,2026-12-23,150dcf9,eco (CI flow),0.409,,0.108,6,0,1626000,"make ci from a clean checkout with an empty HOME at THREADS=8 in 17 min 55 s, exit 0; eco.def identical to that of signoff-ccdab1d's layout"
landing-300,2026-12-23,4c86bcf with 300 um clear areas about the centre gap in channels A and B,eco,0.421,0.000,0.111,9,0,,"THREADS=5; inner gaps and channel B east; not kept"
landing-200,2026-12-23,4c86bcf with 200 um clear areas about the centre gap,eco,0.457,0.000,0.109,8,0,,"THREADS=5; at the edges of the clear area and the east inner gap; not kept"
landing-100,2026-12-23,4c86bcf with 100 um clear areas about the centre gap,eco,0.407,0.000,0.109,11,0,,"THREADS=5; channel B east of the centre and the east inner gap; not kept"
grt-early-end-off,2026-12-23,tree stage of ccdab1d,global route,,,,6,,,"-early_end 0, and -congestion_iterations 100: both end at round 18 of 50 (GRT-9010, all edges have free tracks)"
grt-crossing-all,2026-12-23,tree stage of ccdab1d,global route,,,,8,,,"420 nets crossing rows S1 and S2 kept on Metal5 and TopMetal1; TopMetal1 column in channel A"
grt-crossing-flops,2026-12-23,tree stage of ccdab1d,global route,,,,4,,,"198 crossing nets of receive registers on Metal5 and TopMetal1; TopMetal1 capacity 1 a gcell over row S2"
grt-crossing-near,2026-12-23,tree stage of ccdab1d,global route,,,,4,,,"310 crossing nets near the inner gaps on Metal5 and TopMetal1"
grt-top-0,2026-12-23,tree stage of ccdab1d,global route,,,,5,,,"TopMetal1 adjustment 0; inner gaps clear but one south mouth; row S3 south mouth and west gap top"
grt-top-0-flops,2026-12-23,tree stage of ccdab1d,global route,,,,9,,,"TopMetal1 adjustment 0 and the 198 nets"
gaps-9.6-19.2-19.2-14.4,2026-12-23,7066a30 with gaps 9.6 19.2 19.2 14.4,route,-0.300,,-0.004,5,0,,"THREADS=4; route stage before the ECO; with TopMetal1 adjustment 0 on its tree stage: 11"
edges,2026-12-23,7066a30 with pin edges 0.3 um above a gcell line,route,,,,7,0,,"THREADS=4; west inner gap, row S3 south mouth; with TopMetal1 adjustment 0 on its tree stage: 3 on 2"
gaps-b,2026-12-23,edges with TopMetal1 adjustment 0 and gaps 9.6 14.4 19.2 14.4,route,-0.108,,0.021,2,0,,"THREADS=4; one edge at the top of row S3's west gap; 20 of 22 in the slow window at the tree stage"
gaps-c,2026-12-23,edges with TopMetal1 adjustment 0 and gaps 9.6 19.2 19.2 14.4,route,,,,3,0,,"THREADS=4; east inner gap and row S3's west gap top"
gaps-s3-n-grid,2026-12-23,edges with TopMetal1 adjustment 0 and rows S3 and N on the grid,route,,,,9,0,,"THREADS=4; east outer gap of rows S1 and S2"
gaps-s3-grid,2026-12-23,gaps-b with row S3 on the grid,eco,0.417,0.000,0.109,0,0,,"THREADS=5 to the route stage, 8 for the ECO; 21 of 22 in the slow window at the tree stage, 0.32 to 0.40 ns at fast; kept"
gaps-s3-n-grid-b,2026-12-23,gaps-b with rows S3 and N on the grid,route,-0.340,,0.023,1,0,,"THREADS=5; west inner gap, south mouth"
ci-clean-checkout-9,2026-12-23,55ecc6f,eco (CI flow),0.417,,0.109,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=6 in 22 min 54 s beside signoff-55ecc6f, exit 0; eco.def identical to the working build's"
signoff-55ecc6f,2026-12-23,55ecc6f,whole sign-off (make signoff),0.397,,0.109,0,0,1645970,"SIGNOFF PASS in 81 min, but IR 1.562% on VDD (limit 1.6%, 0.73% before) and shift IR 0.933%: 20 of the 24 VDD straps ended at row N's top, 1.5 um below the core edge, and missed the north bar; final clock lead 17 of 22 in the slow window (0.73 to 1.03 ns), 0.27 to 0.37 ns at fast; not kept"
eco-straps,2026-12-23,55ecc6f with every strap that ends within 10 um of the core edge drawn into its bar,eco,0.413,0.000,0.110,0,0,,"THREADS=6; 24 of 24 VDD straps join the north bar"
signoff-3f77e5b,2026-12-23,3f77e5b,whole sign-off (make signoff),0.332,,0.110,0,0,1643040,"PASS in 83 min; shift setup +0.430 ns; IR 0.74% at 147.1 mW; shift IR 0.411% and 0.514% at 35.41 mW; final clock lead 17 of 22 in the slow window (0.81 to 1.06 ns), 0.30 to 0.38 ns at fast; own targets open: utilization 59.5%, memory clock window"
ci-clean-checkout-10,2026-12-23,3f77e5b,eco (CI flow),0.413,,0.110,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=6 in 28 min 23 s beside signoff-3f77e5b, exit 0; eco.def identical to the working build's and to signoff-3f77e5b's"
ci-0bb8234,2026-12-23,0bb8234,eco (CI flow),0.413,,0.110,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=8 in 20 min 47 s, exit 0; mutants 29 of 30 and 20 of 20 (the early BIST done mutant now caught by tap_bist), coverage 99.54% of lines and 98.84% of branches; eco.def identical to signoff-3f77e5b's"
narrow-a,2026-12-23,1c63356 with a 2580 um core and 4.8 um spacings in rows S1 and S2,route,-2.307,,0.043,14,0,1639397,"hold repair after the tree 2188 cells (2.01%): the modes read twice in the tree stage, and the first scenes time inputs from the clock source; input paths carried five delay cells"
narrow-b,2026-12-23,narrow-a and the modes read again before hold repair,route,,,,11,,,"same 2188 hold cells: a second reading does not take the port budgets from the tree"
narrow-c,2026-12-23,narrow-a with the modes read once after the tree,route,-0.196,,0.075,21,0,1624117,"hold cells after the tree 417 (0.27%); horizontal overflow in channel B east of the centre gap"
narrow-c-eco,2026-12-23,narrow-c,eco,0.415,0.000,0.102,,0,,"ECO on the narrow core: 0 router violations"
narrow-d,2026-12-23,narrow-c and channel B 21.6 um taller,route,0.082,,0.048,12,,1631044,"hold cells after the tree 351; vertical overflow at the mouths of the 4.8 um gaps"
narrow-e,2026-12-23,narrow-d and the 4.8 um gaps of rows S1 and S2 closed to Metal2 to Metal4 (commit f59eefb),route,-0.086,-0.105,0.051,0,0,1619425,"hold cells after the tree 226 (0.18%)"
narrow-e-eco,2026-12-23,f59eefb,eco,0.350,0.000,0.111,0,0,,"check-layout passes: utilization 61.3%, hold buffers 0.87%, 16 chains"
signoff-1c63356,2026-12-23,1c63356,whole sign-off (make signoff),0.332,,0.110,0,0,1643040,"SIGNOFF PASS in 85 min on the layout of 3f77e5b with the bench of 0bb8234 (tap_bist counts the BIST done edge); sign-off figures identical to signoff-3f77e5b; mutants 29 of 30"
ci-f59eefb,2026-12-23,f59eefb,floorplan (CI flow),,,,,,,"make ci from a clean checkout with an empty HOME at THREADS=6, exit 2 in 27 min: the placement-stage floorplan check failed utilization at 59.7% (the row had left the pending list); the utilization row came back in 28dbaf9"
signoff-f59eefb,2026-12-23,f59eefb,own checks (make signoff),0.350,,0.111,0,0,1633000,"make signoff from a clean checkout: GDS, check-layout (utilization 61.3%) and make clock-final (19 of 22 in the slow window, 0.85 to 1.04 ns; 0.32 to 0.37 ns at fast) passed; stopped at the clock report's failing case, whose copy of the pending list was empty; the sign-off command did not run"
ci-2-f59,2026-12-23,28dbaf9,eco (CI flow),0.350,,0.111,0,0,1633000,"make ci from a clean checkout with an empty HOME at THREADS=6 in 27 min, exit 0; utilization 59.7% at placement (pending) and 61.3% routed, hold buffers 0.87%; eco.def identical to signoff-f59eefb's"
ci-415e371,2026-12-24,415e371,eco (CI flow),0.350,,0.111,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=8 in 17 min, exit 0; eco.def identical to ci-2-f59 and signoff-f59eefb"
ci-5f1ea34,2026-12-24,5f1ea34,eco (CI flow),0.350,,0.111,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=6 in 25 min, exit 0; eco.def identical to signoff-5f1ea34's"
signoff-5f1ea34,2026-12-24,5f1ea34,whole sign-off (make signoff),0.278,,0.111,0,0,1633100,"SIGNOFF PASS in 68 min on the narrow core, 28 checks; shift setup +0.942 ns; IR 0.63% VDD and 0.70% VSS at 145.7 mW; shift IR 0.338% and 0.463% at 34.97 mW; memory clock 19 of 22 in the slow window (0.852 to 1.037 ns), 0.320 to 0.374 ns fast"
trim-5f1ea34,2026-12-24,route stage of signoff-5f1ea34 with the memory clock trim of 49dbc10,eco,0.339,,0.111,0,0,,"at four threads; 5 of 22 memory clock buffers changed, routed again with no violation; final clock report 22 of 22 in the slow window (0.851 to 0.985 ns), 0.320 to 0.360 ns fast; hold cells 1,636 (0.90%)"
ci-49dbc10,2026-12-24,49dbc10,eco (CI flow),0.339,,0.111,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=6 in 28 min, exit 0; eco.def identical to trim-5f1ea34's"
signoff-49dbc10,2026-12-24,49dbc10,whole sign-off (make signoff),0.278,,0.111,0,0,1633510,"SIGNOFF PASS in 85 min, 28 checks; shift setup +0.942 ns; IR 0.63% VDD and 0.70% VSS at 145.65 mW; shift IR 0.339% and 0.464% at 34.97 mW; memory clock 22 of 22 in the slow window (0.851 to 0.985 ns), 0.320 to 0.360 ns fast; eco.def identical to ci-49dbc10's"
u63-a,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.254,,0.035,9,130,,"1.92 um spacings, 38.4 um centre gap, channel B 244.6 um; overflow in the centre gap"
u63-b,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.252,,0.032,6,0,,"as u63-a with channel B 259.0 um; gap 5, channel B 1"
u63-c,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.222,,0.008,10,0,,"as u63-a with 0.96 um spacings (gap 42.2 um); gap 7, channel B 1, control band 2"
u63-d,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.678,,0.026,16,164,,"as u63-b, gap's Metal2 and Metal4 kept 30% from the global router"
u63-e,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.643,,0.034,15,210,,"as u63-d at 45%"
u63-f,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.272,,0.015,16,122,,"as u63-d with a landing area 600 um wide"
u63-g,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.277,,0.026,7,0,,"as u63-b with TopMetal1 straps 6 um wide"
u63-h,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.196,,0.049,3,0,,"as u63-b with TopMetal1 straps 8 um wide; gap 1, channel B 2"
u63-i,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.185,,0.005,7,0,,"as u63-g with channel B 244.6 um"
u63-j,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.593,,0.052,3,88,,"as u63-h with 2.88 um spacings in the west groups (gap 36.5 um)"
u63-k,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-1.101,,0.054,4,160,,"as u63-h with a landing area 150 um tall"
u63-l,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.62,,0.039,10,139,,"as u63-j and u63-k"
u63-m,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-0.162,,0.048,42,40,,"as u63-h, gap's Metal2 and Metal4 kept 0% from the global router"
u63-n,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-1.037,,0.024,50,126,,"as u63-b, the same"
u63-o,2026-12-24,31e0f6f at a 2545.92 um core (run record "Two rows of six at 63% utilization"),route,-1.409,,0.057,56,98,,"as u63-k, the same"
u63-h-final,2026-12-24,u63-h,final,0.065,,0.100,3,0,1633000,"routed repair at three threads: 393 hold cells (0.28%), utilization 61.6% placed and 63.0% routed; the floorplan check failed the 38.4 um centre gaps, a VSS supply pin and the overflow"
ci-c939182,2026-12-24,c939182,eco (CI flow),0.339,,0.111,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=8 in 23 min, exit 0; floorplan.def and eco.def identical to signoff-49dbc10's"
ci-ae33c84,2026-12-24,ae33c84,eco (CI flow),0.339,,0.111,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=8, exit 0; eco.def identical to signoff-49dbc10's"
b63-b,2026-12-24,337c43a with the bank-logic changes at a 2545.92 um core (run record "Bank logic beside the memory rows at 63% utilization"),route,-1.06,,0.135,5,,,"strips along the pin edges of rows S1 and S2; 635 nets cross the rows"
b63-d,2026-12-24,337c43a with the bank-logic changes at a 2545.92 um core (run record "Bank logic beside the memory rows at 63% utilization"),route,-0.114,,,91,,,"receive pins below their logic; overflow in channel A"
b63-k,2026-12-24,337c43a with the bank-logic changes at a 2545.92 um core (run record "Bank logic beside the memory rows at 63% utilization"),route,-0.544,,0.214,8,,,"channel A 90.72 um; overflow in the centre gap"
b63-n,2026-12-24,337c43a with the bank-logic changes at a 2545.92 um core (run record "Bank logic beside the memory rows at 63% utilization"),route,-0.526,,0.167,11,124,,"capture slices fenced, 10 um straps; 713 nets cross the rows"
b63-n-eco,2026-12-24,b63-n,eco,0.419,0.000,0.111,11,136,1637000,"routed repair; utilization 63.1% routed; layout check failed centre gap, VSS pins, overflow and router violations"
b63-o,2026-12-24,337c43a with the bank-logic changes at a 2545.92 um core (run record "Bank logic beside the memory rows at 63% utilization"),route,-0.244,,0.162,8,,,"straps clear of the centre gap"
b63-s,2026-12-24,337c43a with the bank-logic changes at a 2545.92 um core (run record "Bank logic beside the memory rows at 63% utilization"),route,-0.109,,0.133,10,,,"6 um straps, 3.36 um spacings in the west groups"
b63-t,2026-12-24,337c43a with the bank-logic changes at a 2545.92 um core (run record "Bank logic beside the memory rows at 63% utilization"),route,-0.131,,0.175,9,,,"6 um straps, 1.92 um spacings"
ci-84bf4b6,2026-12-24,84bf4b6,eco (CI flow),,,,,,,"continuous integration at landing, passed in 1,230 s; its figures were not read"
clock-so-49dbc10,2026-12-24,final layout of signoff-49dbc10 with the clock report of a3cf871,final,,,,,,,"memory clock lead on sign-off's wires: 0.926 to 1.034 ns slow (8 of 22 above 1.0 ns), 0.327 to 0.372 ns fast; the flow's wires gave 0.851 to 0.985 and 0.320 to 0.360"
clk-a,2026-12-24,84bf4b6 with a hairpin of delay wire under each group gate (run record "Delay wire in the register clock path"),final,0.271,,0.111,1,0,,"memory clock lead on the flow's wires 0.770 to 1.017 ns slow (19 of 22 in the window), 0.320 to 0.410 ns fast; not taken in"
trim-so,2026-12-24,route stage of signoff-49dbc10 with the ECO stage of d0969a1,eco,0.348,0.000,0.111,0,0,,"routed trim on sign-off's slow-corner wires changed 14 of 22 branch buffers; memory clock lead 0.883 to 0.990 ns slow, 0.314 to 0.360 ns fast on sign-off's wires; its layout check was not run"
signoff-d0969a1,2026-12-24,d0969a1,whole sign-off (make signoff),0.334,,0.111,0,0,1637262,"SIGNOFF PASS in 77 min, 28 checks; shift setup +0.940 ns; IR 0.63% VDD and 0.70% VSS at 145.67 mW; shift IR 0.339% and 0.464% at 35.02 mW; hold cells 0.95%; memory clock on sign-off's wires 22 of 22 in the slow window (0.883 to 0.990 ns), 0.314 to 0.360 ns fast; eco.def identical to ci-737a3b6's"
ci-737a3b6,2026-12-24,737a3b6,eco (CI flow),0.348,,0.111,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=6 in 23 min, exit 0; eco.def identical to signoff-d0969a1's"
ci-89f23f2,2026-12-24,89f23f2,eco (CI flow),0.348,,0.111,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=8 in 22 min, exit 0; eco.def identical to signoff-d0969a1's"
clk-b,2026-12-24,a3b9a1d with four legs of 1500 um of delay wire under each group gate (run record "Delay wire in the register clock path"),final,0.274,,0.103,0,0,,"memory clock lead on sign-off's wires 0.729 to 0.930 ns slow, 0.342 to 0.450 ns fast, 11 of 22 outside; two turn buffers were placed outside the core"
clk-c,2026-12-24,a3b9a1d with two legs and memory roots led to 1.12 ns,cts,,,,,,,"memories 0.40 to 0.75 ns early at the tree stage; stopped"
clk-d,2026-12-24,a3b9a1d with four legs held in the core and every memory on its root,final,0.397,,0.098,1,0,,"memory clock lead on sign-off's wires 0.786 to 0.966 ns slow, 0.380 to 0.473 ns fast, 3 of 22 outside"
clk-e,2026-12-24,clk-d with six legs,final,0.306,,0.101,1,0,,"memory clock lead on sign-off's wires 0.828 to 1.050 ns slow, 0.470 to 0.562 ns fast, 1 of 22 outside; hold cells 1.12% of the cell area at the tree stage"
clk-f,2026-12-24,clk-d with the tree trim aimed at 0.95 to 1.04 ns and the ungated registers' delay chain,final,0.408,,0.100,2,0,,"memory clock lead on sign-off's wires 0.771 to 0.994 ns slow, 0.395 to 0.483 ns fast, 1 of 22 outside"
clk-g,2026-12-24,clk-f with the memory branches on Metal4 to TopMetal1,final,0.393,,0.106,1,0,,"memory clock lead on sign-off's wires 0.792 to 1.005 ns slow, 0.412 to 0.484 ns fast, 2 of 22 outside"
clk-h,2026-12-24,route stage of clk-g with the routed trim in two rounds and strong repeaters,final,0.405,,0.106,1,0,,"memory clock lead on sign-off's wires 0.844 to 0.980 ns slow, 0.414 to 0.469 ns fast, 0 of 22 outside; overflow from clk-g's route stage"
clk-i,2026-12-24,clk-h with a 10% region adjustment on Metal3 and Metal5 over channel B,route,-1.131,,-0.636,59,,,"the region adjustment came on top of the layer's; stopped"
clk-j,2026-12-24,clk-h with six legs of 1250 um,final,0.255,,0.099,2,0,,"memory clock lead on sign-off's wires 0.831 to 0.985 ns slow, 0.419 to 0.521 ns fast, 0 of 22 outside; 250 hold cells on the firing-code bus's second stage"
clk-k,2026-12-24,clk-h with the delay wire on Metal4 and Metal5 (commit 28bbb99),final,0.408,,0.104,0,0,,"memory clock lead on sign-off's wires 0.806 to 0.987 ns slow, 0.401 to 0.487 ns fast, 0 of 22 outside; hold cells 1.44%; layout check passed"
clk-l,2026-12-24,clk-j with the delay wire on Metal4 and Metal5,final,0.253,,0.112,1,0,,"memory clock lead on sign-off's wires 0.694 to 0.983 ns slow, 0.360 to 0.511 ns fast, 4 of 22 outside"
ci-7d862ae,2026-12-24,7d862ae,eco (CI flow),0.408,,0.104,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=6 in 25 min, exit 0; eco.def identical to clk-k's"
signoff-7d862ae,2026-12-24,7d862ae,whole sign-off (make signoff),0.225,,0.110,0,0,1642760,"SIGNOFF PASS in 74 min, 28 checks; shift setup +0.245 ns; IR 0.69% VDD and 0.77% VSS at 146.97 mW; shift IR 0.375% and 0.468% at 35.32 mW; hold cells 1.44%; memory clock on sign-off's wires 0.806 to 0.987 ns slow and 0.401 to 0.487 ns fast, 22 of 22 in the window; eco.def identical to ci-7d862ae's"
ci-f432322,2026-12-24,f432322,eco (CI flow),0.408,,0.104,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=8 in 24 min, exit 0; eco.def identical to signoff-7d862ae's"
n68-a,2026-12-25,"b386127 with a 2,568 um core, 1.92 um spacings",route,-0.141,,-0.031,9,0,,"channel B 244.6 um, 10 um straps; 6 tracks in channel B east of the landing area, 3 in the centre gap"
n68-b,2026-12-25,n68-a with channel B 251.8 um,route,-0.158,,-0.121,24,0,,all overflow in the centre gap
n68-c,2026-12-25,n68-a with channel B 259.0 um,route,-0.397,,-0.053,0,0,,floorplan check failed supply_pins_VSS: VSS straps end 12.7 um below the core's top
n68-c2,2026-12-25,n68-c with the far-edge supply pins found within 15 um,final,0.329,,0.109,0,0,,"hold cells 1.54%; memory clock on sign-off's wires: bank 13 0.850 ns slow, 0.392 ns fast, outside the window"
n68-c3,2026-12-25,n68-c2 with a second memory root one delay stage up,cts (stopped),,,,,,,the second root loaded a sg13g2_buf_1 delay stage and made its group about 0.1 ns later; stopped
n68-c4,2026-12-25,n68-c2 with a delay stage dropped for a group whose branch lags,eco,0.414,,0.1,3,0,,hold cells 0.80%; layout check failed on the overflow (channel B and control band)
n68-d,2026-12-25,n68-c4 with 100 global routing rounds,eco,0.414,,0.1,3,0,,same route as n68-c4; the router stopped after 40 rounds
n68-e,2026-12-25,n68-c4 with channel B 266.2 um,eco,0.364,,0.102,10,0,,overflow in the centre gap; hold cells 1.16%
n68-f,2026-12-25,n68-c4 with 8 um straps,final,0.403,,0.103,0,0,,"hold cells 1.38%; memory clock: bank 15 0.400 ns fast (under 0.4 unrounded), outside the window"
n68-g,2026-12-25,n68-f with channel B 266.2 um,final,0.385,,0.1,0,0,,"hold cells 1.45%; memory clock 22 of 22, fast 0.408 ns and more"
n68-h,2026-12-25,n68-f with channel B 251.8 um (commit fe3b3aa),final,0.422,,0.107,0,0,,"hold cells 1.55%; memory clock 22 of 22, 0.873 to 0.982 ns slow, 0.416 ns and more fast; utilization 60.5% placed, 62.5% repaired"
n68-h2,2026-12-25,n68-h with the constant trees retied (commit 75aa0b9),final,0.425,,0.105,0,0,,"7,897 loads on tie cells of their own, 1,726 buffers and inverters removed; utilization 63.5% repaired; sign-off electrical alone 28 of 28"
signoff-fe3b3aa,2026-12-25,fe3b3aa,whole sign-off (make signoff),0.179,,0.109,0,0,1660050,"SIGNOFF FAIL in 83 min: electrical, 1.22 ns of slew at bank 3's A_BIST_BM[8] on a buffered constant; 27 checks passed, DRC and LVS included; IR 0.86% VDD and 0.81% VSS at 148.39 mW"
signoff-75aa0b9,2026-12-25,75aa0b9,whole sign-off (make signoff),0.243,,0.109,0,0,1705220,"SIGNOFF PASS in 91 min at seven threads, 28 checks; shift setup +0.307 ns; IR 0.85% VDD and 0.82% VSS at 148.30 mW; shift IR 0.414% and 0.599% at 36.05 mW; hold cells 1.51%; utilization 60.5% placed, 63.5% final; memory clock on sign-off's wires 0.869 to 0.982 ns slow and 0.417 to 0.483 ns fast, 22 of 22 in the window"
ci-75aa0b9,2026-12-25,75aa0b9,eco (CI flow),0.425,,0.105,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=6 in 30 min beside signoff-75aa0b9, exit 0; eco.def identical to signoff-75aa0b9's"
shift-ir-75aa0b9,2026-12-25,final layout of 75aa0b9 with the bench of a7b269a,"power and IR in shift (signoff --only power,ir)",,,,,,,"shift configuration: 39.59 mW over the 5,016 shift edges of run scan_shift, IR 0.224% VDD and 0.242% VSS; make shift-ir gave 0.414% and 0.599% at 36.05 mW"
n70-a,2026-12-25,75aa0b9 final layout (make correlate),final,0.425,,0.105,0,0,,"flow timing of sign-off's 240 worst paths: on the flow's wires -0.092 to +0.349 ns against sign-off at slow setup; on sign-off's wires 0.095 to 0.287 ns below sign-off on every setup path, hold within -0.042 and +0.001 ns"
n70-b,2026-12-25,75aa0b9 final layout (flow/report_routed.tcl),final,0.062,,0.106,0,0,,"slack, slew, capacitance and fanout of every scene on each corner's sign-off wires; the flow's own wires read setup +0.425 ns"
n70-c,2026-12-25,75aa0b9 final layout (extraction with the 1.12 rules copy),final,0.062,,0.109,0,0,,"one extraction for every scene from the slow corner's scaled rules with the LEF's via resistance: slow setup as on the slow file, fast hold 0.003 ns above the fast file's"
n70-d,2026-12-25,route stage of signoff-75aa0b9 with the ECO on sign-off's wires (commit ed30ad7),final,0.103,,0.090,0,0,1693320,"flow slack on sign-off's wires; sign-off slack,electrical: setup +0.314 ns (func), +0.367 ns (shift), hold +0.109 ns, 28 of 28 electrical; 9,282 cells added, 778 resized; hold cells 1.52%; utilization 63.3%; memory clock 0.862 to 0.981 ns slow, 0.420 ns and more fast"
n70-e,2026-12-25,n70-d with the bus stages fenced at one and two thirds of the width,eco (stopped),-0.073,-0.092,0.100,0,,,"routed on sign-off's wires: setup -0.508 ns, hold -0.641 ns on scan paths, 113 pins at limits; after two repair rounds setup -0.073 ns and 94 pins at limits; stopped in round three, not taken"
signoff-n70-d,2026-12-25,n70-d (configuration of commit ed30ad7),whole sign-off (signoff run),0.314,,0.109,0,0,1693320,"SIGNOFF PASS, 30 checks, lock included, in about 70 min at six threads; DRC 0 markers with the extra rules, LVS clean; IR 0.85% at 147.65 mW; same final DEF as release-1.0"
ci-bfcfdef,2026-12-25,bfcfdef,eco (CI flow),0.103,,0.090,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=4 in 43 min beside other runs, exit 0; eco.def identical to release-1.0's; flow slack on sign-off's wires"
record-b371e90,2026-12-25,b371e90 (build of bfcfdef),"sign-off record (signoff --only ... --record, both configurations)",0.314,,0.109,0,0,1693340,"lock, bench, size, placement, routing, power, slack, constrained, exceptions and goals passed for both configurations in about 21 min; 18 figures each written to runs/signoff.csv (commit 066338c)"
release-1.0,2026-12-25,066338c,whole sign-off (make signoff RELEASE=1),0.314,,0.109,0,0,1693340,"SIGNOFF PASS under the release bars for both configurations, 30 checks each, lock and goals included; main 43 min at seven threads, shift 58 min at four beside it; IR 0.85% VDD and 0.83% VSS at 147.65 mW, shift 0.22% and 0.24% at 39.44 mW; hold cells 1.52%; memory clock 0.862 to 0.981 ns slow, 0.420 to 0.481 ns fast; shift charge 248 pC a peak edge against 775 pC unstaggered"
ci-3017014,2026-12-25,3017014,eco (CI flow),0.103,,0.090,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=8 in 31 min, exit 0; eco.def identical to release-1.0's"
n71-base,2026-12-25,24657b1 (RTL before the APB repair),final,0.103,,0.090,0,0,,"flow of the landed head on a new machine, seven threads; crossing check with the presetn entry narrowed passed 13 of 13, make reset-paths failed 48 registers (u_apb.hs_req and the held transfer)"
n71-a,2026-12-25,62f1863,final,-0.512,,0.109,,0,,"mended APB slave, flow unchanged, four threads; shift setup -0.953 ns after the tree: scan_en reached the group gates through 24 repair buffers; make reset-paths passed"
n71-b,2026-12-25,74cc9e3,final,0.069,,0.108,0,0,,"gate enables on a scan_en branch of their own: shift +0.294 ns after the tree; sign-off slack +0.230 ns, hold +0.108 ns; electrical failed: 43 output buffers over 300 fF (worst 401 fF), bank 2 A_ADDR[1] slew 0.934 ns"
n71-c,2026-12-25,74cc9e3 with every port buffer against its pin,final,-0.955,,0.119,9,0,,"9 tracks of global-route overflow in the channel under the south memories' pins; bank_sel into the capture sum at -0.955 ns after the routed repair; not taken"
n71-d,2026-12-25,eac2a3a,final,-0.099,,0.090,0,0,,"output buffers against their pins: no pin over a limit; sign-off slack +0.137 ns, hold +0.110 ns, electrical 28 of 28; layout check failed routed_slack (repair's last round +0.065 ns, then the constant trees' route)"
n71-e,2026-12-25,eac2a3a with repair aim 0.15 ns,final,0.056,,0.092,0,0,,"from the routed database of n71-d; sign-off slack +0.260 ns, hold +0.110 ns"
n71-f,2026-12-25,0c58278,final,0.120,,0.089,0,0,,"repair aim 0.25 ns, from the routed database of n71-d; sign-off slack +0.325 ns, hold +0.110 ns, electrical 28 of 28; own checks passed: hold cells 1.52%, memory clock lead 0.849 to 0.986 ns slow and 0.431 to 0.494 ns fast"
signoff-n71-f,2026-12-25,e2b0619 (build of 0c58278),whole sign-off (make own-checks and signoff run --record),0.325,,0.110,0,0,1689000,"clean checkout beside the locked limits with an empty HOME; own checks passed; main configuration SIGNOFF FAIL on one item, shift port skew 0.520 ns against 0.5 ns (u_scan.phase[1]), 28 checks passed, DRC with the extra rules and LVS clean, IR 0.85% VDD and 0.80% VSS at 146.11 mW, in 76 min at six threads; same ECO and final DEF as n71-f"
ci-e2b0619,2026-12-25,e2b0619,eco (CI flow),0.120,,0.089,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=6 in 43 min beside the sign-off run, exit 0; eco.def identical to signoff-n71-f's; later commits change documents, the pending list and the sign-off record only"
xing-retry-n71-base,2026-12-26,configuration of a053f71 on the final DEF of n71-base,crossings only (signoff run --only crossings),,,,,,,"the sign-off command's 'tool:' row tried again with the same version 1.6d on the layout before the APB mend: 13 of 13 items passed, presetn included, so the row stays"
n71-g,2026-12-26,4b2b36f,final,0.120,,0.090,0,0,,"ECO and final stages of n71-f redone with the routed trim of the ungated clock registers (each within 0.006 ns of the clk registers' mean on the flow's reading); signoff run --only clocks,slack,electrical: shift port skew 0.136 ns at the slow corner, setup +0.321 ns (+0.729 shift), hold +0.110 ns, electrical 28 of 28"
signoff-n71-g,2026-12-26,d1d7096,whole sign-off (make signoff: own checks and signoff run --record on both configurations),0.321,,0.110,0,0,1689000,"clean checkout beside the locked limits; every stage from the RTL, ECO and final DEF equal to n71-g's; own checks passed (hold cells 1.51%, memory clock lead 0.849 to 0.991 ns slow and 0.431 to 0.496 ns fast); SIGNOFF PASS on both configurations, 29 checks each; shift port skew 0.136 ns; IR 0.85% VDD and 0.80% VSS at 146.06 mW, 0.21% and 0.23% at 39.15 mW; main in 74 min at seven threads, shift in 112 min at four"
ci-0f32ea2,2026-12-26,0f32ea2,eco (CI flow),0.120,,0.090,0,0,,"make ci from a clean checkout with an empty HOME at THREADS=8 in 46 min beside the shift configuration of signoff-n71-g, exit 0; eco.def identical to signoff-n71-g's; later commits change documents and the sign-off record only"
xing-retry2-n71-base,2026-12-26,configuration of 930e5d7 on the final DEF of n71-base,crossings only (signoff run --only crossings),,,,,,,"the sign-off command's 'tool:' row tried again with the same version 1.6d on the layout before the APB mend: 13 of 13 items passed, presetn included, in 79 s, so the row stays"
ci-5054767,2026-12-26,5054767,eco (CI flow),,,,,,,"make ci from a clean checkout with an empty HOME at THREADS=8 in 52 min with nothing beside it, exit 0; eco.def identical to signoff-n71-g's; the commits since d1d7096 change documents and the sign-off record only"
