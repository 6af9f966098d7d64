Run 016: the 80 MHz speed grade's first build
=============================================

Run 016 built the 80 MHz speed grade, ``rxeq_80``, from its synthesis to
sign-off for the first time, in main's build folder, stage by stage with
``make LEVEL=rxeq_80`` (4 threads to placement, 6 from the tree on). It is a
dev run of the grade, not the release run. Beside it, at 4 threads and then
8, the base was rebuilt from synthesis through its final stage with the
scripts the grade brought, to see that the base's databases stay release
1.2's. Every figure is at ss unless it says otherwise.

Level
-----

The grade's sources are release 1.2's, made as the ECO level's (the base's
RTL and bench with the three patches of ``eco/``). No RTL patch of the grade
was needed in this run (section "Path classes"). Its synthesis gave 88,916
cells in Yosys's count (88,908 in sign-off's), as the ECO level's does. The bench passes at 12.5 ns on the grade's
sources (16 of 16 items, 72 cycles a symbol), and so do the base's planted
faults on those sources (2 of 2), coverage (100% of lines, 99.6% of
branches) and the mutants (28 of 30 and 19 of 20, the ECO level's three
survivors), all by ``signoff run signoff/rxeq_80.toml --only``.

The base's synthesis, floorplan, placement, tree stage, global routing and
detailed routing from the same scripts equal release 1.2's by md5
(``1_synth.v`` ea5b9dc2, ``3_place.odb`` 1d831833, ``4_cts.odb`` 6da8ee3f,
``5_1_grt.odb`` aa09eb1b, ``5_route.odb`` 06856f0e).

Path classes
------------

The first placement at 12.5 ns (``reports/3_place_func.txt``, ideal clocks,
placement parasitics) read every class positive, before any fix:

.. code-block:: text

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

The classes are setup endpoints, first match: scan ports, decision ports,
AXI (ports and axi_clk registers), SRAM reads (from a macro's dout), SRAM
write-back and addresses (into a macro), the lanes' multipliers and
accumulators, the lane sums and error broadcast (combiner and the lanes'
error registers), the AFE side, and the rest. The worst path is release
1.1's kind, a scan port on the budget of 10 ns. The SRAM reads keep 5.0 ns
against the 4.65 ns that the plan estimated at final.

Tree stage
----------

The tree stage's first try stopped the build, as the limit meant it to. On
its trial route the trunk read 407.5 fF against 360 fF, and 387.4 fF after
the balance had slowed 17 of the 20 first-split buffers to buf_8:

.. code-block:: text

   first-split buffers left as they were for the trunk's limit: 3 (clock_first_1170 clock_first_1169 clock_first_1165), trunk 407.5 fF
   global routing after the balance: latest 3.229 ns, skew 0.410 ns
   global routing: trunk 387.4 fF, limit 360 fF
   global routing: 0 tap nets across a macro
   clocks: the tree misses its limits: trunk 387.4 fF over 360 on global routing

The trunk's guides run 985 um north on met4 from the pin at x 1262 um, then
337 um west on met3 to the first split at the level below's median (x 925
um). At the estimate's 0.215 fF/um on met3, that run alone is 72 fF, and the
20 first-split inputs are about 140 fF. The first split now stands straight
above the pin for the grade, at the same height, so the trunk has no
horizontal run. The second try read:

.. code-block:: text

   global routing before the balance: latest 3.068 ns, skew 0.950 ns
   first-split buffers on the latest branches to buf_16: 1 (clock_first_1170), latest 3.068 to 3.043 ns
   first-split buffers left as they were for the trunk's limit: 4 (clock_first_1155 clock_first_1160 clock_first_1169 clock_first_1158), trunk 350.6 fF
   global routing after the balance: latest 3.021 ns, skew 0.420 ns
   global routing: trunk 336.5 fF, limit 360 fF
   global routing: 0 tap nets across a macro

The west branches grew by the run the trunk lost, but the lighter trunk
speeds the root and every first-split input, and the latest register came
0.21 ns earlier than on the first try. On release 1.1's global-routed
tree the same rule finds three taps across a macro (clock_tap_969, 1000 and
1027, the last the one that carries its latest register), and on the
grade's it finds none. Before the tree stage ran a second time,
the grade's hold repair left out dlygate4sd3_1 (specification, section
"Speed grade: 80 MHz"); the tree stage's hold step then added 65 cells
(569 um2, 0.08%).

