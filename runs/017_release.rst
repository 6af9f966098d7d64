Run 017: release 1.3 from an empty build folder
===============================================

Run 017 is release 1.3's run. One ``make signoff SIGNOFF_FLAGS=--record``
at 0c24cad built the base, the ECO level (release 1.2) and the 80 MHz grade
(``rxeq_80``) from an empty build folder in the Makefile's three lanes,
signed all three off and ran every project check of each level, without a
stop. Every figure is at ss unless it says otherwise.

Machine and build
-----------------

One 15-core machine with 47 GB of memory. The clone of main at 0c24cad sat
beside the project's lock folder, so sign-off judged the lock on all three
levels. Its build folder was an empty folder under /var/cache, not seeded
with any earlier run's stages. make ran its three lanes with the 15-token
thread pool of the Makefile (5 tokens a sign-off run): the grade's lane from
its synthesis beside the base's, and the ECO level's lane once the base's
final database was built. Beside it ran, at nice 19, the project checks of
two later commits on main's own build folder (run 016's databases; section
"After the release commit"), a CI rehearsal at nice 19, one KLayout density
run on the grade's GDS (below), and ``signoff run --release`` on each level
once that level's sign-off in make had ended (section "Release runs").

The run started at 16:44 UTC on 27 December, and make ended at
21:10 after 4 hours 26 minutes (266 min of wall time, 2,050 min of user
CPU time), with no error from make or from any lane in its log.

.. list-table:: Stages (UTC, 27 December; each row ends when its last log
   was written)
   :header-rows: 1

   * - Stage
     - Base
     - Grade
   * - synthesis, floorplan, placement, floorplan check
     - 16:52 (7.8 min)
     - 16:52 (7.7 min)
   * - tree stage with its trial global route, and its hold step
     - 17:10 (17.4 min)
     - 17:13 (20.7 min)
   * - global routing and its clock check
     - 17:16 (6.3 min)
     - 17:19 (6.1 min)
   * - detailed routing, with its antenna rounds
     - 18:09 (52.1 min)
     - 18:24 (63.9 min)
   * - repair stage
     - 18:37 (27.8 min)
     - 18:57 (33.4 min)
   * - electrical stage
     - 18:57 (19.8 min)
     - 19:13 (16.4 min)
   * - setup stage
     - 19:03 (6.5 min)
     - 19:21 (7.7 min)
   * - hold ECO
     - 19:15 (12.4 min)
     - 19:36 (14.8 min)
   * - final stage, final timing, GDS
     - 19:25 (9.5 min)
     - 19:41 (5.5 min)
   * - views
     - 19:34 (9.2 min)
     - 20:05 (23 min, 13 of them waiting for tokens)
   * - sign-off
     - 19:34 to 20:07 (33.5 min)
     - 20:05 to 20:40 (35.2 min)
   * - clock and SRAM transition checks after sign-off
     - to 20:13
     - to 20:43
   * - side checks beside sign-off (scan shift, four-state, hold share,
       views; the grade's pin and RTL comparisons)
     - to 21:01
     - to 20:52

The ECO level's lane ran from 19:25 (after the base's final database) to
21:10: patched synthesis, netlist and placement by 19:29, routing,
final timing and GDS by 19:57 (ECO route 25.9 min), views by 20:08,
sign-off from 20:08 to 20:44 (35.9 min), and its checks after it, the
last of them its views check, which waited for the pool's tokens and ended
at 21:10. The three
sign-off runs overlapped from 20:04 to 20:08.

The levels against their earlier builds
---------------------------------------

Every database equals the earlier build of its level by md5: the base's
release 1.2's (run 015, which equals release 1.1's), the ECO level's run
015's, and the grade's run 016's, where it was first built.

