Flow guide
==========

The flow takes ``rxeq`` from the committed RTL to GDS, hand-off views and
sign-off with make. Every stage is keyed by the content of its inputs and
is redone only when they change. ``LEVEL`` chooses the level that every
target works on, and ``make signoff`` builds and signs off the levels that
``SIGNOFF_LEVELS`` lists, all four by default.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Release
     - Selected by
     - Sources
     - Build folder
     - Sign-off configuration
     - Views
   * - base, ``rxeq``
     - 1.1
     - no ``LEVEL``
     - rtl/, tb/
     - build/rxeq
     - ``signoff/rxeq.toml``
     - views/
   * - ECO level
     - 1.2 with the AFE reset's init (not released)
     - ``LEVEL=eco``
     - the base's with the patches in eco/ (``make eco-sources``)
     - build/rxeq_eco
     - ``signoff/rxeq_eco.toml``
     - views/eco
   * - 80 MHz grade, ``rxeq_80``
     - 1.3's layout with the AFE reset's init (not released)
     - ``LEVEL=rxeq_80`` (layout), ``LEVEL=rxeq_80_eco`` (the init's ECO)
     - layout: the base's RTL and bench with the ECO's response patches and
       any of grade/ (``make grade-sources``); the grade: those with the AFE
       reset's patches (``make grade-eco-sources``)
     - build/rxeq_80, build/rxeq_80_eco
     - ``signoff/rxeq_80.toml``
     - views/rxeq_80
   * - low-power revision, ``rxeq_lp``
     - unfinished: never signed off, its power goal not shown met
     - ``LEVEL=rxeq_lp``
     - the base's RTL and bench with the ECO's patches and the power patch
       of low_power/ (``make low-power-sources``)
     - build/rxeq_lp
     - ``signoff/rxeq_lp.toml``
     - views/rxeq_lp

The base
--------

``make signoff`` rebuilds every stage of the base from the committed files
into build/rxeq, in this order:

- synthesis, floorplan and placement
- the clock tree, which routes the design globally to balance the tree on
  those parasitics and stops there if a net is over its level's load or the
  tree misses 3.0 ns or 0.5 ns of skew at placement
- global routing
- the clock check on global routing's parasitics, which must pass before
  detailed routing starts. There it judges the tree alone and reports the
  served paths' slack that the hold ECO mends later.
- detailed routing
- four stages on the routed database: a repair of slew, capacitance and
  setup on sign-off's extraction, a second electrical repair on the
  repaired database's own extraction, a setup stage, and the hold ECO
  (``make hold_eco``)
- the final stage, which routes again any net too close to a supply feed
  corridor
- the hand-off views
- ``signoff run signoff/rxeq.toml``
- the project checks: floorplan, scan shift through every chain,
  four-state, clock targets with capture order and the skew schedule
  table, hold-buffer share, SRAM input transitions, and the views against
  the layout

It fails where any of them fails. The flow runs 4 threads to placement and
8 from the clock tree on. ``make final_timing`` writes the final report
from one session a corner, and ``make axi-clock-out`` measures the
axi_clk_out delay on sign-off's parasitics, one corner a session.

Lanes, thread pool and sign-off slots
-------------------------------------

``make signoff`` runs a lane for each level of ``SIGNOFF_LEVELS`` (base,
eco, rxeq_80 and rxeq_lp by default). The grade and the low-power revision
are built from their first stage beside the base (the grade's lane builds
its layout and then its ECO, ``make LEVEL=rxeq_80_eco signoff-lane``), and
the ECO level once the base's final database is built. Each lane builds its level and its
views, then runs its sign-off beside its side checks, and the clock and
SRAM checks after it. With ``SIGNOFF_RELEASE=1`` a lane whose sign-off and
checks all passed then runs ``signoff run --release`` into
build/signoff/NAME-release, through the same slots. Four levels do not fit
one run of 6.5 hours (design review, P3), so a release of more than three
levels is signed off by two such runs at one commit. The low-power
revision's lane fails at this commit: it has no committed views
(views/rxeq_lp, which its configuration holds the rebuilt views to) and no
run has shown its 130 mW goal met. ``SIGNOFF_LEVELS="base eco rxeq_80"``
runs the three other levels. Every stage's log line ``time STAGE N s, peak
M kB`` gives its time and its peak memory.

Every tool session (openroad, yosys, klayout), each leased check script and
each sign-off run holds as many tokens of a 15-thread pool as it runs
threads (scripts/lease.sh). At most 15 threads are busy, and no stage's
thread count changes. The pool counts threads and not memory, so at most
two sign-off runs start at once (``SIGNOFF_SLOTS``, a second pool of two).

With ``SIGNOFF_FLAGS=--record`` each sign-off run renews runs/signoff.csv.
The ECO level's checks are scan shift on the ECO's own chain report,
four-state on the patched RTL and bench, clock targets, hold-buffer share,
SRAM input transitions and views. The floorplan check is the base's alone,
since the frozen check holds the ECO to the base's placement, pins and
outline.

Before the three lanes (release 1.2's make signoff), the base's sign-off
and its checks ran beside the ECO level's build (``make LEVEL=eco
eco-level views``), and the ECO's sign-off (``signoff run
signoff/rxeq_eco.toml``) started once the base's had ended, since both
renew runs/signoff.csv under ``--record``. The ECO's checks ran beside it.