.. list-table:: Path classes after the tree stage and at global routing (ss)
   :header-rows: 1

   * - Class
     - after the tree (placement parasitics)
     - global routing
   * - scan
     - +0.215 ns, 6 below 0.5 ns
     - +0.328 ns, 9 below 0.5 ns
   * - decisions
     - +3.823 ns
     - +4.017 ns
   * - AXI
     - +3.766 ns
     - +3.972 ns
   * - SRAM reads
     - +4.725 ns
     - +4.754 ns
   * - SRAM write-back and addresses
     - +9.275 ns
     - +9.236 ns
   * - multipliers and accumulators
     - +0.232 ns, 1 below 0.5 ns
     - +0.294 ns, 2 below 0.5 ns
   * - lane sums and error broadcast
     - +1.435 ns
     - +0.845 ns
   * - other (worst sequencer.hold_pos[1])
     - +0.110 ns, 7 below 0.5 ns
     - +0.234 ns, 9 below 0.5 ns

Global routing had no overflow (24.8% of the derated resources used), and
its clock check passed: insertion 3.019 ns and skew 0.479 ns at ss over
7,729 registers, 1.210 and 0.244 ns at ff, worst offset +0.576 ns (coef1),
every capture order and schedule row met. Detailed routing took 32 min and
three antenna rounds 30 min more on 6 threads, with 0 violations and 3
antenna nets left for the electrical stage.

Repair to the final stage
-------------------------

On sign-off's kind of extraction at ss, the routed database read -0.015
ns, and the repair stage took it to +0.248 ns (1,498 slew and 131
capacitance pins over before it, 94 and 3 after, as release 1.1's repair
stage met them). The electrical stage mended the rest and left hold at
+0.022 ns at ss; the setup stage found nothing to do; the hold ECO added 35
cells at ff.

.. code-block:: text

   routed   slew 1498, capacitance 131, fanout 0, wns -0.015, tns -0.015, hold -0.016
   repaired slew 94, capacitance 3, fanout 0, wns 0.248, tns 0.000, hold -0.284
   after    slew 0, capacitance 0, fanout 0, wns 0.248, tns 0.000, hold 0.022
   hold ECO: before: fast hold 0.001, hold tns 0.000; new cells 35, nets rerouted 72

.. list-table:: Path classes on the final database with sign-off's parasitics
   :header-rows: 1

   * - Class
     - ss
     - ff
   * - scan
     - +0.305 ns, 8 below 0.5 ns (scan_out[1])
     - +1.568 ns
   * - decisions
     - +4.151 ns
     - +5.462 ns
   * - AXI
     - +4.722 ns
     - +9.464 ns
   * - SRAM reads
     - +4.715 ns
     - +5.146 ns
   * - SRAM write-back and addresses
     - +9.108 ns
     - +11.001 ns
   * - multipliers and accumulators
     - +0.284 ns, 2 below 0.5 ns
     - +8.465 ns
   * - lane sums and error broadcast
     - +1.746 ns
     - +9.020 ns
   * - other (sequencer.hold_pos[0] at ss)
     - +0.248 ns, 3 below 0.5 ns
     - +8.480 ns

No class needed a fix beyond the tree's: placement, the tree, the repair
stages and the schedule as they stand closed every class at 12.5 ns, so
the grade carries no RTL patch and the schedule's offsets are the base's.
The SRAM reads keep 4.715 ns, against the plan's estimate of 4.65 ns. The
scan_in ports, release 1.1's worst path, are no longer the worst at ss,
since the grade's hold repair uses no dlygate4sd3_1 (the worst at tt is
scan_in[1], +1.268 ns).

Sign-off and the project checks
-------------------------------

``signoff run signoff/rxeq_80.toml`` on the final database in main, which
has the lock folder beside it (lock 3 of 3), took 34 min beside the grade's
side checks, with 7,098 s of CPU time (3.5 threads on average):

.. code-block:: text

   SIGNOFF FAIL rxeq_80 (not signed off): 31 passed; failed: record; not applicable: frozen, levels
   figures: bench_cycles_per_symbol=72 synth_cells=88908 die_area_um2=6.673e+06 core_area_um2=6.565e+06
     cell_area_um2=7.1048e+05 wire_length_um=3.7611e+06 power_mw=146.92 period_ns=12.5
     setup_slack_ns=0.24831 hold_slack_ns=0.032911 timed_endpoints=35726 exceptions=16
     excepted_endpoints=168 max_delays_ns=97.5

The record failed because runs/signoff.csv had no row for the grade
("run once with --record, and commit it"). That run used 3.284 mW of
added SRAM power, taken from an estimate of the Liberty's share; the power
report gave 3.094 mW on average at 80 MHz, so the configuration now adds
3.306 mW to reach 6.4 mW, and a second run with ``--record`` on the same
database wrote the grade's rows (section "Record").

Every project check of the grade passed:

