Project checks on bad inputs
============================

Each project check was run once on an input that must fail it, to show that
it fails, and once where it cannot run, to show that it does not pass
silently. Exit status 1 is a miss and 2 a check that could not run. The
runs below used the final database of run 005 (``build/rxeq/6_final.odb``)
with placement parasitics (``--estimate``), since that database's own SPEF
does not load (its scan enable nets share their names with cells).

Clock checks
------------

``scripts/clock_checks.py`` with a capture pattern that names no register,
with the insertion target tightened to 1.0 ns, with a group that names no
SRAM, with a missing database, with a 20 s time-out and with a SPEF that
warns on reading:

.. code-block:: text

   clock_checks: ERROR capture patterns that match no register: hist0 lane[0].mac.cap_x_updated[*]_reg
   exit status 2
   clock_targets fast: FAIL insertion 1.723 ns (max 1.0), skew 0.462 ns (max 0.7) ...
   exit status 1
   Error: clock_arrivals.tcl, 189 clock_arrivals: group coef3 names lane[3].mac.coef_rom.macro, which is not one SRAM
   exit status 2
   clock_checks: ERROR database build/rxeq/7_missing.odb not found
   exit status 2
   clock_checks: ERROR slow: openroad timed out after 20 s
   exit status 2
   clock_checks: ERROR slow: 1000 warnings reading build/rxeq/6_final.spef ...
   exit status 2

Schedule tables with a pin in two groups, an unknown pin, a macro pin in no
group, a pin twice in one group, an empty pins cell and the old header each
stop the check with exit status 2 before any timing session, for example:

.. code-block:: text

   line 4: lane[0].mac.hist_ram.macro/clk0 is in group history0 (line 3) and in group update0
   lane[0].mac.hist_ram.macro has clock pins in no group: clk0

On the run 005 database itself, which has no schedule built, the check
failed as it should: insertion 4.478 ns and skew 1.291 ns at ss
(clock_targets), capture order short by up to 0.321 ns at ss and 0.163 ns
at ff (capture_order), and offsets off their intended values
(skew_schedule).

Hold-buffer share
-----------------

``scripts/hold_share.py`` with the target tightened to 0.5%, with the hold
cells renamed, with a truncated database, with a missing database, with a
3 s time-out and without openroad on the path:

.. code-block:: text

   hold_buffer_share: 563 hold cells with 5693.0 um2 of 701390.2 um2, 0.81% (under 0.5%)
   FAIL hold_buffer_share
   exit status 1
   hold_share: ERROR no hold repair cells (names matching ^(hold[0-9]+|reset_sync_delay)$) in .../renamed.odb
   exit status 2
   hold_share: ERROR openroad exit code 1 ... [ERROR ORD-0054] odb file ... is invalid
   exit status 2
   hold_share: ERROR ... not found
   exit status 2
   hold_share: ERROR openroad timed out after 3 s
   exit status 2
   hold_share: ERROR openroad not found on PATH
   exit status 2

The same script passed on the run 005 database at 0.81% (563 cells,
5,693 um2 of 701,390 um2), equal to the flow's own figure. The ECO no longer
adds the reset delay cell, so the names are now ``hold`` and a number only.

Four-state check
----------------

``scripts/four_state.py`` with the AXI slave's reset of s_axi_bvalid taken
out of a copy of the RTL (``--replace``), and with a replacement file that
does not exist:

.. code-block:: text

   four_state: FAIL: 2 errors (log .../four_state/run.log)
     FOUR_STATE FAIL: s_axi_bvalid unknown at 507.0 ns (core_clk falling edge)
   exit status 1
   four_state: FAIL: .../missing.sv does not exist

Earlier checks
--------------

The floorplan check was seen to fail on a moved macro when it was written
(run 003).

Scan shift check
----------------

``scripts/scan_shift.py`` on a copy of the placed database of the current
flow in which the first flop of chain 8 (``afe_fifo.capture_q[6]_reg``)
takes its scan input from afe_q[6] instead of scan_in[8]:

.. code-block:: text

   SCAN FAIL: chain 8 bit 4 of 527 is 0, expected 1
   SCAN FAIL: chain 8 bit 7 of 527 is 0, expected 1
   chain 8: 266 bits wrong
   SCAN FAIL: 266 errors
   exit status 1