The ECO level
-------------

``make eco`` (or ``make LEVEL=eco eco-level``) builds the ECO level alone
into build/rxeq_eco from the base's final database, with both functional
ECOs (the AXI responses and the AFE reset's init), in these steps:

- the patched sources (``make eco-sources``)
- their synthesis by the base's script
- the decode of the new response registers from a synthesis of the patched
  slave alone (flow/eco_synth.tcl, scripts/eco_cells.py, which leaves the
  sequencer's new register to the next step)
- flow/eco_level.tcl in three steps (netlist, sign-off's equivalence on
  it, placement with repair, routing of the changed nets)

With ``LEVEL=eco`` every other target (views, views-update into views/eco,
the project checks) works on the ECO level.

The 80 MHz grade
----------------

``make LEVEL=rxeq_80`` lays out the grade alone into build/rxeq_80 from
its layout sources (``make grade-sources``, listed in grade/layout.json),
on 4 threads to placement and 6 from the tree on; that layout is release
1.3's. ``make LEVEL=rxeq_80_eco eco-level`` then adds the AFE reset's init
by the ECO level's steps into build/rxeq_80_eco, from the layout's final
database and the synthesis of the grade's sources (``make
grade-eco-sources``, listed in grade/design.json): eco_cells.py gets no
slave netlist, since the grade's slave already has the response registers,
and the stage adds the init's register and gate alone. Its tool sessions
run with ``LEVEL=rxeq_80``, so the flow scripts take the grade's settings
and constraints, and its routing runs on 6 threads. ``make grade-eco``
runs both. With ``LEVEL=rxeq_80_eco`` every other target (views,
views-update into views/rxeq_80, sign-off, the project checks) works on the
grade; the floorplan check runs on the layout (``grade-check``), and two
checks are added:

- ``compare-pins`` compares the grade's abstract with release 1.1's.
- ``compare-rtl`` runs the ECO level's RTL and the grade's on every bench
  run and compares every port and each lane's error and decision registers
  and coefficient write port in every cycle.

The low-power revision
----------------------

``make LEVEL=rxeq_lp`` builds the revision alone into build/rxeq_lp from
its own sources (``make low-power-sources``), on 4 threads to placement
and 6 from the tree on, with a sizing stage after detailed routing
(``5_1_size.odb``, ``make LEVEL=rxeq_lp size``) whose result the repair
stage reads. The sizing stage runs in these sessions:

- the routed database's extraction at ss and ff
- flow/eco_size.tcl's ``size`` step: far SRAM address drivers to buf_12,
  power recovery with the protected cells held, every picked cell judged
  again and put back under 0.667 ns of setup at ss or over a slew or
  capacitance limit, then the changed nets routed again with antenna
  rounds, into ``5_1_size_candidate.odb``
- its ``hold`` step: hold at ff on the routed database's parasitics before
  and after the new masters (reported, not judged)
- the candidate's extraction at ss, tt and ff, and
  ``scripts/sram_transitions.py`` on it (the stage stops on any pin over
  0.15 ns)
- its ``check`` step, one corner a session: setup at ss through the resized
  cells (stops under the margin) and hold at ff

Only then does the candidate become ``5_1_size.odb``; the stage's figures
are in reports/5_1_size.txt and reports/5_1_size_sram_transitions.rst. With
``LEVEL=rxeq_lp`` every other target works on the revision, and
``compare-pins`` and ``compare-rtl`` compare it with release 1.1's abstract
and with the ECO level's RTL. ``scripts/power_table.py`` sums
sign-off's power by instance group, and with two runs gives them side by
side.

Views
-----

``make views`` builds into build/rxeq/views the GDS, the abstract LEF, the
timing models of each mode at ss, ff and tt, the netlists, the SPEF of each
corner and the stand-alone SDC of each mode and corner. ``make
views-update`` copies the LEF, the models and the SDC into views/, which
sign-off holds equal to the rebuilt ones, and ``make check-views`` compares
every view with the layout. ``python3 model/gen_cases.py`` regenerates the
test cases.

Sign-off runs
-------------

.. list-table::
   :header-rows: 1

   * - Invocation
     - Use
   * - ``signoff run signoff/rxeq.toml`` (rxeq_eco.toml, rxeq_80.toml)
     - each level's sign-off in ``make signoff``, renewing runs/signoff.csv
       under ``--record``
   * - ``signoff run <configuration> --release``
     - the release bars, at the release commit
   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - the function groups in ``make ci``
   * - ``signoff run --early``
     - ``make ci``'s check of a synthesized netlist or the placed database

make ci
-------

``make ci`` runs five parts side by side:

- the model's self-check, the four-state check and ``signoff run --only
  lock,design,bench,coverage,mutants`` of the base
- the same sign-off groups and the four-state check of the ECO level on the
  patched sources, a synthesis of the patched RTL and ``signoff run
  --early`` on that netlist
- the speed grade's lock, design and bench on its sources (with the AFE
  reset's patches), their synthesis and ``signoff run --early`` on that
  netlist
- the same for the low-power revision
- the flow through detailed placement, the floorplan and scan check script,
  and ``signoff run --early`` on the placed database

The flow part fails on an unconstrained endpoint, an SDC name that matches
nothing, an illegal macro or an unconnected supply. The machine below is
15 cores, with the flow pinned at 4 threads.

.. list-table:: Clean-clone runs of .ci/run
   :header-rows: 1

   * - Commit
     - Parts
     - Time
     - Beside it
     - Run
   * - c14e732
     - base, ECO, grade
     - 10.1 min, passed
     -
     - run 017
   * - 120fb2c
     - base, ECO, grade
     - 12.0 min, passed, at nice 19
     - release 1.3's run
     -
   * - 6a57c00
     - base, ECO, grade
     - 9.1 min, passed
     -
     - run 016
   * - 1e6994c
     - base, ECO, grade
     - 11.9 min, passed
     - a sign-off run
     -
   * - af24a13
     - base, ECO, grade
     - 16.8 min, passed
     - two detailed routing runs
     -
   * - 59f4a12
     - base, ECO
     - 11.5 min, passed, with an empty HOME
     - the ECO level's release run
     - run 015
   * - a31bb3c
     - base, ECO
     - 10.0 min, passed
     - an ECO sign-off run
     - run 014
   * - bb450ea
     - base
     - 18.1 min, passed
     - a sign-off run
     - run 013
   * - ca0512c
     - base
     - 16.5 min
     - a layout run
     - run 013
   * - a9c2126
     - base
     - 25.8 min, of which the mutants took 775 s
     - a heavier load
     -
   * - ff71b7b
     - base
     - 11 min, without the RESTARTS run
     - nothing (idle machine)
     -

The mutants took so long at a9c2126 because the bench's 63 s RESTARTS run
is repeated for every mutant that no faster run catches.

Build times
-----------

.. list-table:: Stage times from an empty build folder, in minutes
   :header-rows: 1

   * - Stage
     - Base, run 013
     - Grade, run 016
   * - to the end of placement
     - 7.8
     - 7.5
   * - tree stage, with its trial global route and hold step
     - 19.7
     - 20.7
   * - global routing (base: with its clock check)
     - 8
     - 5.8
   * - detailed routing (base: three antenna rounds)
     - 53
     - 63
   * - repair stage
     - 31
     - 33
   * - electrical stage
     - 21
     - 17
   * - setup stage
     - 7.5
     -
   * - hold ECO
     - 14
     - 15
   * - final stage (base: one corridor reroute; grade: with GDS)
     - 8.3
     - 2.5
   * - final timing, GDS and views (grade: views)
     - 12
     - 13
   * - sign-off run
     - 39
     - 34

Run 013 had dev runs beside it on this machine and took 3.7 hours before
the project checks (Release notes, section "Release 1.1: the flow's own
clock tree"). In run 015, with nothing else on the machine, the base took
2.7 hours to its final database, and ``make signoff`` of both levels 4.5
hours to its end (run record "Run 015: release 1.2 from an empty build
folder"). In run 017, release 1.3's run, the three lanes took 4.4 hours
together. Its three sign-off runs overlapped for 3 minutes, and a third
sign-off run started by hand beside two of them ran the machine out of
memory (Release notes, section "Release 1.3: the 80 MHz grade").

In run 014 the ECO level took 2.5 min for the patched synthesis, 11 s for
the ECO's netlist, 1 min for sign-off's equivalence on it, 36 s for
legalization and repair, 9 to 14 min for routing (with other runs beside
it), and about 15 min for the final timing, GDS and views. Its sign-off run
took 36 min, of which KLayout's DRC took 16.

Repository layout
-----------------

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - doc/
     - specification, interface, design review, integration notes, release
       notes, flow guide
   * - rtl/
     - SystemVerilog, one module per file
   * - tb/
     - self-checking testbench
   * - model/
     - bit-exact reference model, case generator, model runs
   * - tests/cases/
     - generated test cases
   * - constraints/
     - SDC for the func and shift modes, and the 80 MHz grade's
       (rxeq_80_*)
   * - flow/, Makefile
     - synthesis, scan, floorplan, power grid, placement, clock tree,
       routing, repair, ECO, finishing and view scripts
   * - scripts/
     - project checks and table generators
   * - eco/
     - the functional ECOs: the AXI responses (RTL, bench and four-state
       bench patches) and the AFE reset's init (RTL and bench patches), the
       ECO level's design description
   * - grade/
     - the 80 MHz speed grade's design descriptions, of its layout's sources
       and of its own (and any RTL patch of its own)
   * - views/
     - generated hand-off abstract, timing models and SDC; the ECO level's
       in views/eco, the 80 MHz grade's in views/rxeq_80
   * - signoff/
     - sign-off configuration, locked limits, pending items
   * - runs/
     - run table and run records
