Run 011: a clock tree planned stage by stage
============================================

Run 011 replaces the stock tree builder on core_clk with the flow's own
script (``flow/clock_tree.tcl``) and judges the result at the clock tree
stage and at global routing. It also mends the weaknesses listed at release
1.0. No ``make signoff`` ran in this run, so nothing here is a sign-off
figure. Every figure below is at ss unless it says otherwise.

Cause
-----

Release 1.0's tree missed the insertion target at ss in three attempts
(4.189 ns and 1.219 ns of skew after extraction, run 010). On its extracted
tree the latest register passed seven stages of 0.40 to 0.74 ns, because the
port buffer, the root and three distribution levels each drove 0.25 to
0.35 pF with input slews near 0.5 ns, where the specification's budget
allowed 0.12 pF a level. Splitting buffers after routing stopped at 3.65 ns
at estimate. The stock builder could not be held to a load per level, so a
fourth tree had to be planned stage by stage.

The tree
--------

Every register now passes six stages: the pin buffer (the root), the first
split, a second level or a clock gate, a third level or the clkbuf_16
buffers beside a gate, a tap and a leaf. Each level groups the nodes below
it at weighted medians until every net fits the level's load limit, and
each buffer stands at the mean of its group. The specification's section
"Clock tree and skew schedule" gives the derivation and the stage table.

Three things did not work as planned and changed the script during the run:

- Leaves of at most 16 flops within 60 um held 6 flops on average (1,275
  leaves) and multiplied every level above; the trunk carried 0.83 pF and
  the latest register was 3.59 ns at placement. A span of 100 um with the
  0.08 pF limit gives about 850 leaves.
- First-split buffers at the centres of their groups made the trunk reach
  all of them (0.73 pF, 0.90 ns). They now stand together at the median of
  the second level, so the trunk is one 1.2 mm stem (0.35 pF, 0.53 ns) and
  each first-split net carries its sector. The latest register fell from
  3.52 to 2.95 ns at placement.
- Balancing by slower cells first swapped masters without a new estimate;
  a swap drops the estimate of the nets at its pins, so the timer saw the
  swapped branches as faster and slowed everything, to 4.56 ns. Every swap
  is now followed by a new estimate.

Results
-------

From the dev build of this run (run 009's synthesis, the new scan order and
every flow change of this run, placement rebuilt; the clock tree script as
committed at a9c2126 but without its last change, which counts the capture
registers in the balance):

.. code-block:: text

   level   cell        count load fF max/avg slew ns max/avg delay ns max/avg
   root    buf_16          1   347.6/ 347.6   0.095/ 0.095   0.530/ 0.530
   first   clkbuf_16      19   276.3/ 188.9   0.541/ 0.541   0.728/ 0.638
   second  sdlclkp_4       5    45.0/  37.5   0.257/ 0.227   0.521/ 0.493
   tap     sdlclkp_4       1    40.8/  40.8   0.092/ 0.092   0.454/ 0.454
   leaf    clkbuf_16     864    75.4/  34.4   0.404/ 0.205   0.430/ 0.317
   ungated   registers  5097, arrival mean 2.834 max 2.931 min 2.563 ns
   one gate  registers  2582, arrival mean 2.853 max 2.929 min 2.751 ns
   two gates registers    47, arrival mean 2.804 max 2.807 min 2.798 ns

The three kinds of path lie within 0.05 ns of each other, the latest
register is 2.931 ns against the stage's 3.0 ns and the skew 0.367 ns
against 0.5 ns, and no net is over its limit. The project's clock check on
global routing's parasitics then gave:

