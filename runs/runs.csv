run,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,note
part-01,placement,10.8,0.0,-5.5,0.0985,,10940,"first full-size partition; SS, ideal clocks; die 163.6 x 109.1 um; utilization 63.4%; synthesis estimate WNS -44.7 ps, 36843 cells, 10055 flops"
top-01,placement,-748.8,-389324.8,-5.5,0.0985,,163364,"first full-size top with the partition from its placed views; SS, ideal clocks; die 1345.2 x 145.8 um; 90529 synthesized cells, 35360 flops; 16520 cells pushed into the south strip"
part-02,routed,15.9,0.0,12.1,0,0,11319,"first routed partition, 16 chains, flow extraction at SS and FF; earlier by-hand run on 12 unstitched chains gave a sign-off trial: setup +51.1 ps, hold +4.0 ps, port buffers, M4 width (grid) and equivalence failures"
part-03,signoff,28.3,0.0,12.5,0,0,11337,"full sign-off, SIGNOFF FAIL on the testbench checks only; port buffers, M2 to M5 grid, hold margin 15 ps; clock latency 224.7 ps SS, skew 30.6 ps; utilization 66.7%; 45167 placed cells"
part-04,routed,27.4,0.0,16.4,0,0,11259,"trial of the HB delay cells for hold repair, flow extraction; 4592 hold cells against 5196; not taken"
top-02,placement,-249.6,-169833.9,13.5,,,161499,"band regions per stop, west end and link strip; link pins below partition pins, ports buffered; 91177 synthesized cells, 35226 flops; first fenced placement of the old netlist -247.4 ps, +28.7 ps after a trial setup repair; regions 47 to 58% full after placement"
top-03,global route,-457.2,-533386.9,-63.4,2644,,166488,"own clock tree (trunk, halving tree, columns evened within 26 ps, partition pins offset by their 220 ps latency); 23425 hold buffers at the repair limit; overflow on M2/M4/M6 in the band; all-scene WNS -1168.3 ps at scan_out[8] in shift mode; stopped before detailed route"
top-04,global route,-191.8,-47954.9,-115.9,1188,,165040,"gated clock trees built before the leaves: column spread 28 to 37 ps (141 to 204 before); functional setup met after the tree, hold open at lookup and link inputs (-139.2 ps SS, -86 ps FF); all-scene WNS -1165.0 ps at scan_out[8] in shift mode; stopped before detailed route"
top-05,placement,40.8,0.0,19.1,,,200471,"revised partition views (20 chains, 204.9 um wide); setup repair at placement; die 1688.3 x 145.8 um, aspect 11.6:1; 91493 synthesized cells, 35226 flops; band regions about 47% full"
part-05,signoff,20.4,0.0,16.3,0,0,14875,"revised vault engine (bench 96.7%), 20 chains; SIGNOFF FAIL: layout, timing, DRC, LVS, equivalence pass, virus run open with gatesim, power, IR, mutants; 58009 synthesized cells, 12697 flops, 68559 placed; die 204.9 x 109.1 um; utilization 66.4%"
top-06,global route,-300.9,-20209.7,-217.1,1716,,202457,"trunk of 19 BUFx24 SLVT about 250 um apart on a 0.16 um M6/M7 rule; first segment driven by the port alone (378 ps), trunk routed on M4 (per-net layers not kept); mean register arrival 1042 to 1068 ps at SS by estimate; 11391 hold buffers; overflow in the band above partition 1; stopped before detailed route"
top-07,global route,-392.9,-693178.2,-137.2,2590,,203436,"entry buffer at the clock pin; hold cells HB*xp67 freed (13097 hold cells after the tree, met there); trunk still routed on M2 to M5 under its wide rule, and the estimate counts the rule's capacitance but not its resistance (1.1 ps/um); lookup pins of port 1 89 um from their ingress; stopped before detailed route"
top-08,detailed route (stopped),-86.4,-74418.8,-30.6,633,32687,203722,"trunk BUFx24 SLVT every 150 um on default-width M6/M7; lookup pins over the middle half of each partition; partitions on the M5 track pitch (pin access); mean register arrival about 1030 ps at SS; 25500 hold buffers; router at 32687 violations in iteration 6 after 44 min, stopped; floorplanned on the partition views that the partition rebuild replaced"
part-06,signoff,31.5,0.0,15.7,0,0,14331,"virus fix (credit loop 5 + 2d, assured offers), M5 pairs every 2.7 um; SIGNOFF FAIL only on electrical (21 scan_en tree pins over the 0.32 ns slew limit, listed) once rows of passing checks are removed; bench with virus, coverage, mutants, gatesim, power 40.6 mW, IR 0.15/0.20% pass; 58169 synthesized cells, 12713 flops; die 205.0 x 109.1 um"
top-09,global route,-71.0,-62570.6,-42.6,544,,202781,"frozen RTL synthesized again; scan chains ordered by clock group (scan-input hold cells about 100, from about 7500); hold repair may use HB*xp67 (16368 hold cells, 12800 of them delay cells); 0.16 um rule on the trunk; crossing bounds at the mode's period (the 2.0 ns bound had left scan outputs no time, -1438 ps); overflow 1262 first, 544 after repair, horizontal in the band; lookup inputs miss setup at SS where FF hold cells took it; stopped before detailed route"
top-10,detailed route (stopped),-70.6,-18710.2,1.6,33,24,202677,"band 128 rows, die 1689.1 x 152.3 um; stop regions 38% after placement; hold met after the tree; 18257 hold cells at global route; setup misses at the result counters behind lk*_res_ready (port not registered at the first flop); router from 33780 to 24-26 violations, all scan-net shorts at the west edge where about 180 scan pins stand beside partition 0; stopped after 55 min"
part-07,signoff (ECO),31.9,0.0,14.0,0,0,14331,"scan_en slew repaired at global route (4 buffers); hot-spot ECO: 16 M5 straps, 36 cells moved, 625 nets rerouted; SIGNOFF PASS of the ECO configuration (29 checks); IR 0.20% at the virus power; 40.6 mW"
top-11,routed,-16.4,-183.0,0.8,0,0,202326,"8.1 um row ends; first routed top (0 router, antenna and unrouted); die 1701.1 x 152.3 um; mean clock arrival 996.8 ps SS, 708.6 FF; flat timing: func_ss setup -14.7 ps, func_ff hold -8.4 ps (1619 link inputs), shift_ff hold -18.8 ps; sign-off could not read the netlist (net named as an instance)"
top-12,routed,-16.4,-183.0,0.8,0,0,202326,top-11 again from the tree with nets renamed apart from instances (figures unchanged); 14742 hold cells; GDS with the partition after its ECO; partial sign-off run vsch_top_t2
top-14,signoff (ECO),-8.1,,-7.3,0,0,202406,"top after its ECO with the slew and capacitance guard: sign-off of every check but the SDC audit (runs vsch_top_s5, vsch_top_s5b, vsch_top_ir): setup -8.1 ps on 157 ends, hold -7.3 ps on 539 vault response inputs, electrical clean, IR 1.78% VDD and 1.66% VSS at the virus power; trial with the clock trunk at 0.16 um: setup -79.4 ps after routing on OpenRCX, not kept"
top-15,signoff (ECO),13.2,0.0,2.8,0,0,202406,"layout of top-14; port budgets from the mean arrival as a number in single-corner sessions: sign-off slack passes (run s6_slack: setup +13.2 ps, hold +2.8 ps at FF); flow timing of the same layout -6.7 / -7.5 ps (reference register); flat timing one session a scene: boundary paths pass, func_ff and shift_ff hold -4.0 ps on two top outputs; routed top proved equal to its RTL"
top-16,signoff (ECO),13.2,0.0,2.8,0,0,202406,"layout of top-14; flow final timing one scene a session: after ECO +9.9 / +2.7 ps (CI holds it with no row), before ECO +6.0 / -0.5 ps; whole sign-off run vsch_top_s7: 22 checks pass incl. slack 36/36, LVS, DRC, power, IR; SDC audit at 24-33 ports a minute, one mode after the other, whole run about 9 hours: stopped, tool row"
part-08,signoff (ECO),25.3,0.0,13.4,0,0,14337,"replay fix (follow-ons park with the parked lookups); 57757 synthesized cells; flow +18.1 / +15.1 ps routed, +18.0 / +13.7 ps after the ECO; SIGNOFF PASS of the ECO configuration (run r3_part_eco, 29 checks); IR 0.24%; 41.0 mW; longest follow-on wait 1270 cycles"
top-17,signoff (ECO),3.5,0.0,9.1,0,0,202168,"top over the partition of part-08; die 1693.2 x 152.3 um; hold repair at the tree may cost setup, result-ready cones held; one-scene flow routed +1.2 / +4.6 ps, after the ECO +3.5 / +9.1 ps; sign-off slack 36 of 36 (run r3_top_slack)"
top-18,signoff (ECO),3.5,0.0,9.1,0,0,202168,"layout of top-17 on the main line after the merge; flat timing passes every scene (func_ff hold +9.1 ps); the top's proof equivalent with the partition's black box given to the synthesis stages; whole run vsch_top_m1 on 8 jobs: 17 checks pass in 3.2 hours, stopped in its shift audit; m1_rest passes grid, lvs, power, macros, ir (1.72% VDD, 1.45% VSS), routing and levels; SDC audit checks without a verdict"
top-19,signoff (ECO),-1.3,,6.0,0,0,205939,"reworked band (arrival buffers, lanes sorted at the sender and shared by the ports behind them, side buffers, per-vault partition arbiter); 108457 synthesized cells, 40680 flops, 60 own chains; band 160 rows, die 1693.2 x 160.9 um (128 rows: 3680 tracks of global-route overflow); one scene a session routed -10.8 / +5.4 ps, after the ECO -1.3 / +6.0 ps; two-node 86.9% (goal 90), hash 42.4%, workload 98.2%"
part-09,signoff (ECO),20.5,0.0,13.9,0,0,14391,"vault engine with a wait register for results without a credit (RTL since returned to part-08's); 58093 synthesized cells, 12841 flops; flow routed +11.8 / +16.3 ps, after the ECO +11.9 / +14.4 ps; SIGNOFF PASS of the ECO configuration (run s10_part_eco, 29 checks); IR 0.26%; 40.6 mW; 66.3% of the core"
top-20,routed,-57.5,-90224.1,-28.5,6,0,,"top-19's band over part-09 (global-route figures, one two-corner session); routed with 0 router violations; its timing ECO started at -75.7 ps over 3406 ends (link inputs: the new partition asks about 10 ps more hold there) and was stopped; the band of three-entry through buffers and three visible lookups a stop (113672 synthesized cells, 68 chains) overflowed global route by 118 tracks at 184 rows and ended its first detailed route with 15651 violations, stopped; design returned to top-19"
top-21a,detailed route (stopped),-78.1,-114958.0,-24.0,9153,623,209224,"band of three visible local lookups and three-entry arrival buffers with every entry visible, over part-09 (107180 synthesized cells, 44532 flops, 68 own chains), at 160 band rows and 8 threads: global route peaked at 145% near the ports of stop 2 (figures after its repair), and the first detailed route stood at 623 violations after 14 passes, stopped"
top-21,signoff (ECO),2.2,0.0,9.6,539,0,208599,"same band at 176 rows (die 1703.2 x 165.2 um), 6 threads to route, ECO on 4; routed with 0 router violations, one scene a session -14.6 / +9.8 ps; after the ECO's two rounds -4.0 / +9.6 ps on 12 vault-link outputs padded by hold repair, after its output trim (21 same-width swaps) +2.2 / +9.6 ps; flat across the hierarchy +16.1 / +7.3 ps; two-node 90.9% in the sign-off bench (goal 90), hash 46.1%, workload 97.3%"
part-10,signoff (ECO),27.1,0.0,13.5,0,0,14383,"vault engine's hash admission waits for an offered result only while the wait register is taken; 58188 synthesized cells, 12841 flops; flow routed +20.3 / +16.4 ps; SIGNOFF PASS of the ECO configuration (run s12_part_eco, 29 checks, recorded; run s12_part_eco3, 30 checks with record); IR 0.16% / 0.18%; 40.7 mW; 66% of the core routed"
top-22,signoff (ECO),13.0,0.0,11.7,776,0,209279,"top-21's floorplan over part-10 (hash admission); 107192 synthesized cells, 44598 flops; routed with 0 router violations, one scene a session +1.5 / +5.4 ps; after the ECO's rounds +13.0 / +3.1 ps, after its output trim padded 25 outputs for flat hold +13.0 / +11.7 ps; flat across the hierarchy +8.6 / +4.3 ps; sign-off slack 36/36; electrical failed on one test_mode net (slew 0.590 ns at SS, run s12_top_full), mended by the ECO's slew buffer (electrical passes, run s13_top_rest); two-node 92.1%, hash two-node 91.7% in the sign-off bench (goals 90)"
part-11,signoff (ECO),31.4,0.0,11.1,0,0,14626,"vault engine with four wait entries for results without a credit (held in packed arrays); 59026 synthesized cells, 13283 flops; die 208.4 x 109.1 um; flow routed +25.2 / +16.4 ps; hot-spot ECO at 2.25 times the clock-buffer spread, IR estimate 0.525% to 0.352% / 0.385%; SIGNOFF PASS of the ECO configuration (run s14_part_final, 29 checks, recorded); IR 0.20% / 0.21%; 40.7 mW; 66% of the core routed; earlier layouts of the same change failed sign-off on clock slew at 2.5 times the spread (run s14_part_eco) and on the RTL check's memory read (runs s14_part_eco, s14_part_rec)"
top-23,signoff (ECO),2.1,0.0,11.9,1715,0,212013,"return stops with a spare entry over part-11 (four wait entries); 108767 synthesized cells, 44606 flops; die 1728.2 x 165.2 um; routed with 0 router violations, one scene a session +11.6 / +11.8 ps; after the ECO +2.1 / +11.9 ps; the ECO's slew buffers at the middle of the pins left one pin at 375.5 ps (electrical failed, run s14_top_timing), now half way along the routed wire (no net over the limit); sign-off slack 36/36 (+2.3 / +11.9 ps) and 21 checks pass in run s15_top_full, stopped in its SDC audit; flat +16.2 / +11.1 ps; two-node 93.9%, hash two-node 94.0% in the sign-off bench (goals 90), sustained over 20,000 cycles after 10,000"
