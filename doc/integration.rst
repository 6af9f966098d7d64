Sichuanite-RXEQ integration notes
=================================

``rxeq`` is one flat, L-shaped hard block in sky130hd with eight SRAM macros
inside. It takes core_clk (75 MHz) and afe_clk (8 MHz, asynchronous) at its
pins, forwards axi_clk (core_clk / 2) on axi_clk_out for the AXI master, and
is fed on met5. These notes give what the chip needs to place, feed, clock and
test it. Port behaviour is in the interface specification (document
"Sichuanite-RXEQ interface") and the plan behind it in the specification
(document "Sichuanite-RXEQ specification").

Figures that come from a run are collected in tables with a column naming the
run. The views are built from run 013's final database (run record "Run 013:
release 1.1 from an empty build folder"), release 1.1, whose clock tree is
the flow's own and whose placement and routing are new. Figures that run
013 measured name it. Figures naming run 008 or 009 come from release 1.0's
layout and were not measured again on release 1.1: the floorplan, pins and
supply figures still hold, since the outline, pins and grid are unchanged,
while any timing, power or drop figure naming them is release 1.0's. Sign-off
passes on run 013's final database, and every target of the specification
is met there.

Release 1.2
-----------

Release 1.2 differs from release 1.1 only in its AXI responses (interface
specification, section "Responses"). A write to ID, STATUS, RESTARTS, FRAMES
or the COEF window answers SLVERR, and an access to an unmapped offset
answers DECERR, where release 1.1 answered OKAY to every access. The AXI
master and the software above it must accept those two codes. Nothing else
changes for the chip: the outline, the pins and their order, the supply
grid, the clock structure and every port budget are release 1.1's, and the
block was built as a functional ECO on release 1.1's routed database
(specification, section "Functional ECO: AXI responses").

BRESP and RRESP now leave registers clocked by axi_clk, like BVALID and
RVALID, through the port buffers that release 1.1 held at OKAY, so they
keep within the 13.3 ns output budget of the other AXI outputs (figures
below). The ECO level's views are kept in ``views/eco/`` and built into
``build/rxeq_eco/views`` by ``make LEVEL=eco views``; at this commit they
carry the AFE reset's init (section "The AFE reset's init (after release
1.3)"), and release 1.2's are those at its commit, 88083f9. The figures in the
other sections are release 1.1's unless a row names run 014 or 015. Run
015 rebuilt both levels from an empty build folder into the same databases,
and its sign-off held the rebuilt views equal to the committed ones. The
axi_clk_out and model figures were measured in run 014 and not again.

.. list-table::
   :header-rows: 1

   * - Release 1.2 figure
     - ss_100C_1v60
     - ff_n40C_1v95
     - Run
   * - core_clk, latest unscheduled register and skew
     - 3.288 and 0.577 ns
     - 1.227 and 0.229 ns
     - run 015, clock check on sign-off's parasitics (7,729 registers,
       mean 3.064 and 1.114 ns, as in release 1.1)
   * - axi_clk_out at its pin after core_clk at its pin, late and early
     - 3.069 and 2.777 ns
     - 1.074 and 0.971 ns
     - run 014, make LEVEL=eco axi-clock-out (1.655 and 1.497 ns at tt;
       release 1.1: 3.060 and 2.768 ns at ss)
   * - BRESP and RRESP after core_clk, at the models' smallest load
     - 3.71 and 3.96 ns
     - 1.28 and 1.37 ns
     - run 014, timing models (BVALID 3.82 ns and RVALID 4.25 ns at ss,
       each 0.02 ns later than in release 1.1)

Release 1.3: the 80 MHz grade
-----------------------------

Release 1.3 adds ``rxeq_80``, a speed grade of release 1.2 for core_clk at
80 MHz (12.5 ns), and so axi_clk at 40 MHz on axi_clk_out. Its function,
ports, outline, pins with their layers and positions, supply grid and port
budgets in ns are release 1.2's, so it takes the 75 MHz block's place in the
chip floorplan unchanged. Its abstract was compared pin by pin with release
1.1's (171 pins and 297 rectangles, no difference). The grade's views are in
``views/rxeq_80/`` and are built into ``build/rxeq_80_eco/views`` by ``make
LEVEL=rxeq_80_eco views``; at this commit they carry the AFE reset's init
(section "The AFE reset's init (after release 1.3)"), and release 1.3's are
those at its commit, 0c24cad, built from the grade's layout into
``build/rxeq_80/views``. A chip that uses the grade reads those views and its
own SDC at 12.5 ns; the figures of the other sections are the 75 MHz
block's. The grade's databases in run 017, release 1.3's run (run record
"Run 017: release 1.3 from an empty build folder"), equal those of run
016, its first build (run record "Run 016: the 80 MHz speed grade's first
build"), bit for bit. The figures below were measured on run 016's final
database with sign-off's parasitics (make LEVEL=rxeq_80 axi-clock-out and
the clock check); run 017's sign-off and clock check gave its figures
again.

