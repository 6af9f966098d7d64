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
cells, as the ECO level's does. The bench passes at 12.5 ns on the grade's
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
