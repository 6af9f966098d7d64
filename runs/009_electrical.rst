Run 009: second electrical repair, the forwarded clock and the last antennas
============================================================================

Run 008's sign-off left three classes open on its final database:

.. code-block:: text

   slew/func/ss_100C_1v60 fail 146 pins over; worst ANTENNA_3996/DIODE 6.183 ns (at most 1.5)
   capacitance/func/ss_100C_1v60 fail 13 pins over; worst split1533/X 340.5 fF (at most 81.49),
        split1531/X 413.8 fF (at most 181.3)
   output_hold/func/ff_n40C_1v95 fail -0.016311 ns (at least 0), s_axi_rdata[25]_reg/Q to s_axi_rdata[25]
   nets fail 2 nets break an antenna rule: net1066 on met4 at lane[0].mac.cap_x_update[18]_reg/SCD
        (ratio 15227.97, at most 14806.16), net1353 on met4 at _151569_/B (ratio 10100.75, at most 8198.72)

Causes
------

- Slew and capacitance. The repair stage repairs on sign-off's extraction of
  the routed database, but a net that it creates has no extracted wire, so
  repair_design sizes the buffers that it adds as if their nets had none.
  Such nets (``split1533``, ``load_slew1505``, ``wire1526``) came out long
  and weakly driven, and the stage's antenna rounds then hung diodes on them
  (up to 60 on one net). Two other kinds were left: broadcast nets of about
  2 mm (the history RAMs' write masks and coefficient addresses of two
  lanes) behind one buf_6, which a larger driver cannot mend, and two SRAM
  read-data outputs over their 27.56 fF.
- Output hold. The tree builder had balanced the port buffer of axi_clk_out
  against the register bank's gated subtree and put 23 buf_16 delay buffers
  (``delaybuf_*_axi_clk``, 1.6 ns at ff) between the axi_clk gate's root
  buffer and the port. axi_clk_out left the block 1.5 ns after the clock of
  the AXI registers that launch and capture against it, so every AXI output
  needed that much hold delay, and ``s_axi_rdata[25]`` came 16 ps short.
- Antennas. Both nets run a long way on met4 into one small gate (a scan
  flop's SCD, 0.16 um2; a nand2_1 input); diodes from three rounds did not
  bring them under the rule.

Fix: a second repair stage
--------------------------

``flow/eco_electrical.tcl`` (make target ``electrical``, ``5_3_electrical.odb``)
runs after the repair stage and before the hold ECO, on the repaired
database and its own extraction at ss (the repair stage's second
extraction):

1. The nets named in that extraction's violators report and the nets of the
   antenna report are the targets; their diodes are removed.
2. The chain of ``delaybuf_*`` buffers between axi_clk_out's port and the
   axi_clk gate is removed, so the forwarded clock leaves with the AXI
   registers' clock.
3. A buf_8 goes beside each gate that breaks the antenna rule; its input
   gate (0.74 um2) takes the long wire.
4. repair_design runs on the targets alone (every other net held by
   dont_touch), first on the extracted wires, then, with placement-estimated
   parasitics, on the targets and every net that the stage created, with an
   800 um repeater length.
5. Changed nets are rerouted (the trunk nets lose their double rule and are
   rerouted as default nets, as in the hold ECO), and antennas are repaired
   in rounds in a session of their own.
6. A new extraction at ss counts what is left.

The hold ECO then reads this stage's fast-corner extraction.

Tries
-----

Each try ran the stage on run 008's ``5_2_repair.odb`` (the same database a
rebuild gives, since the stages before are unchanged) at 8 threads.

.. list-table::
   :header-rows: 1

   * - Try (commit)
     - What it did
     - Result
   * - 1 (d7030a9)
     - repair_design on every net on the extracted wires, axi_clk_out chain removed, antenna buffers
     - stopped in detailed routing on the trunk nets (DRT-0206), as run 008's hold ECO had
   * - 2 (04759a4)
     - as 1, the trunk nets released and rerouted as default nets
     - completed: 0 antenna nets, but 55 slew and 2 capacitance misses and setup -0.278 ns at ss (scan_in[2] to the scan flop behind the antenna buffer, on a net with 41 diodes); repair_design had put clkbuf_1 on a new 1.36 mm net, and left a 2 mm write-mask net at 1.9 ns behind its buf_6
   * - 3 (5f7fc69)
     - targets only, their diodes removed, second pass on estimated wires with the repeater length
     - routed with 0 router violations; the antenna repair then crashed (signal 11 in dbInst::getBBox)
   * - 4 (8766b59)
     - diodes removed before the incremental global route
     - stopped in detailed routing: the changed nets had no guide at their drivers (DRT-0222)
   * - 5 (c78c6df)
     - diodes removed inside the incremental global route again, antenna rounds in a session of their own
     - routed; the antenna repair crashed again. Cause: it names a new diode ANTENNA_<n> from the first free n up and does not check the next names, and the removal had left gaps
   * - 6 (450a7fd, f5531ae)
     - diodes renamed into the gaps before the antenna rounds
     - see below

Result of the sixth try
-----------------------