.. list-table::
   :header-rows: 1

   * - Release 1.3 figure
     - ss_100C_1v60
     - tt_025C_1v80
     - ff_n40C_1v95
   * - core_clk, latest unscheduled register and skew
     - 3.132 and 0.602 ns
     - (not judged)
     - 1.157 and 0.233 ns
   * - axi_clk_out at its pin after core_clk at its pin, late and early
     - 2.836 and 2.566 ns
     - 1.572 and 1.423 ns
     - 1.044 and 0.944 ns
   * - setup slack in func
     - +0.248 ns (sequencer.hold_pos[0])
     - +1.268 ns
     - +1.570 ns
   * - output setup slack in func (scan_out[1] on its 10 ns budget)
     - +0.305 ns
     - +1.224 ns
     - +1.569 ns
   * - hold slack in func, and at outputs
     - +0.090 and +0.798 ns
     - +0.043 and +0.384 ns
     - +0.033 and +0.231 ns

The grade's port budgets leave this much at ss on sign-off's parasitics:
decisions +4.151 ns, AXI +4.722 ns, scan ports +0.305 ns (8 of 18 under
0.5 ns), and the AFE side +10.814 ns. Release 1.3's clock structure is
release 1.1's but for the first split of the core_clk tree, which stands
straight above the clock pin (specification, section "Speed grade: 80 MHz").
Every core_clk register's clock passes the same six stages, and the skew
schedule's offsets are within +0.524 ns at ss (coef1) and +0.234 ns at ff.
Power at the workload is 147.1 mW at tt with each SRAM taken at 6.4 mW, and
the static drop is 0.47% on the worse rail with the feed points of the
section Power.

The AFE reset's init (after release 1.3)
----------------------------------------

At this commit the ECO level and the 80 MHz grade start init once per AFE
reset, on the first core_clk edge at which the core side sees afe_rst_n low
(specification, section "Functional ECO: AFE reset init"; interface
specification, section "Resets"). For the chip's software this means that
during a long AFE reset, such as a line retraining, STATUS.INIT_BUSY clears
256 core_clk cycles after the reset is seen, COEF reads return the initial
words, and no register read waits for the release. The change is not
released; the release notes give what releases 1.1 to 1.3 do instead. The
outline, pins, supply grid, clock structure and port budgets of both levels
are those of releases 1.2 and 1.3. The figures below come from run 020 (run
record "Run 020: the AFE reset's init on the ECO level") and run 022 (run
record "Run 022: the grade's AFE reset ECO with its setup repaired"), on
each final database with sign-off's parasitics. The grade's views in
views/rxeq_80 are those of run 022's database.

.. list-table::
   :header-rows: 1

   * - Figure (ECO level, run 020)
     - ss
     - tt
     - ff
   * - axi_clk_out at its pin after core_clk, late / early
     - 3.068 / 2.776 ns
     - 1.654 / 1.497 ns
     - 1.073 / 0.971 ns
   * - core_clk insertion / skew, unscheduled registers
     - 3.288 / 0.577 ns
     - –
     - 1.227 / 0.229 ns
   * - output hold, worst port
     - –
     - –
     - +0.242 ns (s_axi_bresp[1])

.. list-table::
   :header-rows: 1

   * - Figure (80 MHz grade, run 022)
     - ss
     - tt
     - ff
   * - axi_clk_out at its pin after core_clk, late / early
     - 2.837 / 2.566 ns
     - 1.572 / 1.422 ns
     - 1.044 / 0.944 ns
   * - core_clk insertion / skew, unscheduled registers
     - 3.132 / 0.602 ns
     - –
     - 1.157 / 0.233 ns
   * - output hold, worst port
     - –
     - –
     - +0.231 ns (s_axi_bresp[0])

