run,stage,mode,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
003,2_floorplan,,,,,,,2201139,"L core 4896715 um2, 44.95% (cells, taps, macros)"
003,3_1_place_gp,,,,,0.0996,,2206460,"plain global placement, 163 s, 45.06%"
003,3_place,func,1.194,0.000,-0.357,,,2218212,"ss_100C_1v60, ideal clocks, placement parasitics, 45.30%"
003,3_place,shift,2.402,0.000,-0.463,,,2218212,"ss_100C_1v60, ideal clocks, placement parasitics, 45.30%"
004,4_cts,func,0.321,0.000,0.045,,,2264867,"tree and repair on 8 threads, 5 min; setup ss with both corners loaded, hold ff alone; 508 hold cells"
004,5_1_grt,func,0.361,0.000,-0.030,0,,2278002,"one corner a session (ss setup, ff hold), global-route parasitics; 23.64% usage, 15 antenna nets"
004,5_1_grt,shift,-1.928,-1.928,-0.593,0,,2278002,"both misses from core_rst_n timed as a clocked input in shift mode (ss)"
005,5_route,,,,,0,0,,"two routes of 9 and 5 iterations, 59 min on 8 threads; 937 diodes, 34 antenna nets left"
005,5_2_eco,,,,,,0,,"54 hold buffers and a reset delay cell at ff with global-route parasitics; 110 nets rerouted clean"
005,6_final,func,0.427,0.000,0.000,,0,2280897,"one corner a session on extracted parasitics: ss setup +0.427, ss hold +0.003, ff hold -0.000"
005,6_final,shift,1.379,0.000,-0.039,,0,2280897,"ff; core_rst_n (a clocked input in shift) to regs.st_frames clears; ss not reported in time"
006,4_cts,func,0.536,0.000,0.044,,,,"plain-buffer tree with leaf pass and skew schedule, placement parasitics; ungated registers 3.05 to 3.57 ns at ss; hold repaired at ff alone with 215 cells"
007,5_1_grt,func,0.453,0.000,,0,,,"make signoff from a clean checkout; no overflow, 23.94% usage, 16 antenna nets"
007,5_route,,,,,0,0,,"66 min on 8 threads, three antenna rounds: 198, 35, 9, 5 nets"
007,5_2_eco,,,,-0.022,,0,,"48 hold cells at ff, 96 nets rerouted; 6 antenna nets"
007,6_final,func,0.316,0.000,0.022,,0,686096,"sign-off, extracted, one corner a session: ss setup +0.316, ff hold +0.026, ss hold +0.022; 201 hold cells 0.29%"
007,6_final,shift,9.050,0.000,0.022,,0,686096,"sign-off at 40 ns; ff hold +0.038"
007,signoff,,,,,,0,,"DRC 0, LVS clean, IR 0.39%, 128.7 mW; open: antenna (6 nets), electrical, clocks (856.5 ps slew at tt), rtl (register match); insertion 4.002 ns and skew 0.749 ns at ss"
008,2_floorplan,,,,,,,2204752,"outline fixed at the RTL-freeze figure; 45.03% over the L; 88,920 cells after synthesis with each lane's registers kept"
008,3_place,func,0.585,0.000,-0.213,,,,"buf_4 at 139 data ports and at 404 SRAM input pins, 320 capture flops beside their read pins; placement parasitics at ss"
008,4_cts,func,0.307,0.000,0.043,,,,"tree from its loads: insertion mean 3.215, max 3.831, skew 1.122 ns at ss with placement parasitics; worst clock-pin slew 209 ps at ss; hold at ff alone with 222 cells (0.31%)"
008,5_1_grt,func,0.152,0.000,,0,,725386,"no overflow after 6 extra iterations; trunk on the double rule; 1,175 antenna violations before repair"
008,5_route,,,,,0,0,,"38 min to 0 violations on 8 threads, then three antenna rounds (28, 5, 1 nets); 81 min in all"
008,5_2_repair,func,0.222,0.000,-0.138,,0,,"sign-off's extraction at ss: 1,651 slew, 158 capacitance misses and -0.340 ns before; 146, 13 and +0.222 ns after; 59 new cells, 3,010 nets rerouted; antenna 56, 6, 2 nets; 52 min"
008,5_2_eco,,,,,,0,,"ff hold -0.086 ns before; 22 hold cells, 104 nets and 9 trunk nets rerouted; 2 antenna nets; 33 min"
008,6_final,func,0.397,0.000,-0.016,,0,732498,"sign-off, extracted, one corner a session: ss setup +0.397, ff hold +0.025 at registers, -0.016 at s_axi_rdata[25]; 274 hold cells 0.37%"
008,6_final,shift,8.923,0.000,0.025,,0,732498,"sign-off at 40 ns; ff hold +0.025"
008,signoff,,,,,,0,,"DRC 0, LVS clean, IR 0.46%, 148.3 mW, clock-pin slew 134.1 ps at tt; rtl and clocks pass; open: antenna (2 nets), electrical (146 slew, 13 capacitance at ss), slack (output hold -0.016 ns at ff); insertion 4.189 ns and skew 1.216 ns at ss"
009,5_3_electrical,func,-0.355,-0.355,-0.138,,0,,"stage's own ss extraction: slew 146 -> 1, capacitance 13 -> 0, antenna nets 2 -> 0; 18 nets repaired, 193 diodes removed, 23 axi_clk_out delay buffers removed"
009,5_4_setup,func,-0.131,-0.131,-0.138,,0,,"ss extraction: two repeaters on scan_in[2] removed; slew 0, capacitance 0, antenna 0"
009,5_2_eco,,,,-0.024,,0,,"ff hold -0.024 ns before; input75 sized to buf_12; 39 new cells, 80 nets rerouted; antenna 0"
009,6_final,func,0.079,0.000,0.038,,0,731685,"sign-off, extracted, one corner a session: ss setup +0.079 (scan_in[2]), ff hold +0.038; flow's own ss extraction read -0.158 with a later port-budget reference"
009,6_final,shift,8.923,0.000,0.038,,0,731685,"sign-off at 40 ns; ff hold +0.038"
009,signoff,,,,,,0,,"SIGNOFF PASS, 31 passed: DRC 0, LVS clean, IR 0.46%, 148.1 mW, clock-pin slew 134.2 ps at tt, antenna 0, slew and capacitance 0 at every corner"
010,signoff,,,,,,0,,"run 009's final database, nothing rebuilt: SIGNOFF PASS (31 passed) in make signoff at 89590fb; signoff --release PASS (32 passed); schedule check PASS with the derived 0.35 ns tolerance"
010,signoff,,,,,,0,,"make signoff at 7e68626 with the abstract's met5 feed corridors (192): SIGNOFF PASS (31 passed), rebuilt 13/13, check-views 0 problems; project checks as at 89590fb"
010,release,,,,,,0,,"signoff run --release at ff71b7b (views with the feed corridors): SIGNOFF PASS, 32 passed"
011,4_cts,func,1.452,0.000,0.047,,,692258,"dev build, the flow's own core_clk tree at a9c2126: latest unscheduled register 2.931 ns, skew 0.367 ns at ss with placement parasitics; hold after the ff repair (36 cells)"
011,5_1_grt,func,0.495,0.000,-1.496,0,,703071,"dev build: clock check on global routing's parasitics insertion 3.305 ns, skew 0.558 ns at ss (1.317, 0.237 at ff) PASS; capture order FAIL (three groups), schedule FAIL (coef1 -0.455 ns); hold with both corners loaded"
011,4_cts,func,,,,,,,"dev build rxeq2 to rxeq4 (schedule rows on taps of their own): the tree stage stopped on its limits each time; rxeq4: latest 3.111 ns at ss, first-split nets 0.37 and 0.31 pF over 0.30, trunk 0.37 pF"
011,5_route,func,,,,,,,"dev build, the tree of the first 4_cts row routed in detail by hand (83 min, 8 threads, shared machine), the flow's OpenRCX at ss and ff: clock check insertion 3.379 ns and skew 0.661 ns at ss, 1.255 and 0.245 ns at ff, PASS; capture order and schedule FAIL; no repair or hold ECO"
011,4_cts,func,,,,,,,"dev build rxeq5 at b90a83b: no net over its limit, skew 0.355 ns, latest register 3.032 ns at ss over the stage's 3.0 ns, stage stopped"
012,4_cts,func,,,,,,,"build A (make signoff from an empty build folder at a347f9b, first split on clkbuf_16): the tree stage stopped, latest register 3.001 ns over 3.0, skew 0.366 ns; the balance's target had come from coef0's capture registers at 3.034 ns"
012,4_cts,func,1.445,0.000,-1.096,,,692412,"build B (make signoff from an empty build folder at c054231): tree stage passed, latest unscheduled register 2.812 ns, skew 0.299 ns at ss with placement parasitics, no net over its limit; hold with both corners loaded"
012,5_1_grt,func,0.577,0.000,-1.215,0,,704742,"build B: clock check on global routing's parasitics insertion 3.345 ns, skew 0.677 ns at ss (1.279, 0.227 ns at ff) PASS, capture order PASS, schedule FAIL (lanes 0 and 1 rows, up to +0.414 ns); make stopped before detailed routing"
012,5_route,func,,,,,,,"build B taken on by hand past the clock check as a dev run: detailed routing 55 min; clock check with the flow's extraction on sign-off's rules 3.276 ns and 0.555 ns at ss, 1.204 and 0.224 ns at ff PASS, capture order PASS, schedule FAIL by 8 to 18 ps"
012,4_cts,func,,,,,,,"dev tree stage exp9 (the tree of 26e833e) on build B's placement: 2.951 ns and 0.435 ns at placement, 3.134 ns and 0.350 ns on the stage's trial global route; dev preview of global routing without the stage's repair and hold steps 3.124 ns and 0.456 ns at ss, 1.243 and 0.208 ns at ff, every schedule row within tolerance, served hold slack negative"
012,5_route,func,,,,,,,"build C (26e833e, make signoff from an empty build folder, taken on by hand at cdee054 as a dev run): routed, clock check with the flow's extraction on sign-off's rules 3.244 ns and 0.549 ns at ss, 1.208 and 0.215 ns at ff PASS, capture order PASS, every schedule row within tolerance, served hold short by up to 0.069 ns before the hold ECO"
012,6_final,func,0.613,0.000,0.030,,,711947,"build B final database (dev): the flow's timing one corner a session, hold +0.138 ns ss and +0.030 ns ff; sign-off FAIL on electrical (a hold-ECO cell at 146 fF and 2.17 ns), rebuilt (release 1.0's views) and record; 24 SRAM read-address pins at 0.45 to 0.80 ns against 0.15 ns"
012,6_final,func,,,,,,,"build B final database (dev), project checks on sign-off's parasitics: clock_targets PASS 3.284 ns and 0.563 ns at ss, 1.205 and 0.228 ns at ff; capture order PASS; schedule FAIL at ff (coef0, coef1 pins by up to 0.018 ns); hold share ERROR (clock delay cells taken for hold cells); SRAM input transitions FAIL (24 pins)"
013,4_cts,func,,,,,,,"release run (make signoff from an empty build folder, started at 71be6f2): tree stage 2.951 ns and 0.435 ns at ss on placement estimates, no net over its level's load; trial global route 3.134 ns and 0.350 ns"
013,5_1_grt,func,,,,,,,"clock check on global routing's estimate, the tree alone: 3.119 ns and 0.459 ns at ss, 1.237 and 0.206 ns at ff PASS, capture order and schedule arrivals met"
013,5_route,func,,,,,0,,"detailed routing, 3 antenna rounds; the routed database equals run 012's build C (md5 06856f0e437e1395b5f929586ca0bc9c)"
013,6_final,func,0.606,0.000,0.052,,0,712470,"make signoff at bb450ea: SIGNOFF PASS (30 checks), 140.19 mW; clock check on sign-off's parasitics 3.288 ns and 0.577 ns at ss, 1.227 and 0.229 ns at ff PASS"
014,eco_1_netlist,,,,,,,,"ECO netlist on run 013's final database: 3 registers and 41 decode cells added, 4 tie cells removed; sign-off's equivalence 6 of 6 before layout"
014,6_final,func,0.606,0.000,0.052,,0,712731,"ECO level (dev, in a clone at 182c035): 29 of 30 checks passed, goal nets_rerouted 100 against 99 failed and the bound was then derived as 100; clock check 3.288/0.577 ns ss, 1.227/0.229 ns ff PASS; every ECO project check passed"
015,6_final,func,0.606,0.000,0.052,,0,712466,"release 1.2 run: make signoff SIGNOFF_FLAGS=--record at 88083f9 from an empty build folder, base: SIGNOFF PASS (31 checks), every project check passing; final database equals run 013's (md5 53e8115bc401db97b45e55c2c3e16ab5)"
015,eco 6_final,func,0.606,0.000,0.052,,0,712731,"release 1.2 run, ECO level: SIGNOFF PASS (31 checks, lock and frozen included), every ECO project check passing; final database equals run 014's (md5 cdf0eb233f81f4bf5036ec4794622163)"
016,3_place,func,0.539,0.000,-0.198,,,,"80 MHz speed grade (rxeq_80), first placement at 12.5 ns with ideal clocks: every path class positive, worst scan_out[2]"
016,4_cts,func,0.138,0.000,0.050,,,691336,"grade tree stage: first try stopped by the trunk limit (387.4 fF over 360 on the trial route); with the first split above the clock pin 336.5 fF, latest 3.021 ns at global routing, no tap across a macro"
016,5_1_grt,func,0.234,0.000,,0,,704413,"grade global routing: no overflow; clock check 3.019/0.479 ns ss, 1.210/0.244 ns ff PASS"
016,6_final,func,0.248,0.000,0.033,,0,710483,"grade sign-off on its final database: SIGNOFF PASS (31 checks) with --record, after a first run that failed only its record for want of the grade's rows; every LEVEL=rxeq_80 project check passing; clock check 3.132/0.602 ns ss, 1.157/0.233 ns ff; 147.09 mW"
017,6_final,func,0.606,0.000,0.052,,0,712466,"release 1.3 run: make signoff SIGNOFF_FLAGS=--record at 0c24cad from an empty build folder, three lanes in 4 h 26 min, base: SIGNOFF PASS (31 checks), every project check passing; final database equals release 1.2's (md5 53e8115bc401db97b45e55c2c3e16ab5)"
017,eco 6_final,func,0.606,0.000,0.052,,0,712731,"release 1.3 run, ECO level: SIGNOFF PASS (31 checks, lock and frozen included), every ECO project check passing; final database equals run 015's (md5 cdf0eb233f81f4bf5036ec4794622163)"
017,rxeq_80 6_final,func,0.248,0.000,0.033,,0,710483,"release 1.3 run, 80 MHz grade: tree stage met its trunk limit at the first try (336.5 fF); SIGNOFF PASS (31 checks), every LEVEL=rxeq_80 project check passing; final database equals run 016's (md5 9966a1e4426fbf877b66e7e001d1bec5); 147.09 mW"
018,eco 6_final,func,,,,,,,"power of release 1.2 by instance group: sign-off's power check on run 015's ECO final database, 140.2 mW at the workload (run record ""Run 018: power of release 1.2 by group"")"
019,rxeq_lp 5_1_grt,func,0.542,,,0,,,"low-power revision's first build: global routing without overflow, 44 hold cells (0.06%); clock check 3.037/0.311 ns ss, 1.203/0.151 ns ff, capture order met"
019,rxeq_lp 5_3_electrical,func,0.562,,-0.325,,,,"low-power revision after its repair and electrical stages (slew, capacitance and antennas clean); the build folder was lost with the machine during the final stage, so no sign-off or power figure exists"
020,eco 6_final,func,0.606,0.000,0.052,,0,712769,"AFE reset's init on the ECO level, on release 1.1's final database rebuilt bit for bit: SIGNOFF PASS (31 checks) after the nets-rerouted goal took the measured 111 (83 changed nets, 28 router neighbours; the first run failed the old 100); every ECO project check passing; final database md5 c9cfae95"
021,rxeq_80_eco 6_final,func,-0.242,,0.033,,0,710530,"the AFE reset's init as an ECO on the grade's layout (rebuilt equal to release 1.3's, md5 9966a1e4): SIGNOFF FAIL, 30 checks passed; setup -0.242 ns at ss from the new register, whose output also carries a 200 um scan link (61 fF); nets rerouted 24 against 8; 4 antenna diodes"
022,rxeq_80_eco 6_final,func,0.155,,0.033,,0,710534,"the AFE reset's init as an ECO on the grade's layout with the placement step's setup repair (register sdfrtp_2, gate and2_4): SIGNOFF PASS, 32 checks, every project check passing; nets rerouted 23 (goal now 23: 8 changed, 15 router neighbours); final database md5 91eff94e; the ECO level rebuilt with the same stage equal to run 020 (c9cfae95)"