From ``build/rxeq/reports/5_3_electrical.txt`` (the stage's own extraction
at ss before and after; the flow's counts of pins over a limit):

.. code-block:: text

   before   slew 146, capacitance 13, fanout 0, wns 0.222, tns 0.000, hold -0.138
   antenna nets before 2
   nets to repair 18, diodes removed 193
   forwarded clock: removed 23 delay buffers: delaybuf_22_axi_clk ... delaybuf_0_axi_clk
   antenna: antenna_buffer1 (sky130_fd_sc_hd__buf_8) before lane\[0\].mac.cap_x_update\[18\]_reg/SCD on net1066
   antenna: antenna_buffer2 (sky130_fd_sc_hd__buf_8) before _151569_/B on net1353
   new cells -192, nets rerouted 55
   trunk nets rerouted 9
   diodes renamed 148
   antenna nets 0
   after    slew 1, capacitance 0, fanout 0, wns -0.355, tns -0.355, hold -0.138

The stage took 10.8 min for the repair and its detailed route, 10.4 min for
two antenna rounds (4 nets, then 0) and 1.5 min for the extraction and the
count, at 8 threads. It left one pin at the slew limit (``wire1045/A``,
1.50 ns) and one setup miss at ss, -0.355 ns from ``scan_in[2]`` to
``lane[0].mac.cap_x_update[18]_reg/SCD``: the 3 mm net from the port to the
head of scan chain 2 had been split by two 800 um repeaters, and with the
antenna buffer the path came out 0.47 ns slower than run 008's single wire
(which met setup by +0.413 ns with 63 diodes on it).

Setup stage
-----------

``flow/eco_setup.tcl`` (make target ``setup``, ``5_4_setup.odb``) reads the
electrical stage's database with its extraction at ss, repairs the nets over
a limit, then setup, reroutes and repairs antennas; the hold ECO reads its
result.

- First try (fcf3071): repair_timing resized three cells and left
  -0.313 ns (``Unable to repair all setup violations``); slew and
  capacitance 0, antenna nets 0.
- Second try: the stage first takes out the two repeaters (``wire1556``,
  ``wire1557``, named in the script, which stops if either is missing), so
  that one buf_16 drives the wire to the antenna buffer again.

From ``build/rxeq/reports/5_4_setup.txt`` of the second try:

.. code-block:: text

   before   slew 1, capacitance 0, fanout 0, wns -0.355, tns -0.355, hold -0.138
   antenna nets before 0
   repeater wire1556 removed
   repeater wire1557 removed
   nets to repair 1
   new cells -2, nets rerouted 6
   antenna nets 0
   after    slew 0, capacitance 0, fanout 0, wns -0.131, tns -0.131, hold -0.138

The path was then limited by its port buffer: ``input75`` (buf_6) took
0.70 ns to drive 1.1 mm of wire, and ``wire1075`` to the antenna buffer
0.96 ns. The stage's first try had sized ``input75`` to buf_12 (0.28 ns);
repair_timing did not do so in the second, since on the stale parasitics of
the rejoined net it found no miss. The hold ECO, which reroutes in any case,
sizes it to buf_12 (``flow/eco.tcl``, section PORT DRIVER); its effect is
judged in the final timing and by sign-off below.

Hold ECO and final database
---------------------------

From ``build/rxeq/reports/5_2_eco.txt`` (fast-corner extraction of the setup
stage's result):

.. code-block:: text

   before: fast hold -0.024, hold tns -0.054
   input75 sized to buf_12
   new cells 39, nets rerouted 80
   trunk nets rerouted 0
   antenna nets 0

The ECO took 18.7 min (one antenna round: 1 net, then 0). On the final
database, extracted again at ss with sign-off's rules in a session of its
own (the repair stage's extraction step run on ``6_final``, then counted as
the stage checks count), the flow finds 0 pins over the slew limit, 0 over
capacitance, 0 antenna nets, hold +0.169 ns at ss, and one setup miss,
-0.158 ns on the falling edge from ``scan_in[2]`` to
``lane[0].mac.cap_x_update[18]_reg/SCD``:

.. code-block:: text

   input75/X            buf_12   0.276   14.136 v
   wire1075/X           buf_16   0.719   14.854 v
   antenna_buffer11534  buf_8    1.034   15.889 v   (about 1.5 mm of wire before it)
   SCD                                    15.889, required 15.731 (capture clock 3.353 ns,
                                                  setup 0.555 ns, uncertainty 0.4 ns)

The chain's head lies about 3 mm from the scan_in[2] port, and the capture
register's clock arrives 0.47 ns before the launch reference. The remaining
fix is at placement: stitch scan chain 2 so that its head lies near its
port. That needs a new placement, tree and routing (about 3 hours) and was
not run in this session. The flow's final timing reads +0.185 ns at ss
(``6_final_func_slow.txt``), but on ``6_final.spef``, which the final stage
extracts with the platform's rule file and not sign-off's; sign-off's
extraction is the one that counts: sign-off found +0.079 ns on this path,
the same arrival and capture but an input-delay reference 0.237 ns earlier
(run record "Run 009: the second electrical repair and make signoff"), and
SIGNOFF PASS with 0 antenna nets and 0 pins over slew or capacitance at
every corner.