Outline and keep-outs
---------------------

The die is a square with its north-east quarter cut away. The notch is left
free for the AFE, which abuts the converters, and the AFE pins face it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - bounding box
     - 2582.44 x 2584.00 um, origin at the south-west corner
     - run 008
   * - notch (outside the block)
     - from (1291.22, 1292.00) to the north-east corner
     - run 008
   * - block area (the L)
     - 6,673,025 um2
     - run 008
   * - core edge inside the die edge
     - 10.1 um on the west and east sides, 10.9 um on the south and north
     - run 008

The abstract blocks every layer the block uses (nwell, pwell, li1 and met1 to
met5) over the whole L, so the chip can neither route over the block nor place
cells in it. The one exception is a feed corridor on met5 in front of each
supply strap end that the chip must feed (section Power): from the west edge,
or from the south arm's east edge, up to 1.6 um onto the strap, and 1.6 um
wider than the strap on each side. No other net's met5 wire or via lies
within 1.6 um of a corridor, which the view script checks on the routed
database. The notch carries no blockage of the block's own. Note that sky130
has no layer above met5, so every chip net has to route around the L.

Pins
----

Signal pins sit on the die edge, on met2 along the south edges and on met3
along the west edges, about 4.6 um apart. Every input assumes the drive of a
sky130_fd_sc_hd__buf_4 and every output drives at most 10 fF, which is what
the block is timed with. Every data port meets a buf_4 beside its pin inside
the block, so the chip sees one buffer's input or output at each pin; a
larger load than 10 fF on an output is not covered.

.. pin table begin

.. Generated by scripts/pin_table.py from the final database of run 008; not edited by hand.

The 169 signal pins, by edge and in order along it (west to east on a
horizontal edge, south to north on a vertical one). A bus runs from bit 0 at
the first position to its top bit at the last. Positions are pin centres along
the edge in um, and sizes are width x depth in um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Dir
     - Layer
     - Size
     - First
     - Last
   * - south edge
     - axi_clk_out
     - out
     - met2
     - 0.28 x 1.00
     - 585.81
     - 585.81
   * - south edge
     - s_axi_araddr[11:0]
     - in
     - met2
     - 0.28 x 1.00
     - 590.41
     - 641.01
   * - south edge
     - s_axi_arready
     - out
     - met2
     - 0.28 x 1.00
     - 645.61
     - 645.61
   * - south edge
     - s_axi_arvalid
     - in
     - met2
     - 0.28 x 1.00
     - 650.21
     - 650.21
   * - south edge
     - s_axi_awaddr[11:0]
     - in
     - met2
     - 0.28 x 1.00
     - 654.81
     - 705.41
   * - south edge
     - s_axi_awready
     - out
     - met2
     - 0.28 x 1.00
     - 710.01
     - 710.01
   * - south edge
     - s_axi_awvalid
     - in
     - met2
     - 0.28 x 1.00
     - 714.61
     - 714.61
   * - south edge
     - s_axi_bready
     - in
     - met2
     - 0.28 x 1.00
     - 719.21
     - 719.21
   * - south edge
     - s_axi_bresp[1:0]
     - out
     - met2
     - 0.28 x 1.00
     - 723.81
     - 728.41
   * - south edge
     - s_axi_bvalid
     - out
     - met2
     - 0.28 x 1.00
     - 733.01
     - 733.01
   * - south edge
     - s_axi_rdata[31:0]
     - out
     - met2
     - 0.28 x 1.00
     - 737.61
     - 880.21
   * - south edge
     - s_axi_rready
     - in
     - met2
     - 0.28 x 1.00
     - 884.81
     - 884.81
   * - south edge
     - s_axi_rresp[1:0]
     - out
     - met2
     - 0.28 x 1.00
     - 889.41
     - 894.01
   * - south edge
     - s_axi_rvalid
     - out
     - met2
     - 0.28 x 1.00
     - 898.61
     - 898.61
   * - south edge
     - s_axi_wdata[31:0]
     - in
     - met2
     - 0.28 x 1.00
     - 903.21
     - 1045.81
   * - south edge
     - s_axi_wready
     - out
     - met2
     - 0.28 x 1.00
     - 1050.41
     - 1050.41
   * - south edge
     - s_axi_wstrb[3:0]
     - in
     - met2
     - 0.28 x 1.00
     - 1055.01
     - 1068.81
   * - south edge
     - s_axi_wvalid
     - in
     - met2
     - 0.28 x 1.00
     - 1073.41
     - 1073.41
   * - south edge
     - scan_en
     - in
     - met2
     - 0.28 x 1.00
     - 1124.01
     - 1124.01
   * - south edge
     - scan_in[8:0]
     - in
     - met2
     - 0.28 x 1.00
     - 1128.61
     - 1165.41
   * - south edge
     - scan_out[8:0]
     - out
     - met2
     - 0.28 x 1.00
     - 1170.01
     - 1206.81
   * - south edge
     - test_mode
     - in
     - met2
     - 0.28 x 1.00
     - 1211.41
     - 1211.41
   * - south edge
     - core_clk
     - in
     - met2
     - 0.28 x 1.00
     - 1262.01
     - 1262.01
   * - south edge
     - core_rst_n
     - in
     - met2
     - 0.28 x 1.00
     - 1266.61
     - 1266.61
   * - west edge
     - dec_data[7:0]
     - out
     - met3
     - 0.60 x 1.00
     - 620.50
     - 653.14
   * - west edge
     - dec_pair[1:0]
     - out
     - met3
     - 0.60 x 1.00
     - 657.22
     - 661.98
   * - west edge
     - dec_valid
     - out
     - met3
     - 0.60 x 1.00
     - 666.74
     - 666.74
   * - notch's south edge
     - afe_clk
     - in
     - met2
     - 0.28 x 1.00
     - 1311.23
     - 1311.23
   * - notch's south edge
     - afe_pair[1:0]
     - in
     - met2
     - 0.28 x 1.00
     - 1315.83
     - 1320.43
   * - notch's south edge
     - afe_q[11:0]
     - in
     - met2
     - 0.28 x 1.00
     - 1325.03
     - 1375.63
   * - notch's south edge
     - afe_rst_n
     - in
     - met2
     - 0.28 x 1.00
     - 1380.23
     - 1380.23
   * - notch's south edge
     - afe_valid
     - in
     - met2
     - 0.28 x 1.00
     - 1384.83
     - 1384.83
   * - notch's west edge
     - afe_i[11:0]
     - in
     - met3
     - 0.60 x 1.00
     - 1312.06
     - 1362.38

