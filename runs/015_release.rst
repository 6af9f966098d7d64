Run 015: release 1.2 from an empty build folder
===============================================

Run 015 is release 1.2's run. One ``make signoff SIGNOFF_FLAGS=--record``
at 88083f9 rebuilt the base and the ECO level from an empty build folder,
signed both off and ran the project checks on both final databases,
without a stop. Every figure is at ss unless it says otherwise.

Machine and build
-----------------

One 15-core machine. The clone of main at 88083f9 sat beside the project's
lock folder, so sign-off judged the lock on both levels. Its build folder
was an empty folder under /var/cache, not seeded with any earlier run's
stages. make ran at 4 threads to placement and 8 from the clock tree on, as
the Makefile sets. Beside it ran only two KLayout density runs on its GDS
files (below, one core, 2.5 min each) and, once each level's sign-off had
ended, ``signoff run --release`` on that level with an output folder of its
own.

The run started at 05:33 UTC, and make exited 0 at 10:05, after 4 hours
31 minutes.

.. list-table:: Stages (UTC, 27 December)
   :header-rows: 1

   * - Stage
     - Ended
     - Time
   * - synthesis, floorplan, placement, floorplan check
     - 05:41
     - 7.8 min (synthesis 2.3 min)
   * - clock tree with its trial global route and hold step
     - 06:00
     - 18.3 min
   * - global routing and its clock check
     - 06:06
     - 6.7 min
   * - detailed routing, three antenna rounds
     - 06:56
     - 48.8 min
   * - repair stage
     - 07:24
     - 27.0 min
   * - electrical stage
     - 07:44
     - 20.1 min
   * - setup stage
     - 07:51
     - 6.9 min
   * - hold ECO
     - 08:05
     - 13.8 min
   * - final stage
     - 08:12
     - 7.9 min
   * - ECO level: patched synthesis, netlist, equivalence, placement, routing, final timing, GDS
     - 08:34
     - 21 min (routing 13.3 min)
   * - base's final timing, GDS and views
     - 08:47
     - 13 min
   * - base's sign-off, beside the ECO level's views and the base's checks
     - 09:24
     - 36 min (DRC 34.9)
   * - ECO level's sign-off, beside its checks and the base's release run
     - 10:02
     - 38 min (DRC 38.0)
   * - ECO level's clock and SRAM transition checks, on its sign-off's parasitics
     - 10:05
     - 3 min

The base took 2.7 hours to its final database and 3.2 hours to its views.
A fault in the Makefile put the ECO level inside the base's build: the
phony target ``eco`` named both the base's hold ECO stage and the ECO level
(``make eco``), so make merged the two, and ``all``, which lists the hold
ECO stage, built the ECO level as well before the base's views. The run
then did every step, but the ECO level's build ran alone and not beside the
base's sign-off, which cost about 20 minutes. The hold ECO stage's target
is now ``hold_eco`` (commit 59f4a12, after the release commit). It changes
no stage key, and ``make -n all`` no longer lists the ECO level.

The base against release 1.1
----------------------------

Every database of the base equals run 013's (release 1.1) by md5:

.. list-table::
   :header-rows: 1

   * - Database
     - md5
   * - 3_place.odb
     - 1d8318330f9297ff876122b9d5c85d05
   * - 4_cts.odb
     - 6da8ee3f459d7841a011fc9b6bfb91d0
   * - 5_1_grt.odb
     - aa09eb1b652c560435784b6bbfe0c6b9
   * - 5_route.odb
     - 06856f0e437e1395b5f929586ca0bc9c
   * - 5_2_repair.odb
     - 34b924bf752bccef9eed214c872ceefc
   * - 5_3_electrical.odb
     - 12de16e0ac8441ebc2ff5233d6f4da6e
   * - 5_4_setup.odb
     - 7da1a5d21c49ce7313d6dfacd3bbe0fa
   * - 5_2_eco.odb (hold ECO)
     - ec423e519c08be4e7cfa1a893c3a44d4
   * - 6_final.odb
     - 53e8115bc401db97b45e55c2c3e16ab5
   * - 6_final.def, 6_final.v
     - cb4c351a13cc3ecfd5acbec5aa6da71b, 194136e32e6db18337deca9ace5e1955

