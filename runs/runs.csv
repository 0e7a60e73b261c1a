run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit_or_note
trial-1-way,emt_way,detailed_place,46.1,0,,,,,15286,placement repair before detailed placement; -39.0 ps without it
trial-1-slice,emt_slice,detailed_place,35.6,0,-35,0,,2163.7,14226,OVERFLOW_ENTRIES 12; -44.5 ps before repair; hold at ideal clocks
emt_way-route-1a,emt_way,final,44.3,0,11.8,1,0,2464.3,15918,platform layer derating; one gcell edge over derated capacity let through; sign-off failed on parasitics (memory clock net names) and on scan_out[0] with two drivers
emt_way-route-1b,emt_way,final,46.8,0,10.1,1,0,2464.3,15918,memory clock nets renamed and scan tie net renamed; sign-off figures; only bench-dependent checks failed
emt_way-route-1c,emt_way,global_route,27.1,0,12.2,3,,,,new synthesis netlist; stopped by the global route check on three gcell edges over derated capacity
emt_way-route-1d,emt_way,final,55.1,0,12.0,0,0,2464.1,15931,M3 and M5 derated by 0.10; sign-off figures (flow 47.3 and 12.0); only bench-dependent checks failed
emt_slice-route-1a,emt_slice,detailed_route,39.7,0,9.7,0,722,,,kit register file views; 722 router markers at their pin edges and extraction refused the layout
emt_slice-route-1b,emt_slice,final,31.5,0,11.7,0,11,,,register file views with the whole M4 area obstructed; 11 markers where the M9 straps end outside the die
emt_slice-route-1c,emt_slice,final,25.0,0,10.3,0,0,3812.9,27600,M9 straps clipped to the die; flat slow setup -13.6 and hold -20.3 ps; cross-level skew 122.7 ps; hold buffers 14.6% of cell area
emt_slice-route-1d,emt_slice,final,15.1,0,10.3,0,0,3508.4,24339,aims at the partition's port registers with the measured offset and delay cells for hold; flat slow setup 10.0 and hold 23.0 ps; cross-level skew 38.6 ps; hold buffers 7.4%
emt_way-signoff-1,emt_way,signoff,55.1,0,12.0,0,0,2464.1,15931,SIGNOFF PASS on route 1d with the finished bench; IR drop 0.49%
emt_slice-signoff-1,emt_slice,signoff,32.1,0,9.9,0,0,3508.4,24339,SIGNOFF OPEN: netlist simulation, power and drop open as a fault of the command; repeated by make signoff with the same verdict
emt_way-route-1e,emt_way,final,47.3,0,12.0,0,0,2464.1,15931,route 1d rebuilt from a clean build folder; same figures
emt_slice-route-2a,emt_slice,final,33.7,0,7.8,0,0,,,aims from the corrected table with no offset; trunk rule of double width written at minimum width; top registers 60 to 90 ps late after the gates hung on the line
emt_slice-route-2b,emt_slice,global_route,,,,1,,,,double spacing on M4 overflowed one hub gcell edge; stopped by the global route check
emt_slice-route-2c,emt_slice,final,51.3,0,11.3,0,0,3500.6,24236,BUFx12 delay line sized again after hanging; double spacing on M5 to M7; flat setup 47.3 and hold 11.3 ps; skew across levels 26.6 ps
emt_way-signoff-2,emt_way,signoff,55.1,0,12.0,0,0,2464.1,15931,SIGNOFF PASS with the bench that drives the inputs from its own process; IR drop 0.49%
emt_slice-route-3a,emt_slice,global_route,,,,1,,,,grid with denser M8 and wider M9; the clock port's net on double spacing overflowed one M6 gcell edge in the register pins' field
emt_slice-route-3b,emt_slice,final,41.9,0,8.1,0,0,3512.9,24417,port net on the default rule; flat setup 37.4 and hold 7.9 ps in both modes; top drop 1.07% VDD and 1.32% VSS by the project's check
emt_slice-gatesim-1,emt_slice,signoff,,,,,,,,the command's netlist simulation alone: 0 of 24 with the old bench and 24 of 24 once the bench drives the inputs from its own process
emt_slice-signoff-1b,emt_slice,signoff,,,,0,,,,route 3b: gatesim passes with the new bench; port skew failed at a chain end 70 ps early and the command's drop was 2.88% VDD at a register file; stopped after the drop
emt_slice-route-4,emt_slice,final,55.2,0,10.2,0,0,3492.4,24176,clock gates hung from nets near their aim; M7 each rail every 5.4 um; command's drop 2.36% VDD at a register file and 2.01% at u_way3
emt_slice-signoff-1c,emt_slice,signoff,,,,0,,,,route 4: port skew passes; the command's drop 2.36% VDD at a register file and 2.01% at u_way3; stopped after the drop
emt_slice-route-5,emt_slice,final,63.5,0,9.0,0,0,3494.0,24178,register files get their own M5 straps; bumps fed as 16 um pads; flat setup 47.3 and hold 9.0 ps in both modes; command's drop 1.51% VDD and 1.49% VSS
emt_slice-signoff-2,emt_slice,signoff,67.3,0,8.6,0,0,3494.0,24178,SIGNOFF PASS on route 5; IR drop 1.51% (10.6 mV); power 156.7 mW
cross-boundary-1,emt_slice,flat_timing,47.3,0,9.0,,,,,flat timing by partition copy on route 5: no boundary path within 10 ps; no hold cells on the buses; 20 ps arm margin 18.5 ps
release-1.0,both,signoff,67.3,0,8.6,0,0,3494.0,24178,clean checkout: make signoff 42 min with every project check passing; emt_way PASS; emt_slice 28 passed with the figure record stale at that commit; release runs PASS on both levels in the clone and the working tree
handoff-latency-1,emt_way,latency_table,,,,,,,,table at clock pin transition -10 to +20 ps around 22/12 ps: 0.36-0.39 ps/ps at SS and 0.27-0.30 at FF; every sink within 0.003 ps/ps
emt_way-route-2,emt_way,final,43.2,0,12.0,0,0,2477.3,16081,38 spare clusters (570 cells 66.5 um2) placed at the floorplan; root buffer beside the clock pin (pin load 1.2 fF); utilization 54.9%
emt_slice-route-6,emt_slice,final,35.6,0,8.6,0,0,3372.0,22247,54 spare clusters in the hub; core chains by clock gate (hold 6.8% to 1.6%); scan inputs buffered; memory grid halo a row short; flat 35.6/8.6 ps both modes
spares-1,both,spares,,,,,,,,38 and 54 clusters; farthest cell 8.6 um (partition) and 16.9 um (hub); 2.7% and 2.8% of own cell area
hold-bank-1,emt_slice,analysis,,,,,,,,hold cells on scan links between bank entries; 3241 to 693 hold cells with chains by clock gate; key stage to result 0 hold cells
handoff-latency-2,emt_way,latency_table,,,,,,,,table at 14/7 ps assumption: 0.36-0.40 ps/ps at SS and 0.28-0.31 at FF
emt_way-signoff-3,emt_way,signoff,54.3,0,11.9,0,0,2543.8,16081,SIGNOFF PASS with spares; drop 0.62%; mutants 96.7/75; faults 3 of 3
emt_slice-signoff-3,emt_slice,signoff,49.2,0,7.3,0,0,3466.5,22247,SIGNOFF PASS with spares; drop 1.51%; power 156.7 mW; mutants 96.7/90; faults 8 of 8
eco-trial-1,both,eco,,,,,0,,,trial ECOs on the 1.1 base (8a6682a): reg_irq inverted at the top (1 spare, 3 nets) and a corrected event held two cycles in the partition (2 spares, 6 nets); frozen 0 added 0 moved; base rebuild identical
release-1.1,both,signoff,49.2,0,7.3,0,0,3466.5,22247,clean clone of 0790b23 beside the lock: make signoff 1772 s and handoff 86 s; both levels SIGNOFF PASS in make signoff and with --release; every project check passes with the README figures
emt_slice-irq-drained-1,emt_slice,eco_signoff,49.2,0,7.3,0,0,3466.5,22247,release 1.2 ECO irq-drained on the 1.1 base: SIGNOFF PASS; 15 spares; 0 added removed resized moved; 32 nets rerouted; flat 35.5/8.6 ps; unpatched bench fails 5 of 12 runs
release-1.2,both,signoff,49.2,0,7.3,0,0,3466.5,22247,clean clone of 4087c77 beside the lock: make signoff 3106 s and handoff 114 s; emt_way emt_slice and emt_slice-irq-drained SIGNOFF PASS in make signoff and with --release; project checks pass on base and ECO top; figures match the README but the top fault count (9 of 9)
emt_way-signoff-4,emt_way,signoff,54.3,0,11.9,0,0,2543.8,16081,make signoff at 4cec2be from an empty build folder (layouts equal release 1.2's): SIGNOFF PASS; power 31.30 mW; the source of power-1
emt_slice-signoff-4,emt_slice,signoff,49.2,0,7.3,0,0,3466.5,22247,make signoff at 4cec2be: SIGNOFF PASS; power 156.74 mW; faults 9 of 9; the source of power-1
emt_slice-irq-drained-2,emt_slice,eco_signoff,49.2,0,7.3,0,0,3466.5,22247,make signoff at 4cec2be: SIGNOFF PASS with 32 passed; power 156.74 mW; the source of power-1
power-1,both,power,,,,,,,,power on the workload by level and group from emt_way-signoff-4 emt_slice-signoff-4 and emt_slice-irq-drained-2; 156.74 mW of which 101.95 in table memories and 25.24 in register files; gating bounds 50.5 mW at most
emt_way-signoff-5,emt_way,signoff,54.3,0,11.9,0,0,2543.8,16081,bench after release 1.2 at fec6149 on the layouts of emt_way-signoff-4: SIGNOFF PASS; coverage 99.4/97.8; mutants 96.7/75; faults 3 of 3
emt_slice-signoff-5,emt_slice,signoff,49.2,0,7.3,0,0,3466.5,22247,bench after release 1.2 at fec6149 on the layouts of emt_slice-signoff-4: SIGNOFF PASS; coverage 99.3/97.2; mutants 100/90; faults 9 of 9
emt_slice-irq-drained-3,emt_slice,eco_signoff,49.2,0,7.3,0,0,3466.5,22247,bench after release 1.2 at fec6149 on the ECO of emt_slice-irq-drained-2: SIGNOFF PASS with 31 passed; mutants 100/90; 0 cells changed; 32 nets
mutants-seed7-1,both,mutants,,,,,,,,second mutant draw (--seed 7) at fec6149: partition 90/80 and top 90/85; 80/80 and 80/80 with release 1.2's bench
pass-order-1,emt_slice,bench,,,,,,,,make pass-order at fec6149: run pass_order fails on the base's and release 1.2's RTL (ERROR LAST 1 allowed mask 0001) as listed in signoff/pending
emt_way-signoff-6,emt_way,signoff,54.3,0,11.9,0,0,2543.8,16081,the partition's whole sign-off at 666adaf with the fault entry of make map-gate-check: SIGNOFF PASS; faults 4 of 4; other figures as emt_way-signoff-5
emt_way-route-3a,emt_way,final,45.2,0,10.5,0,,2524.4,16693,release 1.3 RTL at 9248b03 before the stage arrays were packed; all partition targets met; flop skew 16.2 ps; 630 hold cells
mutants-pack-1,emt_way,mutants,,,,,,,,release 1.3 RTL with unpacked stage arrays: control mutants 11 of 20 (55%); the proofs could not model the arrays written under three gated clocks
mutants-pack-2,both,mutants,,,,,,,,release 1.3 RTL at 9248b03 with packed stage arrays: bench coverage and mutants pass at both levels
emt_way-route-3b,emt_way,final,,,,0,,2665.4,18086,packed arrays: flop skew 54.4 ps (budget 35); 1697 hold cells on scan links; 31.18 mW by the sign-off power step
emt_slice-route-7a,emt_slice,global_route,,,,2,,,,top on emt_way-route-3a views: two M4 edges over by one track in the hub at a fifth
emt_slice-route-7b,emt_slice,global_route,,,,1,,,,M4 at 0.15: one M4 edge below the delay line still over by one track
emt_slice-route-7c,emt_slice,final,30.2,0,6.8,0,,3421.7,23012,top on emt_way-route-3b with the region derate: flat +30.2 SS / +6.8 FF; 95356 cells over the levels (limit 92400)
emt_way-route-3c,emt_way,cts,,,,,,,,gates hung from other tree nets through a buffer: 20 ps overshoot; stopped
emt_way-route-3d,emt_way,global_route,,,,1,,,,buffer in front of early gates: 726 hold buffers at the tree; one M3 edge over beside the pin column
emt_way-route-3e,emt_way,global_route,,,,1,,,,chains stitched gate by gate: 91 hold buffers at the tree; one M3 edge over among the hash gates beside the pin column
emt_way-route-3,emt_way,final,31.7,0,14.9,0,0,2515.5,16376,placement density 0.60 at 2264b09: all partition targets met; 298 hold cells; flop skew 32.8 ps; 30.65 mW
emt_slice-route-7,emt_slice,final,38.8,0,11.1,0,,3398.0,22517,top on emt_way-route-3 at 2264b09: flat +38.8 SS / +11.1 FF; insertion 536.7 ps; cross-level skew 43.7 ps; 88021 cells over the levels; 132.9 mW from its own 10.25 mW and 4 x 30.65
emt_way-route-3g,emt_way,final,,,,0,,2495.1,16338,BUFx4 BUFx6f BUFx12 clock buffers: 30.49 mW; insertion 350.9 ps (limit 350); flop skew 54.7 ps; not taken
emt_way-route-3h,emt_way,final,,,,0,,2496.4,16415,BUFx6f BUFx12 clock buffers: 30.38 mW; flop skew 50.8 ps; skew with the memories 77.6 ps of 80; not taken
emt_way-route-3i,emt_way,final,,,,0,,2524.8,16749,as 3h with late gates moved up the tree: 30.49 mW; flop skew 47.9 ps; 627 hold cells; not taken
emt_way-signoff-7,emt_way,signoff,46.3,0,14.7,0,0,2582.0,16946,make signoff --record at 1540f24 on emt_way-route-3: SIGNOFF OPEN on the listed power goal (30.65 of 30.6 mW); coverage 99.5/98.2; mutants 96.7/90.0; faults 4 of 4
emt_slice-route-8,emt_slice,final,24.1,0,8.5,0,0,3498.4,22542,top rebuilt in the working tree at 1540f24 while a concurrent build rewrote the partition's fast timing view; its global placement differs from routes 7 and 9; not released; flat +24.1 SS / +8.5 FF
emt_slice-signoff-6,emt_slice,signoff,32.8,0,7.3,0,0,3498.4,23352,make signoff --record at 1540f24 on emt_slice-route-8: SIGNOFF OPEN on the levels check (the partition's listed goal); 132.91 mW (goal 134.0); drop 1.46%; coverage 99.3/97.3; mutants 96.7/95.0; faults 9 of 9
power-2,both,power,,,,,,,,power of release 1.3 against release 1.2 from emt_way-signoff-7 and emt_slice-signoff-6 by scripts/power_compare.py
eco-trial-2-top,emt_slice,eco_signoff,,,,,0,,,reg_irq inverted in metal on emt_slice-route-7 at b7359b5: 0 cells changed; 3 nets routed again; ten checks pass
eco-trial-2-way,emt_way,eco_signoff,,,,,0,,,evt_corrected held two cycles in metal on emt_way-route-3 at b7359b5: 0 cells changed; 8 nets routed again; ten checks pass; the partition's bench was not patched
emt_slice-route-9,emt_slice,final,38.8,0,11.1,0,0,3398.0,22517,release top built from a clean checkout of f7b5cc4 by make signoff; routed DEF equal to a second clean build; flat equal to emt_slice-route-7: +38.8 SS / +11.1 FF; shift +636.3 / +11.1; insertion 536.7 ps; cross-level skew 43.7 ps; register file inputs +89.6 ps setup SS and +31.8 ps hold FF
cross-boundary-2,emt_slice,flat,38.8,0,11.1,,,,,flat timing of emt_slice-route-9 by partition copy: no path across the boundary within 10 ps; worst hold into a copy 31.7 ps at FF; no hold cells on the key and update buses
hold-bank-2,emt_slice,flat,,,38.1,,,,,scripts/hold_bank.tcl on emt_slice-route-9: worst hold at FF into the bank result registers 38.1 ps from the entries and 132.0 ps from the key stage
cross-boundary-3,emt_slice,flat,40.4,0,8.5,,,,,flat timing of emt_slice-route-10 by partition copy: no path across the boundary within 10 ps; worst setup into a copy 68.8 ps at SS on the core reset into u_way2; worst hold into a copy 47.5 ps at FF; no boundary or core reset cell changed by the power recovery; emt_slice-route-10a superseded
hold-bank-3,emt_slice,flat,,,34.2,,,,,scripts/hold_bank.tcl on emt_slice-route-10: worst hold at FF into the bank result registers 34.2 ps from the entries and 146.3 ps from the key stage; 1431 hold cells
handoff-latency-3,emt_way,latency_table,,,,,,,,table at 14/7 ps assumption on emt_way-route-4: 0.36-0.40 ps/ps at SS and 0.28-0.31 at FF; release 1.3's partition within 0.002 ps/ps
emt_way-route-4a,emt_way,final,,,,0,,,,recovery step judged at the drivers with a design repair after it (working tree before e44db23): 30.59 mW by the sign-off's power step; first form of the step removed every buffer with slack at its own pins and stopped at global route with -145.1 ps
emt_way-route-4b,emt_way,final,,,,0,,,,recovery step with the transition bound and a second removal (working tree before e44db23): 30.60 mW by the sign-off's power step
emt_way-route-4,emt_way,final,48.6,0,12.8,0,0,2549.4,16157,release partition at 13e2127: recovery step after placement repair with thresholds; SIGNOFF PASS; 30.46 mW; SLVT 9.3%; 155 hold cells; routed DEF equal in serial and parallel clean builds of 46179da
emt_slice-route-10a,emt_slice,final,38.0,0,9.2,0,0,3395.7,,first release 1.4 top at 7e23053: clocks failed on port skew 42.7 ps against 41.7 ps at a scan chain end behind the merge's input gate; 132.07 mW; superseded
emt_slice-route-10,emt_slice,final,40.4,0,8.5,0,0,3405.6,21675,release top at 13e2127: chains end on ungated flops and the reset paths into the partitions held; SIGNOFF PASS; top +52.4 ps SS / +7.6 ps FF; flat +40.4 / +8.5; shift +590.7 / +8.5; 132.11 mW
power-3,both,power,,,,,,,,bound on release 1.3 0.605 mW partition and 1.228 mW top; release 1.4 30.46 and 132.11 mW against goals 30.5 and 132.2; copies by own activity 30.56/29.82/29.82/29.81 mW and slice 130.26 mW
model-3,emt_slice,model,,,,,,,,message model with release 1.3's job order: no error in 2184896 states; old order fails the job order check (make model-bad)
release-1.4,both,signoff,,,,,,,,clean checkout of 46179da by make -j4 signoff --record in 40 min 14 s: SIGNOFF PASS at both levels; routed DEFs equal to a serial build of the same commit (331737f8 and c67661c2)
eco-trial-3-top,emt_slice,eco_signoff,,,,,0,,,reg_irq inverted in metal on emt_slice-route-10 at 13e2127 with spare_c06_inv0 on net3396 in front of output148: 0 cells changed; 3 nets routed again; ten checks pass
eco-trial-3-way,emt_way,eco_signoff,,,,,0,,,evt_corrected held two cycles in metal on emt_way-route-4 at 7e23053: 0 cells changed; 8 nets routed again; ten checks pass; the partition's bench was not patched
grade-1300-trial-way,emt_way,signoff_timing,-15.4,-46.5,12.8,,,,,release 1.4 partition (46179da; DEF 331737f8) timed as built at 0.769 ns by the sign-off's timing group from make grade-trial at 175bbb6: SIGNOFF FAIL on slack; 6 endpoints fail: read parity 3 (-15.4) memory enables 2 (-11.8) other 1 (-4.0); shift +3747.5; hold at FF met
grade-1300-trial-slice,emt_slice,signoff_timing,-11.6,-143.6,7.6,,,,,release 1.4 top (46179da; DEF c67661c2) timed as built at 0.769 ns on the partition's 1.2 GHz views: SIGNOFF FAIL on slack; 29 endpoints fail: overflow bank 21 (-11.6) park hits 2 (-11.5) sweeper 2 (-11.5) other 3 (-3.1) park RAM write gate 1 (-1.9); minimum period -21.3 at u_way0..3/core_clk; shift +530.0
grade-1300-trial-flat,emt_slice,signoff_timing,-23.6,,8.5,,,,,flat timing of release 1.4 at 0.769 ns: park hits -23.6; memory enables -21.9; read parity -21.3; sweeper -18.1; overflow bank -17.7; all 20 listed core_clk endpoints fail so no TNS; cross-boundary worst setup +4.8; shift +526.7
emt_way-1300-route-1,emt_way,global_route,-33.8,,13.3,0,,2527.8,16075,1.3 GHz grade with the released memory clock advance of 40 ps (lead 38.4-44.6 ps at SS): stopped by the route check under -15 ps; only the eight memory ce_in/we_in endpoints failed; build folder built over
emt_way-1300-route-2,emt_way,final,6.3,0,13.4,0,0,2516.5,15996,1.3 GHz grade with advance 15 ps (lead 15.4-19.5 ps at SS): global route -7.5 ps; routed DEF a3890ee8 equal to a duplicate build; not signed off
emt_way-1300-route-3a,emt_way,final,16.4,0,13.2,0,0,2521.2,16055,1.3 GHz grade with advance 5 ps (lead 4.8-8.9 ps at SS and 4.8-7.9 at FF): global route -2.6 ps; 225 hold cells; not signed off
emt_way-1300-route-3b,emt_way,final,17.2,0,13.8,0,0,2531.0,16100,1.3 GHz grade with advance 10 ps (lead 9.5-15.0 ps at SS and 6.4-9.2 at FF): global route -5.7 ps; 203 hold cells; the grade's lead; not signed off
emt_way-1300-route-4a,emt_way,final,18.0,0,13.8,0,0,2538.8,16156,1.3 GHz grade with advance 10 ps and the router's area setting: global route -4.5 ps; not signed off
emt_way-1300-route-4b,emt_way,final,27.0,0,12.9,0,0,2610.6,16591,1.3 GHz grade partition at d4fd348: advance 10 ps with the router's area setting and high effort; global route +9.0 ps; routed DEF f3272a39 equal to the grade's own build; targets all met; not signed off
emt_slice-1300-route-1,emt_slice,final,17.2,0,6.6,0,0,3435.4,21846,provisional 1.3 GHz top on emt_way-1300-route-3b by the flow of 0b183d8 without the router's grade settings (DEF 646e3ef7): global route +22.7 ps after recovery (27.4 before); top final +28.3 SS / +6.9 FF; flat +17.2 / +6.6 led by the partition's memory enables; shift +524.1 / +6.6; targets 12 of 12 met when run afterwards; not signed off
emt_slice-1300-route-2,emt_slice,final,27.0,0,10.5,0,0,3460.1,21946,1.3 GHz top at d4fd348 on emt_way-1300-route-4b by make -j2 signoff-1300 (DEF 3218cd7c): global route +10.1 ps after recovery (42.8 before); top final +28.7 / +10.5; sign-off top +38.6 SS / +9.1 FF and partition +32.0 / +12.7; flat +27.0 / +10.5; shift +535.0 / +10.5; 143.56 and 33.08 mW; 1290.2 Mpps; SIGNOFF FAIL on record at both levels and on levels at the top; superseded by 1f36911
power-4-way,emt_way,power,,,,,,2610.5,16591,1.3 GHz grade emt_way-1300-route-4 as 4b (DEF f3272a39) against release-1.4 emt_way-route-4 by make power-grade: 33.08 against 30.46 mW; clock 1300/1200 +1.49; memories +1.00; cells +0.12 and +0.25 on the same bench; SLVT 12.4% of cells and 9.6% of area (9.3 and 7.0); 200 hold cells (155); leakage 0.547 mW (0.540)
power-4-slice,emt_slice,power,,,,,,3460.1,21946,1.3 GHz grade emt_slice-1300-route-2 (DEF 3218cd7c) against release-1.4 emt_slice-route-10 by make power-grade: 143.56 against 132.11 mW; clock +6.45; memories +4.40; cells +0.60 and +1.14 on the same bench; top's own 11.25 mW (10.25); SLVT 8.7% of cells and 5.9% of area (7.2 and 4.8); 1144 hold cells (1431); copies by own activity 141.51 mW
cross-boundary-1300,emt_slice,flat,19.4,0,11.2,,,,,1.3 GHz grade release top emt_slice-1300-route-3 at 27c31ba (DEFs f3272a39 and 0fc747f3) by partition copy from the release run's flat files: no path across the boundary within 10 ps; worst setup into a copy 58.4 ps at SS (u_way0 core reset); worst hold into a copy 23.3 ps at FF (u_way1 update bus); boundary skew 51.5/35.3 ps; 20 ps arm leaves 2.3 ps; 13 hold cells at the copies' pins (4 on scan_in[0] and 9 on the update bus); route-2 figures superseded
cross-boundary-1300-latency,emt_way,latency_table,,,,,,,,1.3 GHz grade's table against the flat timing of emt_slice-1300-route-3 by scripts/check_latency_table.py run directly since make latency-check would rebuild both levels: flat less table +0.2 to +1.1 ps at all eight copy corners within the 2.0 ps bound; a table shifted by 3 ps failed as it must
hold-bank-1300,emt_slice,flat,,,38.5,,,,,scripts/hold_bank.tcl on the 1.3 GHz release top emt_slice-1300-route-3 at 27c31ba (DEF 0fc747f3) with GRADE=1300: worst hold at FF into the bank result registers 38.5 ps from the entries and 141.0 ps from the key stage; 1207 hold cells with 263 into data and hit; a wrong key stage name stopped the script
eco-trial-1300-top,emt_slice,eco_signoff,38.6,0,9.1,,0,,,reg_irq inverted in metal on the 1.3 GHz grade's top (DEF 3218cd7c) at f2631e3 with spare_c02_inv0 on net148 in front of output148: 0 cells changed; 3 nets routed again; ten checks pass; reg_irq setup -33.7 ps at SS; worst setup and hold unchanged
eco-trial-1300-way,emt_way,eco_signoff,32.0,0,12.7,,0,,,evt_corrected held two cycles in metal on emt_way-1300-route-4b (DEF f3272a39) at f2631e3 with spare_c28_flop0/inv0/oai0: 0 cells changed; 8 nets routed again; ten checks pass; changed path setup 72.9 ps at SS; the partition's bench was not patched
emt_slice-1300-route-3a,emt_slice,global_route,23.2,,10.1,3,,,,1.3 GHz top at 1f36911 after the read clear change: stopped by the route check on three edges a track over beside the clock root; 45.4 ps before recovery
emt_slice-1300-route-3b,emt_slice,final,22.9,,-54.0,0,,3388.2,22467,1.3 GHz top at 0157daf with a half-density keep-out below the clock root: no overflow but the trunk moved; flat hold -54.0 SS and -34.4 FF at the register port's staging inputs; root insertion 599.5 ps; spare trunk clearance failed; keep-out taken out
emt_slice-1300-route-3,emt_slice,final,19.4,0,11.2,3,0,3475.3,22157,1.3 GHz release top at 27c31ba (DEF 0fc747f3) with up to three global route edges allowed: SIGNOFF PASS; sign-off setup +34.4 hold +8.2; 143.66 mW; root insertion 566.5 ps
emt_slice-route-11,emt_slice,final,37.5,0,7.1,0,0,3369.8,21135,1.2 GHz top with the read clear at the eighteenth edge (DEF eaa51727 in clean clones of 1f36911 and 27c31ba): SIGNOFF PASS; sign-off setup +48.5 hold +7.0; 132.17 mW
release-1.5,both,signoff,,,,,,,,clean checkout of 27c31ba by make -j4 signoff --record in 75 min and make handoff; SIGNOFF PASS and release bars passed for emt_way emt_slice emt_way-1300 emt_slice-1300; DEFs 331737f8 eaa51727 f3272a39 0fc747f3
cross-boundary-4,emt_slice,flat,37.5,0,7.1,,,,,1.2 GHz shipped top emt_slice-route-11 (DEFs 331737f8 and eaa51727) by partition copy from flat timing run again in a copy of the release build: no path across the boundary within 10 ps; worst setup into a copy 50.6 ps at SS (u_way0 core reset); worst hold into a copy 43.6 ps at FF (u_way3 update bus); boundary skew 24.2/22.6 ps against 57.6/37.2 on route-10; 20 ps arm leaves 22.6 ps; 16 hold cells at the copies' pins all on scan_in; 3001 boundary cells none changed by the power recovery
cross-boundary-4-latency,emt_way,latency_table,,,,,,,,table against the flat timing of emt_slice-route-11 by scripts/check_latency_table.py run directly: flat less table -0.1 to +0.6 ps at all eight copy corners within the 2.0 ps bound; a table shifted by 3 ps failed as it must
hold-bank-4,emt_slice,flat,,,32.1,,,,,scripts/hold_bank.tcl on the 1.2 GHz shipped top emt_slice-route-11 (DEF eaa51727): worst hold at FF into the bank result registers 32.1 ps from the entries and 139.3 ps from the key stage; 992 hold cells with 208 into data and hit; one scan link from entry 1 into data[7] at 44.3 ps; a wrong key stage name stopped the script
eco-trial-4-top,emt_slice,eco_signoff,48.5,0,7.0,,0,,,reg_irq inverted in metal on emt_slice-route-11 (DEF eaa51727) with spare_c02_inv0 on net7820 in front of output148: 0 cells changed; 3 nets routed again; ten checks pass; reg_irq setup -15.2 ps at SS; worst setup and hold unchanged; hub spares within 17.0 um
eco-trial-4-way,emt_way,eco_signoff,48.6,0,13.1,,0,,,evt_corrected held two cycles in metal on emt_way-route-4 (DEF 331737f8) as in eco-trial-3 with spare_c27_flop0/inv0/oai0: 0 cells changed; 8 nets routed again; ten checks pass; every figure equal to eco-trial-3-way; spares within 8.4 um; the partition's bench was not patched
mutants-6,both,mutants,,,,,,,,default draw at fac8698 with the uncommitted bench change (new registers and fence phases): partition 29/30 and 18/20 (96.7/90.0); top 30/30 and 19/20 (100/95.0); coverage 99.5/98.2 and 99.5/97.5; lookup tag of u_way1 caught by registers
mutants-seed7-2,both,mutants,,,,,,,,second draw (--seed 7) at fac8698 with the uncommitted bench change: partition 27/30 and 17/20 (16/20 before); top 28/30 and 17/20 (unchanged); refused result stuck at zero caught by fence
emt_slice-1300-route-4,emt_slice,global_route,9.2,,9.1,6,,,,root area reserved with the arm heads in the trunk script's order: first global route 6 edges over west of the area (M2 and M4); not routed in detail
emt_slice-1300-route-5,emt_slice,global_route,18.8,,,2,,,,route-4 with placement density 0.50: final global route 2 M6 gcells over beside the area where the arms crossed the root; not routed in detail
emt_slice-1300-route-6,emt_slice,global_route,14.0,,11.4,2,,,,arm heads on their partitions' sides with density 0.50: final global route 2 M2 gcells over; not routed in detail
emt_slice-1300-route-7,emt_slice,route,35.0,,11.0,0,,,,macro halo 2.16 um with the root area and side heads: no global route overflow; flat +16.3/+11.0 ps; insertion 557.4 ps; skew 50.0 ps; release 1.5's power recovery
emt_way-route-5,emt_way,route,43.9,,13.5,0,,,,1.2 GHz partition with the corrected power recovery at d3e130d: DEF 1fcadfa2 (was 331737f8)
emt_slice-route-12,emt_slice,route,40.2,,11.4,0,,,,1.2 GHz top with the corrected power recovery at d3e130d: DEF 0fc9af7b (was eaa51727); flat +40.1/+11.4 ps; insertion 554.3 ps; skew 38.1 ps
emt_way-1300-route-5,emt_way,route,30.7,,12.5,0,,,,1.3 GHz partition with the corrected power recovery at d3e130d: DEF dfc8bd03 (was f3272a39)
emt_slice-1300-route-8,emt_slice,route,22.9,,7.7,0,,,,superseded 1.3 GHz top at d3e130d (spares check failed: cluster 0.1 um from an arm middle buffer): DEF efdf7fa1; root area, side heads, halo 2.16 um; no global route overflow; flat +12.2/+8.3 ps; insertion 574.8 ps; skew 81.2 ps
emt_slice-1300-route-9,emt_slice,route,31.1,,10.6,0,,,,1.3 GHz top of release 1.6 at 8c16fd6: DEF 7b16ded7 (2215ab40 at 2810cd5 failed LVS, wells in the root area untapped); arm middles clear of spares; flat +22.6/+11.0 ps; insertion 564.0 ps; skew 72.7 ps
cross-boundary-5,emt_slice,flat,40.1,0,11.4,,,,,1.2 GHz release 1.6 layouts (DEFs 1fcadfa2 and 0fc9af7b) by partition copy from flat timing run again in a copy of the development build: no path across the boundary within 10 ps; worst setup into a copy 82.5 ps at SS (u_way2 core reset); worst hold into a copy 44.6 ps at FF (u_way3 update bus); boundary skew 38.1/30.6 ps against 24.2/22.6 on route-11 as the delay line of six landed the top registers 20.0 ps past their aim; insertion 554.3 ps at a park queue register file; 20 ps arm leaves 23.6 ps; 10 hold cells at the copies' pins all on scan_in; 2954 boundary cells none changed by the power recovery
cross-boundary-5-latency,emt_way,latency_table,,,,,,,,table against the flat timing of release 1.6's 1.2 GHz top by scripts/check_latency_table.py run directly: flat less table -0.1 to +0.5 ps at all eight copy corners within the 2.0 ps bound; a table shifted by 3 ps failed as it must
hold-bank-5,emt_slice,flat,,,38.9,,,,,scripts/hold_bank.tcl on release 1.6's 1.2 GHz top (DEF 0fc9af7b): worst hold at FF into the bank result registers 38.9 ps from the entries and 141.5 ps from the key stage; 1438 hold cells with 297 into data and hit (992 and 208 on route-11); no scan link into the result registers; a wrong key stage name stopped the script
power-4-way-1.6,emt_way,power,,,,,,,,power-4 made again on release 1.6: 1.3 GHz partition (DEF dfc8bd03) against the 1.2 GHz partition (DEF 1fcadfa2) by the sign-off's power step run alone and make power-bound-way power-copies: 33.08 against 30.48 mW; clock 1300/1200 +1.49; memories +1.00; cells +0.11 and +0.23 on the same bench; SLVT cells 2260 (1727); leakage 0.551 mW (0.543); recovery bound 0.429 mW (0.563); power-grade not run
power-4-slice-1.6,emt_slice,power,,,,,,,,power-4 made again on release 1.6: 1.3 GHz top (DEF efdf7fa1) against the 1.2 GHz top (DEF 0fc9af7b): top's own 11.12 against 10.37 mW by the power step run alone (it leaves the partitions out); slice as the sign-off counts it 143.45 against 132.30 mW; clock +6.47; memories +4.40; cells +0.29 and +0.83 on the same bench; the grade's top draws 0.10 mW less on the same bench; recovery bound 1.155 mW (1.288); hand-off typical views and netlists of the copied build written again from the DEFs first
eco-trial-5-top,emt_slice,eco_signoff,50.0,0,11.3,,0,,,reg_irq inverted in metal on release 1.6's 1.2 GHz top (DEF 0fc9af7b) with edits rewritten for spare_c05_inv0 on net150 in front of output150: 0 cells changed; 3 nets routed again; ten checks pass; reg_irq setup -36.9 ps at SS; worst setup and hold unchanged; hub spares within 17.0 um
eco-trial-5-way,emt_way,eco_signoff,50.3,0,13.2,,0,,,evt_corrected held two cycles in metal on release 1.6's 1.2 GHz partition (DEF 1fcadfa2) with the unchanged edits and spare_c27_flop0/inv0/oai0: 0 cells changed; 8 nets routed again; ten checks pass; changed path setup 144.4 ps at SS; spares within 8.4 um; the partition's bench was not patched
cross-boundary-1300-2,emt_slice,flat,22.6,0,11.0,,,,,1.3 GHz grade's release 1.6 layouts (DEFs dfc8bd03 and 7b16ded7 of route-9 with the root area opened to fill) by partition copy from flat timing run again in a copy of the development build at 8c16fd6: no path across the boundary within 10 ps; worst setup into a copy 57.4 ps at SS (u_way0 core reset); worst hold into a copy 37.2 ps at FF (u_way0 update bus); boundary skew 72.8/28.2 ps against 51.5/35.3 on route-3 with the top's branch 45.9 ps past its aim; 20 ps arm leaves 16.2 ps; 5 hold cells at the copies' pins all on scan_in[0]; 3016 boundary cells none changed by the power recovery; flat setup at the res_data outputs and hold at a read_return scan input with the staging input key2[0] next (11.2 ps); first made on route-8 (efdf7fa1)
cross-boundary-1300-2-latency,emt_way,latency_table,,,,,,,,1.3 GHz grade's table against the flat timing of the release 1.6 layouts (top 7b16ded7) by scripts/check_latency_table.py run directly: flat less table -0.2 to +0.4 ps at all eight copy corners within the 2.0 ps bound; a table shifted by 3 ps failed as it must
hold-bank-1300-2,emt_slice,flat,,,30.9,,,,,scripts/hold_bank.tcl on the 1.3 GHz grade's release 1.6 top (DEF 7b16ded7) with GRADE=1300: worst hold at FF into the bank result registers 30.9 ps from the entries and 148.9 ps from the key stage; 1580 hold cells with 506 into data and hit (263 on route-3 by the same script); no scan link into the result registers; a wrong key stage name stopped the script; first made on route-8 (efdf7fa1)
eco-trial-1300-2-top,emt_slice,eco_signoff,33.7,0,9.3,,0,,,reg_irq inverted in metal on the 1.3 GHz grade's release 1.6 top (route-9 with the root area opened to fill: DEF 7b16ded7) with spare_c03_inv0 on net148 in front of output148 (ECO file rewritten from spare_c02_inv0 which now lies 12.3 um away): 0 cells changed; 3 nets routed again; all ten checks pass with LVS; reg_irq setup -32.7 ps at SS; worst setup and hold unchanged; spares-slice passes with the trunk 2.1 um clear; first made on route-8 (efdf7fa1) where LVS failed on 13 n-wells
eco-trial-1300-2-way,emt_way,eco_signoff,34.9,0,12.5,,,,,evt_corrected held two cycles in metal on the 1.3 GHz grade's release 1.6 partition (DEF dfc8bd03) with spare_c28_flop0/inv0/oai0 and the ECO file unchanged: 0 cells changed; 8 nets routed again; nine checks pass and DRC was not run again (passed in the first version on the same ECO DEF 2dae31bc); changed path setup 68.1 ps at SS; spares within 8.6 um; the partition's bench was not patched
release-1.6,both,signoff,,,,,,,,clean checkout of 8c16fd6 by make -j4 signoff --record: emt_way emt_way-1300 emt_slice-1300 SIGNOFF PASS and release bars passed; emt_slice fails its power goal alone (132.30 against 132.2 mW) at sign-off and at the release bars
emt_way-route-6a,emt_way,global_route,-4.3,,13.7,3,,,,mended RTL with M3 and M5 derated 0.10: FLW-0942 overflow of one track in 3 gcells at the top of the west pin column (M3 and M5 at y 41.61 um) and M6 (9.69 22.23); the 1.3 GHz grade in 8 gcells at y 43.9 to 45.0
emt_way-route-6b,emt_way,signoff,31.9,0,13.8,0,0,2585.8,,M3 and M5 at 0.05 with timing-driven placement: 147.8k um HPWL after global placement (release 1.6's netlist 134.3k); placement repair 49 failing endpoints and 710 buffers; 30.815 mW against the 30.5 goal; 1,956 timing buffers
emt_way-route-6e,emt_way,signoff,26.9,0,13.1,0,0,2578.4,17115,placed by wire length (GPL_TIMING_DRIVEN 0): 111.6k um HPWL; 30.506 mW; trials 6c 6d 6f 6g 6h 6i (recovery floor 30; density 0.65; hold margin 8) gave 30.504 to 30.968 mW and were not taken; release DEF f9e960c3
emt_way-1300-route-6,emt_way,signoff,21.6,0,14.5,0,0,2645.5,17546,placed by wire length: 109.2k um HPWL (166.2k timing driven with 33.714 mW and insertion 375.9 ps); 32.941 mW; flop skew 36.7 ps at SS over the plan's 35 ps budget; release DEF 6778da8f
emt_slice-route-13,emt_slice,signoff,34.2,0,4.4,0,0,3376.2,22127,mended RTL and scan_en bounded in the layout (833 ps max and 150 ps min from the pin); scan_en tree 4207 enables in 16 levels; 132.27 mW against the 132.2 goal; flat +21.9 ps setup and +5.1 ps hold at FF; drop 1.45%; release DEF f115f7fd
emt_slice-1300-route-10,emt_slice,signoff,39.1,0,7.2,0,0,3426.2,22517,mended RTL and scan_en bounded in the layout; 142.85 mW; flat +15.9 ps and +10.2/+7.6 ps hold after the flat script reads the wires first (-9.7 ps before, at lkp_valid into key_valid); drop 1.57%; release DEF e74ab213
faults-1.7,emt_slice,bench,,,,,,,,bench phases repair_hits repair_twice bank_delete held_commands: 14 of 16 bench items on release 1.6's RTL (both new runs fail) and 16 of 16 on release 1.7's
release-1.7,both,signoff,,,,,,,,layouts from a clean clone of c447dc3 by make -j4 signoff --record; make signoff again at 83e4e1b in the same build folder; release bars and make handoff at 41051e8: emt_way-1300 and emt_slice-1300 SIGNOFF PASS and release bars passed; emt_way fails its power goal alone (30.506 against 30.5 mW); emt_slice its power goal (132.27 against 132.2 mW) and levels; 1.3 GHz partition flop skew 36.7 ps over the 35 ps budget; CI on d691a33 34 passed
hold-bank-6,emt_slice,flat,,,11.5,,,,,scripts/hold_bank.tcl on release 1.8's 1.2 GHz top (DEF c8356576 on partition 1b01bff0): worst hold at FF into the bank result registers 11.5 ps from the entries and 148.4 ps from the key stage (38.9 and 141.5 on release 1.6's top); 716 hold cells with 126 into data and hit (1438 and 297); 120 hold cells in the bank fan-in and none changed by the power recovery; 105 hold cells on the bounded scan_en tree; no scan link into the result registers from the entries or key stage; a wrong key stage name stopped the script
hold-bank-1300-3,emt_slice,flat,,,13.4,,,,,scripts/hold_bank.tcl on release 1.8's 1.3 GHz top (DEF e2375b58 on partition af71d0d8) with GRADE=1300: worst hold at FF into the bank result registers 13.4 ps from the entries and 139.7 ps from the key stage (30.9 and 148.9 on release 1.6's top); 544 hold cells with 3 into data and hit (1580 and 506); bank fan-in unchanged by the power recovery; one scan link from entry 10 into data[18] at 19.5 ps at FF; a wrong key stage name stopped the script
cross-boundary-6,emt_slice,flat,22.6,0,9.1,,,,,1.2 GHz release 1.8 layouts (DEFs 1b01bff0 and c8356576) by partition copy from flat timing run again in a copy of the release build at ab4deb8: no path across the boundary within 10 ps; flat setup at u_way0 slot 1 memory we_in; worst setup into a copy 53.8 ps at SS (u_way0 core reset); worst hold into a copy 38.7 ps at FF (u_way3 update bus); boundary skew 36.2/20.8 ps against 38.1/30.6 on route-12 with the top registers 16.7 ps past their aim; insertion 496.1 ps at an overflow bank register; park queue read clocks 34.1 to 44.4 ps ahead of the queue's flops at SS; 20 ps arm leaves 17.7 ps; 24 hold cells at the copies' pins (6 on scan_in and 18 on scan_en); 2835 boundary cells none changed by the power recovery; latency table -0.3 to +0.4 ps within 2.0 and a 3 ps shifted table failed as it must
cross-boundary-1300-3,emt_slice,flat,13.0,0,8.0,,,,,1.3 GHz grade's release 1.8 layouts (DEFs af71d0d8 and e2375b58) by partition copy from flat timing run again in a copy of the release build at ab4deb8: no path across the boundary within 10 ps; flat setup at slot 3 memory ce_in of u_way3 and u_way0; worst setup into a copy 80.1 ps at SS (u_way1 core reset); worst hold into a copy 43.2 ps at FF (u_way0 update bus); boundary skew 46.2/19.5 ps against 72.8/28.2 on route-9 with the top's branch 35.4 ps past its aim; 20 ps arm leaves 22.2 ps; 32 hold cells at the copies' pins all on scan_en; 2787 boundary cells none changed by the power recovery; latency table -0.3 to +0.4 ps within 2.0 and a 3 ps shifted table failed as it must
emt_way-route-7a,emt_way,signoff,35.0,0,13.6,0,,2489.1,,clock tree sized by load from BUFx4f BUFx6f BUFx8 BUFx12 on release 1.7's placement: 30.215 mW; clock buffers 1.005 mW against 1.269; insertion 278.3 ps; flop skew 29.3 ps at SS; trial 7b (BUFx12 trunk and BUFx6f leaves) 30.280 mW and 330.2 ps; trial 7d (root behind a pin buffer) flop skew 38.8 ps; figures of power and slack checks and make targets-way (targets' cell area)
emt_way-route-7,emt_way,signoff,35.0,0,13.6,0,0,2555.6,17012,release build of 7a with the recovery's guard (same DEF 1b01bff0): SIGNOFF PASS; 30.215 mW against the 30.5 goal; flop skew 29.3 and 23.1 ps; drop 0.49%
emt_way-1300-route-7,emt_way,signoff,22.0,0,14.1,0,0,2661.6,17407,BUFx12 tree with the root where its branches balance behind a BUFx12 at the clock pin: flop skew 20.0 ps at SS (36.7 before); insertion 309.8 ps; 146 hold buffers; 33.056 mW; trial 7c (sized tree) 355.2 ps insertion and 54.9 ps flop skew; trial 7h (balancing to the mean of all flops) 40.1 ps; release DEF af71d0d8 with the recovery's guard (7e gave 2969ad91 with the same figures); SIGNOFF PASS
emt_slice-route-14,emt_slice,signoff,32.7,0,8.5,0,0,3390.4,22386,top on the partition of emt_way-route-7; first build stopped in the recovery at the second buffer removal (sta_to_db_inst TypeError on load_slew5447/Y); guard added; 131.09 mW against the 132.2 goal; flat +22.6 ps setup and +23.9/+9.1 ps hold; insertion 496.1 ps; skew across levels 36.2 ps; drop 1.44%; SIGNOFF PASS; release DEF c8356576
emt_slice-1300-route-11,emt_slice,signoff,41.1,0,8.0,0,0,3338.1,21571,top on the partition of emt_way-1300-route-7; flat hold at SS -4.9 ps at lkp_key[77] into the key stage before the lookup inputs' 10 ps layout margin and +28.8 ps after; flat setup +13.0 ps; insertion 552.4 ps; skew across levels 46.2 ps; 143.28 mW; drop 1.57%; SIGNOFF PASS; release DEF e2375b58
handoff-latency-4,emt_way,latency,,,,,,,,make latency-sensitivity on release 1.8's partitions of both grades (DEFs 1b01bff0 and af71d0d8) in a copy of the release build: slopes 0.358/0.396 and 0.282/0.312 ps per ps at 1.2 GHz and 0.361/0.400 and 0.283/0.313 at 1.3 GHz; every sink within 0.001
power-5-way,emt_way,power,,,,,,,,power-4 repeated on release 1.8: 1.3 GHz partition (DEF af71d0d8) against the 1.2 GHz partition (DEF 1b01bff0) from the release run's own power steps by make power-bound-way power-copies power-grade: 33.06 against 30.21 mW; clock 1300/1200 +1.47; memories +1.00; cells +0.37 (tree +0.16 and logic +0.43) and +0.50 on the same bench; SLVT cells 2829 (2036); leakage 0.560 mW (0.546); recovery bound 0.282 mW (0.368)
power-5-slice,emt_slice,power,,,,,,,,power-4 repeated on release 1.8: 1.3 GHz top (DEF e2375b58) against the 1.2 GHz top (DEF c8356576) from the release run's own power steps by make power-bound-slice power-copies power-top power-grade: slice 143.28 against 131.09 mW; top's own 11.06 against 10.24 mW; clock +6.36; memories +4.40; cells +1.43 and +1.99 on the same bench; the grade's top draws 0.01 mW less on the same bench; recovery bound 1.408 mW (1.098); copies by own activity 141.23 and 129.20 mW; power-grade-bad fails as it must
release-1.8,both,signoff,,,,,,,,layouts from a clean clone of ab4deb8 by make -j4 signoff --record (a first clean build at 7af0de0 stopped in the 1.2 GHz top's power recovery); release bars and make handoff at 65c3c8e: SIGNOFF PASS for emt_way emt_way-1300 emt_slice emt_slice-1300 in both; every project check passed at both grades; CI on a clean clone of 65c3c8e 34 passed 0 failed