The supply pins are the met5 straps themselves, in um: the centres across the
straps and the ends along them.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width
     - Pitch
     - Centres
     - Ends
   * - VGND
     - met5 (horizontal)
     - 32
     - 1.6
     - 40
     - 40.88 to 1280.88
     - 10.12 to 2572.32
   * - VGND
     - met5 (horizontal)
     - 32
     - 1.6
     - 40
     - 1320.88 to 2560.88
     - 10.12 to 1289.62
   * - VPWR
     - met5 (horizontal)
     - 32
     - 1.6
     - 40
     - 20.88 to 1260.88
     - 10.12 to 2572.32
   * - VPWR
     - met5 (horizontal)
     - 32
     - 1.6
     - 40
     - 1300.88 to 2540.88
     - 10.12 to 1289.62

.. pin table end

Power
-----

The block has one supply, VPWR and VGND at 1.8 V. Its grid is met1 rails,
met4 straps upright and met5 straps across, 1.6 um wide on a 40 um pitch, and
the met5 straps are the supply pins (table above). The SRAMs' vccd1 and vssd1
rings join the grid through the met5 straps that cross them.

The chip must feed both rails at every met5 strap end on the L's outer edges:
the west end of every strap and the east end of every strap of the south arm,
96 ends a rail. Each end lies 10.12 um inside the edge, and the chip reaches
it with a 1.6 um met5 wire through the end's feed corridor in the abstract. IR drop was judged with exactly these feed points, and a strap
that is not fed at its ends puts more of the block's current through the
others.

The power figures take each SRAM at 6 mW at the workload. The macro's
Liberty view accounts for 2.921 mW of that (derived in the specification,
section "Power grid"), and the power setting adds the rest. If the macro's
real figure is higher, the block's power and IR drop scale with it.