.. list-table::
   :header-rows: 1

   * - Database
     - Base (= run 015)
     - Grade (= run 016)
   * - 1_synth.v
     - ea5b9dc2075f0ee170f8e33c15013094
     - 9ec4c4b53410c7e6d027aefce8949652
   * - 3_place.odb
     - 1d8318330f9297ff876122b9d5c85d05
     - 4f4fbaadb34a18bdfdf405479e1f2fe5
   * - 4_cts.odb
     - 6da8ee3f459d7841a011fc9b6bfb91d0
     - 58f2218c7c797da4ee46da2f7787b8a0
   * - 5_1_grt.odb
     - aa09eb1b652c560435784b6bbfe0c6b9
     - 6b9feb8090bd8fb949f27291f4bfe9e2
   * - 5_route.odb
     - 06856f0e437e1395b5f929586ca0bc9c
     - 386d6d46e5586c91aeb781c0f89381fb
   * - 5_2_repair.odb
     - 34b924bf752bccef9eed214c872ceefc
     - 765e4793056eb7785a108e3ccb7a755a
   * - 5_3_electrical.odb
     - 12de16e0ac8441ebc2ff5233d6f4da6e
     - fe9b76fec270b1f6b60754f21e8b50fa
   * - 5_4_setup.odb
     - 7da1a5d21c49ce7313d6dfacd3bbe0fa
     - 80644fe9d183c6243437a05432f36272
   * - 5_2_eco.odb (hold ECO)
     - ec423e519c08be4e7cfa1a893c3a44d4
     - fe78343d3e3924227fd630a57ff16575
   * - 6_final.odb
     - 53e8115bc401db97b45e55c2c3e16ab5
     - 9966a1e4426fbf877b66e7e001d1bec5
   * - 6_final.def
     - cb4c351a13cc3ecfd5acbec5aa6da71b
     - b802fe93edd99b9ed792af39e904150b
   * - 6_final.v
     - 194136e32e6db18337deca9ace5e1955
     - 6df20ee657e0a2b66c7615c6c4ccc447

The ECO level's netlist and final database equal run 015's
(eco_1_netlist.odb cddaa7c318a48afbb6c059985388a03d, 6_final.odb
cdf0eb233f81f4bf5036ec4794622163, 6_final.v
b8a86bf39fe56c53ad40b0d8815a0344). The GDS files were not compared by
md5, since each carries its write date.

So every figure of run 016 on the grade, and of run 015 on the base and
the ECO level, stands on this run's databases, and sign-off gave them
again (below).

The grade's tree stage met its limits at its first try: on the trial
route the trunk read 336.5 fF against 360 fF, no tap net crossed a macro,
and the latest register stood at 3.021 ns after the balance. Global routing
had no overflow.

Path classes
------------