.. code-block:: text

   check_floorplan: pass (45.02% over the L at the floorplan)
   scan_shift: PASS, 9 chains, 8576 flops, 437 s
   four_state: PASS
   hold_buffer_share: 100 hold cells with 875.8 um2 of 710482.7 um2, 0.12% (under 8.0%)
   check_views: 0 problems in gds, lef, netlist, lib, sdc
   compare_pins: build/rxeq_80/views/rxeq.lef against views/rxeq.lef, macro rxeq: 171 pins with 297 rectangles and 0 polygons compared, 0 differences: PASS
   compare_rtl: PASS, 12 runs, every port equal in every cycle, 38 s
   clock_targets slow: PASS insertion 3.132 ns (max 3.5), skew 0.602 ns (max 0.7) over 7729 unscheduled registers (mean 2.929 ns), worst offset +0.524 ns in coef1 (max +-2.0)
   clock_targets fast: PASS insertion 1.157 ns (max 3.5), skew 0.233 ns (max 0.7) over 7729 unscheduled registers (mean 1.081 ns), worst offset +0.234 ns in coef1 (max +-2.0)
   capture_order: PASS
   sram_input_transition: PASS, worst 0.1235 ns at ss (lane[0].mac.hist_ram.macro/din0[1])

``make LEVEL=rxeq_80 axi-clock-out`` gave axi_clk_out at its pin 2.836 and
2.566 ns after core_clk at ss (late and early), 1.572 and 1.423 ns at tt,
and 1.044 and 0.944 ns at ff.

The compare script is seen to fail on its planted patches
(tests/compare): one that delays the decision port by a cycle fails at
dec_valid in 11 of the 12 runs, and one that delays the error broadcast by
a cycle fails in 11 of 12 through the lanes' adaptation-latency assertion,
with no port moving. A third, which adds a register inside a lane behind
that assertion, passes both the comparison and the bench, and is listed
in the README. The pin comparison's self-test fails on a moved pin, a
changed layer, a missing pin and a missing port, and passes on an
unchanged copy and on release 1.2's abstract.

The grade against the 75 MHz block
----------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2 (13.333 ns, run 015)
     - grade (12.5 ns, run 016)
   * - setup at ss, tt, ff
     - +0.606, +1.784, +2.194 ns
     - +0.248, +1.268, +1.570 ns
   * - hold at ss, ff
     - +0.210, +0.052 ns
     - +0.090, +0.033 ns
   * - insertion and skew at ss
     - 3.288 and 0.577 ns
     - 3.132 and 0.602 ns
   * - insertion and skew at ff
     - 1.227 and 0.229 ns
     - 1.157 and 0.233 ns
   * - trunk at the tree stage
     - 370.4 fF at placement (0.40 pF limit)
     - 336.5 fF on the trial route (0.36 pF limit)
   * - hold cells
     - 80, 0.11%
     - 100, 0.12%
   * - cells at synthesis, cell area
     - 88,908, 712,731 um2
     - 88,908, 710,483 um2
   * - power at tt, static drop
     - 140.2 mW, 0.45%
     - 147.1 mW, 0.47%

Stage times
-----------

On 4 threads to placement and 6 from the tree on, beside the base's rebuild
on 8 threads (and, for 17 minutes during detailed routing, a CI rehearsal):
synthesis 2.1 min, floorplan 0.3, global placement 2.3, placement 2.8, tree
19.5 and its hold step 1.2, global routing 5.8, detailed routing 62.8 (32.3
of it the router's first pass, the rest three antenna rounds), repair 33,
electrical 17, setup 1, hold ECO 15, final 2.2, GDS 0.3, views 13, and
sign-off 34 beside the side checks.

Record
------

``signoff run signoff/rxeq_80.toml --record`` on the same final database,
with the SRAMs at 6.4 mW, gave SIGNOFF PASS and wrote the grade's 14 rows to
runs/signoff.csv, leaving the base's and the ECO level's rows as they were
(34 min, beside the lease test below and a CI rehearsal):

.. code-block:: text

   SIGNOFF PASS rxeq_80: 31 passed; not applicable: frozen, levels, record
   figures: ... power_mw=147.09 period_ns=12.5 setup_slack_ns=0.24831 hold_slack_ns=0.032911 ...
   drop/VPWR 0.47211 % (at most 3), 8.5 mV at clock_first_1166 (1269.6, 1003.68)

The grade's side checks ran once more with the thread pool of make signoff
(``make LEVEL=rxeq_80 side-checks`` with LEASE set, 15 tokens): every check
took its tokens and passed again in 17.5 min.

What failed or went unchecked
-----------------------------

- The tree stage's first try missed the trunk limit, as above.
- The first sign-off missed only its record (no row for the grade yet).
- No ``make signoff`` ran: the three lanes, the 15-token pool and the
  order of the sign-offs are untested as a whole, and this run's stages
  ran one make at a time. The release run is the test of G3.
- The base was rebuilt through its final stage only. Its views, sign-off
  and checks were not run again with the grade's scripts, since its
  databases equal release 1.2's and the base's hand-off SDC was checked
  byte for byte.