An IR-drop limit is shared along the hierarchy, because the drop inside the
block adds to the drop in the chip's grid up to the strap ends. The
specification gives the block 3% of the supply per rail, measured from the
strap ends, so the chip's grid has to keep the strap ends within the chip's
own budget less that 3%. The block uses far less of its share. The measured
drop leaves the rest of the 3% unused, and the chip may count on it only by
agreement, since it rests on one workload and on the 6 mW assumption.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - power at the workload (bench test=workload)
     - 148.3 mW, of which 47.8 mW in the eight SRAMs and 35.8 mW in the clock
     - run 008, sign-off
   * - static IR drop, VPWR
     - 8.34 mV (0.46%) worst
     - run 008, sign-off
   * - static IR drop, VGND
     - 8.12 mV (0.45%) worst
     - run 008, sign-off
   * - share of the 3% left unused
     - 2.54% (46 mV) on the worse rail
     - run 008

Clocks
------

core_clk is the only clock the chip must balance against the block. The block
is timed with its port budgets counted from core_clk at the mean arrival of
its own registers, so the deframer and any other logic that exchanges dec_*
or scan data on core_clk must see core_clk at the block's insertion delay
after the core_clk pin. The specification sets that insertion at 3.5 ns at ss
and ff, with 0.7 ns of skew, and run 013 meets it at both corners; the chip
balances the deframer's core_clk to the measured figures below. The SRAM clock
pins and their capture registers run on a skew schedule of their own, which
does not concern the chip (the schedule table among the views gives it).

axi_clk is core_clk divided by 2 inside the block, high for one core_clk high
phase (6.667 ns) in every 26.666 ns, and edge-aligned with core_clk. It is
forwarded on axi_clk_out, and the AXI master must run on axi_clk_out itself,
sampling and driving on its rising edge, rather than divide core_clk on its
own. The AXI budgets count from axi_clk_out at the block's pin. axi_clk_out
runs during a core reset and has a fixed phase after it (interface
specification, section "Resets").

afe_clk is asynchronous to core_clk and has its own small tree from the notch.
The chip only has to meet the AFE input budget against the block's afe_clk
insertion.