At the first placement at 12.5 ns (``reports/3_place_func.txt``) and on the
final database (``reports/6_final_func_slow.txt`` and
``6_final_func_fast.txt``, the flow's per-corner sessions), as in run 016:

.. code-block:: text

   first placement (ideal clocks, placement parasitics)
   class        endpoints  worst ns  below 0 below .5  worst endpoint
   scan                18     0.539        0        0  scan_out[2]
   decisions           44     3.920        0        0  dec_data[4]
   axi                371     5.338        0        0  cfg_blind_len[5]_reg/D
   sram_read          320     5.016        0        0  lane[2].mac.cap_coef[31]_reg/D
   sram_write         404     9.617        0        0  lane[2].mac.hist_ram.macro/addr0[7]
   multipliers       6422     2.907        0        0  lane[2].mac.update_multiply.c_diff[16]_reg/D
   broadcast         2091     3.981        0        0  combiner.y_re[13]_reg/D
   afe               1089    10.939        0        0  afe_fifo.read_pointer_sync.stage[4]_reg/D
   other             7378     1.838        0        0  sequencer.hold_pos[0]_reg/D

   final database at ss
   scan                18     0.366        0        7  scan_out[1]
   decisions           44     4.112        0        0  dec_data[1]
   axi                371     4.914        0        0  cfg_force_dd_reg/D
   sram_read          320     4.683        0        0  lane[3].mac.cap_coef[2]_reg/D
   sram_write         404     9.406        0        0  lane[0].mac.hist_ram.macro/addr1[1]
   multipliers       6422     0.654        0        0  lane[0].mac.update_multiply.c_diff[15]_reg/D
   broadcast         2091     2.079        0        0  combiner.y_im[8]_reg/D
   afe               1089    10.828        0        0  afe_fifo.read_pointer_sync.stage[1]_reg/D
   other             7378     0.633        0        0  sequencer.hold_pos[0]_reg/D

   final database at ff
   scan                18     1.550        0        0  lane[3].mac.update_multiply.k1[8]_reg/SCD
   decisions           44     5.395        0        0  dec_data[1]
   axi                371     9.365        0        0  cfg_force_dd_reg/D
   sram_read          320     5.127        0        0  lane[1].mac.cap_x_update[10]_reg/D
   sram_write         404    10.845        0        0  lane[0].mac.hist_ram.macro/addr1[1]
   multipliers       6422     8.350        0        0  lane[0].mac.update_multiply.c_diff[15]_reg/D
   broadcast         2091     8.891        0        0  combiner.y_re[7]_reg/D
   afe               1089    11.998        0        0  afe_fifo.read_pointer_sync.stage[1]_reg/D
   other             7378     8.205        0        0  lane[2].mac.hist_addr0[6]_reg/D

No fix was made in this run: it ran the committed flow unchanged.

Sign-off in make
----------------

.. code-block:: text

   SIGNOFF PASS rxeq: 31 passed; not applicable: frozen, levels, record
   SIGNOFF PASS rxeq_eco: 31 passed; not applicable: levels, faults, record
   SIGNOFF PASS rxeq_80: 31 passed; not applicable: frozen, levels, record

Each run's record check wrote its 14 or 16 figures to runs/signoff.csv
(--record), and the clone's runs/signoff.csv was left as committed, so the
release is the run's own commit.

.. list-table:: The grade against the 75 MHz block (sign-off in this run)
   :header-rows: 1

   * - Figure
     - base (13.333 ns)
     - grade (12.5 ns)
   * - setup at ss, tt, ff
     - +0.606, +1.784, +2.194 ns (scan_in[2])
     - +0.248 (cmd_coef_addr[1]_reg to sequencer.hold_pos[0]_reg), +1.268, +1.570 ns
   * - output setup at ss
     - +1.356 ns (scan_out[6])
     - +0.305 ns (scan_out[1])
   * - hold at ss, tt, ff
     - +0.210, +0.090, +0.052 ns
     - +0.090, +0.043, +0.033 ns
   * - shift setup at ss
     - +8.946 ns
     - +8.254 ns
   * - insertion and skew at ss (7,726 and 7,729 registers)
     - 3.288 and 0.577 ns
     - 3.132 and 0.602 ns
   * - insertion and skew at ff
     - 1.227 and 0.229 ns
     - 1.157 and 0.233 ns
   * - clock-pin slew at tt
     - 102.6 ps
     - 98.6 ps
   * - power at tt (clock), static drop
     - 140.19 mW (28.21), 0.449%
     - 147.09 mW (30.10), 0.472%
   * - cell area
     - 712,466 um2
     - 710,483 um2
   * - mutants, coverage
     - 29 of 30, 20 of 20; 100% and 99.57%
     - 28 of 30, 19 of 20; 100% and 99.57%

The ECO level gave release 1.2's figures again: setup +0.606 ns, hold
+0.052 ns at ff, 140.20 mW, cell area 712,731 um2, 44 cells added and 4
removed, none moved.

Every project check of every level passed in make:

.. code-block:: text

   base     check_floorplan pass; scan_shift PASS, 9 chains, 8573 flops; four_state PASS;
            hold_buffer_share PASS; check_views 0 problems;
            clock_targets 3.288/0.577 ns ss, 1.227/0.229 ns ff PASS; capture_order PASS;
            skew_schedule PASS; sram_input_transition PASS
   ECO      scan_shift PASS, 9 chains, 8576 flops; four_state PASS; hold_buffer_share PASS;
            check_views 0 problems; clock_targets 3.288/0.577 ns ss, 1.227/0.229 ns ff PASS;
            capture_order PASS; sram_input_transition PASS
   grade    check_floorplan pass; scan_shift PASS, 9 chains, 8576 flops; four_state PASS;
            hold_buffer_share PASS; check_views 0 problems; compare_pins PASS, 171 pins,
            297 rectangles, 0 differences; compare_rtl PASS, 12 runs, every port equal in
            every cycle; clock_targets 3.132/0.602 ns ss, 1.157/0.233 ns ff PASS;
            capture_order PASS; sram_input_transition PASS

Release runs
------------

``signoff run --release`` at 0c24cad, in the clone, each with an output
folder of its own, once that level's sign-off in make had ended:

.. code-block:: text

   SIGNOFF PASS rxeq: 32 passed; not applicable: frozen, levels        20:52 to 21:28, 35 min
   SIGNOFF PASS rxeq_80: 32 passed; not applicable: frozen, levels     21:04 to 21:38, 34 min
   SIGNOFF PASS rxeq_eco: 32 passed; not applicable: levels, faults    21:28 to 22:04, 36 min

Each compared its figures with runs/signoff.csv (record, 16 of 16 items)
and judged the lock (3 of 3 on the base and the grade, 2 of 2 on the ECO
level); the base's and the grade's ran the planted faults (2 of 2), the
ECO level's the frozen check (6 of 6). Release 1.3 is commit 0c24cad.

DRC density by hand
-------------------

Sign-off's DRC does not run the kit's density rules. The kit's KLayout
density deck (met_min_ca_density, as shipped, with its text taken out of
the macro wrapper) ran on the grade's GDS of this run, one KLayout process
(113 s at nice 10). It found no violation. Each layer's clear area (1 minus
the drawn and fill density) against the deck's minimum: li1 0.8467, met1
0.7875, met2 0.9011, met3 0.9430, met4 0.9143 (each at least 0.40), met5
0.9141 (at least 0.24). The base's and the ECO level's GDS are release
1.2's databases and were measured in run 015. This is a measurement, not a
project check, and no bad input was tried on it.