The GDS files were not compared by md5, since each carries its write date.
The ECO level's netlist and final databases equal run 014's
(eco_1_netlist.odb cddaa7c318a48afbb6c059985388a03d, 6_final.odb
cdf0eb233f81f4bf5036ec4794622163, 6_final.v
b8a86bf39fe56c53ad40b0d8815a0344), so its new registers keep run 014's
leaves and chain positions:

.. list-table:: New registers
   :header-rows: 1

   * - Register
     - Clock leaf
     - Chain position
   * - s_axi_bresp[0]_reg
     - clock_leaf_317, under the axi_clk divider gate alone
     - chain 0, 948 of 1,009
   * - s_axi_bresp[1]_reg
     - clock_leaf_319, under the axi_clk divider gate alone
     - chain 0, 945 of 1,009
   * - axi_slave.read_unmapped_reg
     - clock_leaf_318, under the axi_clk divider gate alone
     - chain 0, 957 of 1,009

The ECO stage's reports read::

    tie cells removed 4: _160177_ _160178_ _160175_ _160176_
    cells added 44: 3 registers, 41 decode cells
    repair: new cells resized 2 (eco_cell_39 sky130_fd_sc_hd__nor3_2, eco_cell_41 sky130_fd_sc_hd__a21oi_2), cells added 0
    base cells moved 0, new cells placed 44, the farthest 8.3 um from its target
    nets rerouted 75: ...
    antenna nets 0
    shapes near a feed corridor 0

The layout picture beside this record (015_final.png) is the ECO level's
final database, the same picture as run 014's, since the 44 new cells sit
in free sites among the base's.

Sign-off
--------

The base (``signoff run signoff/rxeq.toml --out build/signoff/rxeq
--record``)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  equiv        6 of 6 items passed, 184 s
    PASS  slack        42 of 42 items passed, 311 s
    PASS  lvs          10 of 10 items passed, 1093 s
    PASS  drc          3 of 3 items passed, 2095 s
            note: density was not checked
    PASS  faults       2 of 2 items passed, 39 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxeq: 31 passed; not applicable: frozen, levels, record

The ECO level (``signoff run signoff/rxeq_eco.toml --out
build/signoff/rxeq_eco --record``)::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  rebuilt      13 of 13 items passed, 1 s
    PASS  bench        16 of 16 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 206 s
    PASS  equiv        6 of 6 items passed, 240 s
    PASS  mutants      8 of 8 items passed, 296 s
    PASS  slack        42 of 42 items passed, 374 s
    PASS  gatesim      24 of 24 items passed, 438 s
    PASS  frozen       6 of 6 items passed, 462 s
    PASS  lvs          10 of 10 items passed, 1250 s
    PASS  drc          3 of 3 items passed, 2279 s
            note: density was not checked
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rxeq_eco: 31 passed; not applicable: levels, faults, record

Both runs wrote runs/signoff.csv with --record, and the file came out
equal to the committed one, so the release commit is the run's commit.