.. list-table::
   :header-rows: 1

   * - Clock figure
     - ss_100C_1v60
     - ff_n40C_1v95
     - Run
   * - core_clk, mean insertion at the unscheduled registers
     - 3.064 ns
     - 1.114 ns
     - run 013, clock check on sign-off's parasitics
   * - core_clk, latest and earliest of those registers
     - 3.288 and 2.711 ns
     - 1.227 and 0.998 ns
     - run 013, clock check
   * - core_clk, mean arrival at the port registers (the port budgets' reference)
     - 2.916 ns
     - 1.062 ns
     - run 013, sign-off (1.614 ns at tt)
   * - axi_clk, mean insertion at its port registers
     - 3.027 ns
     - 1.066 ns
     - run 013, sign-off (1.636 ns at tt)
   * - axi_clk_out at its pin after core_clk at its pin, late and early
     - 3.060 and 2.768 ns
     - 1.071 and 0.969 ns
     - run 013, make axi-clock-out (scripts/axi_clock_out.tcl) on sign-off's parasitics, one corner a session (1.650 and 1.493 ns at tt; release 1.0, run 009: 3.170 and 1.164 ns)
   * - afe_clk, mean insertion at its port registers
     - 2.406 ns
     - 0.826 ns
     - run 013, sign-off (1.306 ns at tt)

The port budgets of the functional mode, from the constraints:

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - Budget outside the block
   * - dec_valid, dec_pair, dec_data
     - core_clk at the mean register arrival
     - output delay 6.0 ns max, 0 min
   * - s_axi_* inputs and outputs
     - axi_clk_out at its pin
     - input and output delay 13.3 ns max, 0 min
   * - afe_valid, afe_pair, afe_i, afe_q, afe_rst_n
     - afe_clk at the mean register arrival
     - input delay 50.0 ns max, 0 min
   * - core_rst_n
     - none
     - 13.333 ns from the pin to the synchronizers, no hold requirement

Resets
------

Both resets are active low and asserted asynchronously, and each is released
inside the block through its own synchronizer, so the chip needs no
synchronizer of its own. Each must be held low for its minimum time:

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Domain
   * - core_rst_n
     - 500 ns (4 afe_clk periods)
     - core and AXI
   * - afe_rst_n
     - 40 ns (3 core_clk periods)
     - AFE

core_clk and afe_clk must run while a reset is low, because each domain
flushes the other through clocked synchronizers. What each reset does is
given in the interface specification, section "Resets".

Scan
----

Every flip-flop is a scan flop, in nine chains. Chains 0 to 7 are on core_clk
and chain 8 on afe_clk, and none crosses a clock domain. The shift mode is:

- test_mode = 1 and scan_en = 1 throughout,
- core_rst_n and afe_rst_n held high,
- core_clk and afe_clk at 25 MHz (40 ns),
- scan_in[k] to scan_out[k], shifting on the rising edge, with 10 ns input
  and output budgets.

In functional use test_mode and scan_en must be tied or driven low. Only the
shift mode is constrained and simulated, and a capture mode is not defined
yet.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Run
   * - 0 to 6
     - core_clk
     - 1006 each
     - run 008
   * - 7
     - core_clk
     - 1004
     - run 008
   * - 8
     - afe_clk
     - 527
     - run 008

The scan shift check simulated the final netlist through every chain without
a mismatch, and sign-off timed the shift mode with +8.923 ns of setup slack at
ss and +0.025 ns of hold slack at ff (run 008).

Views
-----

``make views`` builds every hand-off view from the final database into
``build/rxeq/views``, and ``make signoff`` builds them too. The abstract, the
timing models and the hand-off SDC are committed in ``views/`` as generated
files, and sign-off holds them equal to the rebuilt ones. ``make check-views``
compares each view once with the layout and the block's flat timing.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Content
   * - layout
     - ``rxeq.gds``
     - the final GDS with the cells' and SRAMs' layouts merged
   * - abstract
     - ``rxeq.lef``
     - the L's outline as blockages on every layer, pins on their edges and
       layers, the notch left free
   * - timing models
     - ``rxeq_func_ss.lib`` to ``rxeq_shift_tt.lib``
     - each mode at ss, ff and tt, each in a session of its own on its
       corner's extraction; estimates for the paths through the SRAMs, which
       have a typical view only
   * - netlists
     - ``rxeq.v``, ``rxeq_power.v``
     - without and with supply pins
   * - parasitics
     - ``rxeq_ss.spef``, ``rxeq_ff.spef``, ``rxeq_tt.spef``
     - extracted with sign-off's rule decks
   * - constraints
     - ``rxeq_func_ss.sdc`` to ``rxeq_shift_tt.sdc``
     - stand-alone SDC for the flat netlist, one for each mode and corner
       because the port budgets count from the registers' mean arrival at
       that corner
   * - skew schedule table
     - ``rxeq_skew_schedule.rst``
     - written by the clock check from the final database
   * - hold-buffer share
     - ``rxeq_hold_share.rst``
     - written by the hold-share check from the final database

The SRAM's view is characterized up to 0.04 ns of transition only. The block
drives the SRAM inputs with up to 0.15 ns (the specification's limit, section
"Memories"), and the SRAM clock pins see up to 0.078 ns at ss (run 009), so
the macro's setup, hold and clock-to-output times beyond 0.04 ns are
extrapolated from its tables. Those times, and the models' arcs through the
SRAMs, are estimates. On run 013's final database every SRAM input but the
clocks meets the limit at every corner, at up to 0.126 ns at ss (SRAM
transition check with sign-off's extracted parasitics); release 1.0 (run
009) exceeded it at ss on 15 address pins, at up to 0.194 ns. The clock
pins' 0.078 ns is release 1.0's figure and was not measured again.

Open items
----------

Sign-off passes on run 013's final database (make signoff at bb450ea, 30
checks), and nothing stands on the sign-off pending list. Every project
check passes there, the core_clk insertion and skew included (section
Clocks).

Release 1.2 is signed off (run 015, make signoff at 88083f9 from an empty
build folder: SIGNOFF PASS on both levels, every project check passing).
Its views, in ``views/eco/`` at its commit, come from the ECO level's final database, which
run 015 rebuilt equal to run 014's, and sign-off held them equal to the
rebuilt ones there. At that level s_axi_bresp[1] is the block's tightest
output hold, +0.241 ns at ff (run 015, sign-off).

The tightest setup path at ss (+0.606 ns) runs from scan_in[2] to
lane[3].mac.update_multiply.k1[10]_reg, against scan_in's functional-mode
input budget of 10.0 ns after core_clk (run 013, sign-off).