After the release commit
------------------------

Two commits on main after 0c24cad change project checks, not the flow; both
were tried on main's build folder (run 016's databases) at nice 19 while this
run built:

- 6d8ad83: the check scripts share one module for their error, tool runner
  and OpenROAD session (scripts/checklib.py). hold-share, sram-transitions,
  clock-checks, four-state, compare-pins, scan-shift, compare-rtl and
  check-views passed on the grade with run 016's figures, and the shared
  helpers failed on a missing database, a planted error line, a non-zero
  exit, a missing tool and a time-out.
- 120fb2c: compare-rtl traces each lane's error and decision registers and
  coefficient write port beside the ports (68 lane points). It passes on the
  grade (12 runs, 101 signals, 48 s) and now fails on
  tests/compare/late_error_capture.patch at lane0_error_re0 (cycle 537 of
  workload), which passed the port-only comparison of the release commit.

A CI rehearsal of .ci/run at 120fb2c in a clean clone with an empty HOME,
at nice 19 beside this run, passed in 721 s, and one at c14e732 (this
record's commit) passed in 605 s on an idle machine.

What failed or went unchecked
-----------------------------

- The thread pool does not count memory. The base's first release run,
  started by hand at 20:16 beside the grade's and the ECO level's sign-off
  runs in make, failed its routing check: the kernel killed that check's
  openroad (10 GB resident) when the machine ran out of its 47 GB. Nothing
  of make's was lost (both of its sign-off runs passed), and the base's
  release run passed when started again (above). make's own three sign-off
  runs overlapped for 3 minutes without harm, but nothing in the Makefile
  of the release commit kept them from meeting in their routing checks.
  make signoff now starts at most two sign-off runs at once (8f27841, after
  the release commit, tried on stand-in commands only).
- The ECO level's first release run, started at 20:52 beside the base's,
  was stopped by hand after 4 minutes, since make's views checks and two
  sign-off runs had taken the machine to a load of 30 and 28 GB; it was
  started again once make had ended (above).
- The bench's gaps at 80 MHz stay open (design review, case G4), since the
  bench is locked.
- The density deck was run by hand on the grade only; no minimum density
  over windows is checked.