.. list-table:: Release 1.2 against release 1.1
   :header-rows: 1

   * - Figure
     - Release 1.1, base (this run)
     - Release 1.2, ECO level (this run)
   * - setup, func, ss / tt / ff
     - +0.606 / +1.784 / +2.194 ns
     - +0.606 / +1.784 / +2.194 ns (the same path, scan_in[2])
   * - hold, func, ss / tt / ff (removal at ss)
     - +0.210 / +0.090 / +0.052 ns (+0.168)
     - +0.210 / +0.090 / +0.052 ns (+0.168)
   * - shift setup / hold
     - +8.946 / +0.052 ns
     - +8.946 / +0.052 ns
   * - output hold at ff
     - +0.268 ns (s_axi_bvalid)
     - +0.241 ns (s_axi_bresp[1])
   * - mutants, all / control
     - 29 of 30 / 20 of 20 (base draw)
     - 28 of 30 / 19 of 20 (the ECO's draw, held to the top)
   * - coverage, lines / branches
     - 100% / 99.57% (590 lines, 229 of 230 branches)
     - 100% / 99.57% (602 lines, 231 of 232 branches)
   * - core_clk insertion and skew, ss (project check)
     - 3.288 / 0.577 ns over 7,726 registers
     - 3.288 / 0.577 ns over 7,729 registers
   * - core_clk insertion and skew, ff (project check)
     - 1.227 / 0.229 ns
     - 1.227 / 0.229 ns
   * - capture order, tightest margin ss / ff (project check)
     - +0.392 / +0.097 ns
     - +0.392 / +0.097 ns
   * - hold cells
     - 80, 0.11%
     - 80, 0.11% (800.8 of 712,731 um2)
   * - SRAM inputs over 0.15 ns
     - 0 of 1,212 (worst 0.126 ns)
     - 0 of 1,212 (worst 0.126 ns)
   * - scan shift
     - 9 chains, 8,573 flops
     - 9 chains, 8,576 flops, against the ECO's own chain report
   * - power at the workload (clock)
     - 140.19 mW (28.21)
     - 140.20 mW (28.21)
   * - cell area
     - 712,466 um2
     - 712,731 um2
   * - IR drop
     - 0.449% (8.08 mV)
     - 0.449% (8.08 mV)
   * - DRC, LVS, antennas
     - 0, clean, 0
     - 0, clean, 0
   * - frozen: cells added, removed, moved, resized; nets rerouted
     - 
     - 44, 4, 0, 0; 100 (goals 44, 4, 0, 0 and at most 100)

Release bars
------------

``signoff run --release`` ran at 88083f9 in the same clone on both levels,
each with an output folder of its own, once that level's sign-off had
ended::

    signoff run signoff/rxeq.toml --release --out build/signoff/rxeq-release
    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       2 of 2 items passed, 48 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rxeq: 32 passed; not applicable: frozen, levels

    signoff run signoff/rxeq_eco.toml --release --out build/signoff/rxeq_eco-release
    PASS  drc          3 of 3 items passed, 2306 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS rxeq_eco: 32 passed; not applicable: levels, faults

The base's release run took 38 min (09:25 to 10:03) and the ECO level's
39 min (10:02 to 10:41). Release 1.2 is commit 88083f9.

DRC density by hand
-------------------

Sign-off's DRC does not run the kit's density rules. We ran the kit's
KLayout density deck (met_min_ca_density, as shipped, with its text taken
out of the macro wrapper) on both GDS files of this run, one KLayout
process each (2.5 min). It checks each layer's clear area over the block's
boundary against a minimum and found no violation. Each layer's clear area
(1 minus the drawn and fill density):

.. list-table::
   :header-rows: 1

   * - Layer
     - Minimum
     - Base
     - ECO level
   * - li1
     - 0.40
     - 0.8465
     - 0.8465
   * - met1
     - 0.40
     - 0.7875
     - 0.7875
   * - met2
     - 0.40
     - 0.9005
     - 0.9005
   * - met3
     - 0.40
     - 0.9418
     - 0.9418
   * - met4
     - 0.40
     - 0.9138
     - 0.9138
   * - met5
     - 0.24
     - 0.9111
     - 0.9111

This is a measurement, not a project check, and no bad input was tried on
it. The deck has no minimum-density rule, and a minimum density over
windows is not checked by anything in the project.

Not done here
-------------

- The ECO level's build did not run beside the base's sign-off, as the
  Makefile meant it to (above).
- DRC density stays out of sign-off; the kit's density deck was run by hand
  only.
- The weaknesses listed at run 014 stand: 25 router-moved neighbour nets
  counted in nets rerouted, three survivors of the ECO's mutant draw that
  no legal stimulus reaches, response tests on the netlists only from the
  bench's random and all-ones starts, and afe_rst_n's not touching the
  responses resting on the hold checks.
