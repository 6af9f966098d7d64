Run 021: the AFE reset's init on the 80 MHz grade
=================================================

Run 021 carries the AFE reset's init into the 80 MHz grade as a functional
ECO on the grade's layout, release 1.3's final database, by the ECO level's
stage (run record "Run 020: the AFE reset's init on the ECO level"). It is a
development run, not a release. Every figure is at ss unless it says
otherwise.

Why an ECO
----------

Laid out from sources with the init, the grade's tree stage missed two of
its limits (run 020). Release 1.3's layout met them from a netlist without
the new register, and the init adds one register and one gate, so the
grade keeps that layout and takes the change as the ECO level does.

What changed in the flow
------------------------

- The grade has two source trees. Its layout's (``grade/layout.json``,
  ``build/rxeq_80/src``) are release 1.3's: the base's with the response
  patches and the grade's own. The grade's (``grade/design.json``,
  ``build/rxeq_80_eco/src``, ``make grade-eco-sources``) add the AFE
  reset's RTL and bench patches. No grade patch exists, so the grade's
  sources equal the ECO level's file for file (``diff -r`` of the two
  trees: no difference).
- ``make LEVEL=rxeq_80_eco eco-level`` runs the ECO level's steps into
  build/rxeq_80_eco: the grade's sources synthesized by the base's script
  with the grade's settings, ``scripts/eco_cells.py`` without a slave
  netlist (the grade's slave already has the response registers; given no
  slave netlist it now stops if the patched netlist has a new flop other
  than the one the stage adds by its own rule), ``flow/eco_level.tcl`` from
  build/rxeq_80/6_final.odb, unchanged. Its tool sessions run with
  ``LEVEL=rxeq_80``, so the flow scripts read the grade's constraints and
  route on 6 threads.
- ``signoff/rxeq_80.toml`` now judges build/rxeq_80_eco: the grade's
  sources, their synthesis, the ECO's database and GDS and views, frozen
  against the layout's final database (ports, placement, pins, pin order,
  outline), with the goals of the specification's section "Functional ECO:
  AFE reset init", and the sequencer in its mutant draw.
- make signoff's grade lane builds the layout and then the ECO
  (``make grade-eco``), and signs off and checks the ECO's database. The
  floorplan check runs on the layout. ``compare-rtl`` compares the grade's
  RTL with the ECO level's.

The held-reset test on the grade
--------------------------------

The bench run test=reset_afe with the AFE reset's bench patch, built by
Verilator 5.046 and run at the grade's 12.5 ns (``+period_ns=12.5``, seed
1):

.. code-block:: text

   grade's layout sources with the bench patch alone (release 1.3's RTL):
     ERROR COEF read of pair 0 tap 24 issued 681 cycles into a held afe reset answered only after afe_rst_n rose
     ERROR COEF read of pair 2 tap 53 issued 372 cycles into a held afe reset answered only after afe_rst_n rose
     ERROR COEF read of pair 0 tap 32 issued 547 cycles into a held afe reset answered only after afe_rst_n rose
     BENCH FAIL 3 errors in run reset_afe
   the grade's sources (both patches):
     COEF and STATUS reads issued 681 cycles into a held afe reset answered after 25 cycles
     COEF and STATUS reads issued 372 cycles into a held afe reset answered after 26 cycles
     COEF and STATUS reads issued 547 cycles into a held afe reset answered after 25 cycles
     BENCH PASS

The run's first line gives core_clk as 13.333 ns in both, as in every
grade run of the bench (the line is written before the clock's process
reads the period); the first clock edge is at 6.25 ns.

``signoff run signoff/rxeq_80.toml --only
lock,design,bench,coverage,mutants`` on the grade's sources: 5 of 5
passed. Bench 16 of 16 items; coverage 100% of lines, 99.6% of branches;
mutants 29 of 30 (96.7%) and 18 of 20 in control (90%). The survivors are
the ECO level's three, in the sequencer (README, section "Closed and
open").

A trial of the ECO's netlist step on the layout's global-routing database
(build/rxeq_80/5_1_grt.odb, a development copy, before the final database
was rebuilt) added the register on clock_leaf_432 after
sequencer.frame_base[5]_reg in its chain and the gate on the flush level
_054842_ into _130692_/B, which reads cfg_init_reg; sign-off's equivalence
on that netlist passed 6 of 6, and the placement step placed both cells,
the farther 9.9 um from its target, with no layout cell moved.

The build
---------

The grade's layout was rebuilt from an empty build folder at db33ae2's
scripts (``make LEVEL=rxeq_80 all views``, 6 threads from the tree on),
beside the ECO level's build and sign-off. Its databases equal release
1.3's: ``5_route.odb`` 386d6d46 (detailed routing 6,937 s on this
machine) and ``6_final.odb`` 9966a1e4, both as in run 017. The new
Makefile leaves the layout's keys unchanged, since its sources, scripts and
paths are the same.

``make LEVEL=rxeq_80_eco eco-level views`` at 85b1631 then ran on that
database:

.. code-block:: text

   sequencer.afe_running_last_reg: D from clock_unit.afe_reset_to_core.q_reg, leaf clock_leaf_432 (0.058 pF estimated with it), gates , after sequencer.frame_base\[5\]_reg in the chain, before combiner.frame_gamma\[7\]_reg/SCD
   eco_afe_gate (sky130_fd_sc_hd__and2_1): flush level _054842_ and sequencer.afe_running_last_reg into _130692_/B, which reads cfg_init_reg
   cells added 2: 1 registers, 0 decode cells, 1 init gate
   equiv pass: 53 of 53 outputs, 8,578 of 8,578 registers' next states, 8,577 clocks and resets, 456 of 456 macro inputs
   repair: new cells resized 0 (), cells added 0
   base cells moved 0, new cells placed 2, the farthest 9.9 um from its target

The routing step (6 threads) was still in detailed routing when this
record was written, 36 minutes in, and was stopped with the session; it
left no final database. The next run starts from the placement step's
database, whose content keys are unchanged.

What is open
------------

- The ECO's database, GDS and views, sign-off on signoff/rxeq_80.toml and
  the grade's project checks have not run to their end. The grade's views
  in views/rxeq_80 are release 1.3's until they do.
- The nets-rerouted goal of 8 allows no router neighbour; on the ECO level
  the router moved 28 beside 83 changed nets (run 020).