.. code-block:: text

   clock_targets slow: PASS insertion 3.305 ns (max 3.5), skew 0.558 ns (max 0.7) over 7726
        unscheduled registers (mean 3.053 ns)
   clock_targets fast: PASS insertion 1.317 ns (max 3.5), skew 0.237 ns (max 0.7)
   capture_order: FAIL (history3 -0.132 ns at ss, coef2 -0.045 ns and coef3 -0.025 ns at ff, each
        against a macro pin whose common point with its capture registers is the root)
   skew_schedule: FAIL (coef1's capture registers -0.455 ns at ss against 0.35 ns)

.. list-table::
   :header-rows: 1

   * - Figure (ss)
     - Release 1.0 (runs 008 to 010)
     - Run 011
   * - latest unscheduled register, placement estimate
     - 3.84 ns
     - 2.931 ns
   * - skew, placement estimate
     - 1.12 ns
     - 0.367 ns
   * - insertion, global routing estimate
     - not measured
     - 3.305 ns
   * - skew, global routing estimate
     - not measured
     - 0.558 ns
   * - insertion and skew, routed, the flow's extraction
     - not measured
     - 3.379 ns, 0.661 ns
   * - insertion and skew, sign-off's extraction
     - 4.189 ns, 1.219 ns
     - not run

That database was then routed in detail (83 min at 8 threads on a shared
machine, no stage gate, run by hand) and extracted by the flow's own OpenRCX
step at ss and ff. The clock check on it:

.. code-block:: text

   clock_targets slow: PASS insertion 3.379 ns (max 3.5), skew 0.661 ns (max 0.7) over 7726
        unscheduled registers (mean 3.077 ns), worst offset +0.877 ns in coef0 (max +-2.0)
   clock_targets fast: PASS insertion 1.255 ns (max 3.5), skew 0.245 ns (max 0.7)
   capture_order: FAIL (history0 -0.055 ns, history3 -0.089 ns at ss; five groups at ff down to
        -0.079 ns)
   skew_schedule: FAIL (coef1's capture registers -0.488 ns; coef0's clk0 +0.877 ns against +0.450)

.. image:: 011_route.png
   :width: 480
   :alt: The routed dev database of run 011, without its supply grid

This is the first tree of the block whose insertion and skew pass at both
corners on extracted parasitics, though with the flow's extraction rather
than sign-off's, and with 0.12 ns and 0.04 ns to spare at ss. Detailed
routing and extraction added 0.07 ns to the insertion and 0.10 ns to the
skew over global routing's estimate, and 0.45 ns and 0.29 ns over the
placement estimate.

The capture order and the schedule failed because the partition put some
capture groups and their macro's clock pins under different first-split
buffers, so OCV acted on nearly the whole clock path of both, and left
coef1's group on an early branch that the balance, which counted only the
unscheduled registers, did not touch. The script now gives each schedule
row a tap of its own that drives the row's group buffers and the heads of
its lag chains, and the balance counts the capture registers too. Three
more tree stages ran with that change, each a new build folder from the
same placement (rxeq2 to rxeq4 in the dev build), and the stage stopped on
its own limits in each:

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Trunk
     - Latest register before and after the balance
     - Nets over their limit
   * - rxeq2
     - schedule rows on taps of their own
     - 0.50 pF
     - 3.34 ns, 3.308 ns
     - trunk; a first-split net 0.40 pF; a third-level net 0.18 pF;
       three row taps 0.20 pF
   * - rxeq3
     - a first-split copy stays where the trunk ends; no group moves up
       past its tap; row taps 0.25 pF
     - 0.36 pF
     - 3.19 ns, 3.148 ns
     - a first-split net 0.40 pF
   * - rxeq4
     - nets judged again after each round of splits
     - 0.37 pF
     - 3.15 ns, 3.111 ns
     - two first-split nets, 0.37 and 0.31 pF

The cause in rxeq2 was a copy of an overloaded first-split buffer placed at
its half's mean, 0.9 mm from where the trunk ends, and a late capture group
moved up past its own tap onto a third-level net. In rxeq3 and rxeq4 the
overloaded first-split nets are the two that reach the north-west corner of
the north arm, 2.4 mm from the trunk's end: a split second-level buffer
there left two lone far nodes, each over 0.30 pF on its own, and the pull
along the branch that fixes a lone far node at build time does not run
after a split. Those nets also carry the latest registers. With the taps of
their own the capture registers no longer set the balance's target, but the
target rose from 2.97 to 3.15 ns with the north-west branches.

A fifth try (rxeq5, at b90a83b) keeps the copy of a split second-level
buffer where the buffer was pulled to. No net is then over its limit and
the skew is 0.355 ns, but the latest register arrives at 3.032 ns against
the stage's 3.0 ns, so the stage stops there too:

.. code-block:: text

   ungated   registers  5097, arrival mean 2.877 max 3.032 min 2.677 ns
   one gate  registers  2582, arrival mean 2.913 max 3.031 min 2.762 ns
   two gates registers    47, arrival mean 2.815 max 2.817 min 2.809 ns
   clocks: the tree misses its limits: latest register 3.032 ns over 3.0

So at the head of main the tree stage stops on its limits, 32 ps late, and
no layout with the capture-order fix has reached global routing. The
balance's target is the latest register before it, 3.077 ns in rxeq5,
which the north-west branches set. The next step is to make those branches
faster (the first split's copies there drive 2.4 mm each), then to run the
tree stage, global routing and the clock check again.

Other changes of this run
-------------------------

- Scan chains are ordered from placement: heads within 0.22 mm of scan_in
  (up to 3.3 mm before), 145 mm of chain in all (288 mm), each schedule
  group unbroken in one chain, and the floorplan check requires that (it
  fails on run 009's placement).
- The flow's timing sessions read parasitics before the constraints, as
  sign-off does. On run 009 the ECO stages' port-budget reference register
  was k1_low[14] at 3.819 ns, read with no wires, and is now sign-off's
  row_coef_addr[5][4] at 3.583 ns; the scan_in[2] path reads +0.0788 ns in
  both. The two stages that repeated each other's count code share
  ``count_stage``.
- The schedule check scales its tolerance at ff by the ratio of the
  unscheduled registers' mean arrivals (0.129 ns on run 009); a row 1.0 ns
  off now fails at both corners and a row 0.05 ns off fails at ff. The
  schedule's reasons give run 009's served paths and slacks.
- A project check holds every non-clock SRAM input to the specification's
  0.15 ns at ss, tt and ff, and the flow reads the SRAM view with 0.15 ns in
  place of 0.04 ns. Run 009 would fail it on 15 address pins (up to
  0.194 ns at ss).
- The bench reads coefficients a few cycles after a frame's last filter
  read and drives RESTARTS past 65,535 (an extra bench of 63 s); the seed-2
  mutant draw's control set now catches 19 of 20 (17 before).

Not done
--------

- No tree that passes the stage's limits and the clock check at global
  routing together, no sign-off and no ``make signoff`` from an empty build
  folder, so release 1.1 is not built. The routed database above went
  through no repair stage and no hold ECO. The dev build seeded synthesis with run 009's netlist, since the
  RTL and the synthesis script are unchanged.
- The trunk's routed layers (design review, R23) are not read yet.
- The abstract, timing models and integration notes are still release
  1.0's.
