Release 2.0
===========

Release 2.0 is revision C (``descan_resampler_revc``), a low-power respin of
the slice. Each SRAM macro is clocked only in the cycles in which it is
read or written (*Descan resampler specification*, change record), and the
slice is laid out anew from synthesis on fix B1's pins, pin order and
outline, with revision B's stream budgets. Revision C replaces B1 for the
next tapeout. Release 1.2 (fixes A1 and B1) stays buildable and signed off
in the same checkout (``make signoff-1.2``, ``make release-1.2``).

The run
-------

A clean clone of commit 034b44d, with ``build/`` an empty folder, took
``make signoff SIGNOFF_ARGS=--record`` and then ``make release``, on 8
threads, beside a CI run of the same commit on the same machine.
``make signoff`` built fix B1 (revision A, the revision B ECO, the check
against release 1.1's checksums and the fix), because the pin view check
and the sign-off's frozen pins start from B1's routed DEF. It then built
revision C from synthesis with its views, ran its 15 project checks, the
macro clock test on its routed netlist and the RTL's own tests, and ran the
sign-off command on ``signoff/descan_resampler_revc.toml``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 410 s
   PASS  slack        36 of 36 items passed, 683 s
   PASS  power        4 of 4 items passed, 1170 s
   PASS  ir           2 of 2 items passed, 1488 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS descan_resampler_revc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make release`` then ran the sign-off command with ``--release`` on the
same build:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS descan_resampler_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both took 85 minutes together. A CI run of the same commit, in a clone of
its own beside them, passed 47 of 47 steps in 81 minutes.

The breakdown of that run's power by unit and kind was written into
``runs/power_rev_c.rst``, and its self-test caught its five planted faults.

Revision C beside fix B1
------------------------

The B1 column is release 1.2's run (``make signoff`` in a clean clone of
commit d691128, ``runs/release_1_2.rst``). Setup is at SS and hold at FF.
The power, the IR drop and the paths through the SRAMs rest on the SRAM's
typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fix B1
     - Revision C
     - Source
   * - Setup slack at SS, hold slack at FF
     - +22.4 ps, +6.7 ps
     - +28.0 ps, +9.2 ps
     - sign-off
   * - Worst stream port, setup at SS (s_axis data in, budget 385 ps)
     - +85.2 ps (m_axis data out +40.7 ps)
     - +74.9 ps (m_axis data out +87.3 ps)
     - port report
   * - Worst APB port, setup at SS / hold at FF
     - +1940.7 / +23.6 ps
     - +1901.3 / +22.3 ps
     - port report
   * - ``clk`` skew and insertion, every mode and corner
     - 27.6 ps, 289.0 ps
     - 31.6 ps, 310.6 ps
     - clock report
   * - SRAM clock pins' insertion at SS / TT / FF
     - on the register tree
     - 298.4 to 310.6 / 237.1 to 246.0 / 204.2 to 212.3 ps
     - clock report
   * - SLVT share of cells (functional, all)
     - 9.76%, 9.65%
     - 8.65%, 8.58%
     - design targets
   * - Static IR drop, worst rail
     - 1.86%
     - 1.32% (9.2 mV)
     - sign-off
   * - Power on the workload at TT
     - 166.98 mW
     - 119.51 mW (goal 135 mW)
     - sign-off
   * - of which SRAMs (2.0 mW each included), clock tree, registers,
       combinational logic, leakage
     - 104.14, 16.02, 25.31, 21.52, 2.49 mW
     - 59.76, 16.27, 22.49, 21.00, 2.49 mW
     - sign-off
   * - Energy of the workload run (25,942 ns)
     - 4,332 nJ
     - 3,100 nJ
     - sign-off
   * - Cells placed, standard-cell utilization
     - 79,259, 60.4%
     - 83,188, 61.3%
     - sign-off
   * - Synthesized cells, clock gates, registers gated
     - 63,205, 263, 81.5%
     - 63,598, 314, 89.5%
     - synthesis, design targets
   * - Spare cells
     - 14 used, 111 of 113 clusters complete, 29.3 um
     - 113 clusters complete, 339 scan flops on the chains, 27.8 um
     - spare report
   * - Mutants caught by the sign-off bench
     - 27 of 30
     - 26 of 30
     - sign-off

Project checks
--------------

Every check of revision C passed in the run: the pin view against B1's
routed DEF, the LEF's outline and 417 pins against B1's byte for byte, the
floorplan, the clock report (skew 31.6 ps and insertion 310.6 ps at most),
the design targets (18 SRAM clock pins each driven by a gate of its own
within 5 um, 314 clock gates, SLVT 8.58%), the routed slack, the scan shift
through all 16 chains, the port report, the hand-off views, the spare
report, the lane paths, equivalence of the routed netlist with the RTL,
the counter test on the routed netlist, the early sign-off run and the
revision C self-test (8 of 8 planted faults caught). ``make macro-clocks``
on the routed netlist passed all nine bench runs and the modes bench. The
RTL's own tests passed: the reset, lane, discard, counter and slot-claim
tests, the node table test with its three planted faults, the macro clock
test with its seven, and the bank activity count.

Mutants
-------

The sign-off bench caught 26 of its 30 mutants (86.7%, the bar is 85%),
and all 20 control mutants. Release 1.2's run caught 27 of its 30. The
four survivors, each caught by a project check:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Caught by
   * - The output buffer's pixel gate of beat 0, column 0 not forced open
       in reset
     - ``make reset-x`` (case ``reset_gate`` of ``make survivors``)
   * - Bit 12 of ``CONFLICT_COUNT`` left out of the full count
     - ``make counter-proof``: the proof fails on a copy with this
       mutant (``conflict.held_full``), run by hand with the copy in place
       of release 1.1's register file
   * - The row writer's dead flag of column 0, entry 0 never set
     - ``make discard-proof`` (case ``discard``)
   * - A claim made whatever the slot's state
     - ``make slot-claims`` (case ``slot_claim``)

Only the counter mutant is new. The locked bench cannot change, and none
of these changes a value that its runs compare.

Release 1.2 in this checkout
----------------------------

On the same build, after ``make synth-fix``, the sign-off command ran on
fix B1's configuration, which now reads release 1.2's sources through
``rtl/release_1_2/design.json``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS descan_resampler_b1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Fix A1 was not made in this build. ``make signoff-1.2`` as a whole, which
makes and signs off both fixes, was not run.

What failed or was not checked
------------------------------

- The first release run, on commit 11261be, was stopped before its checks:
  that commit lacked the rule that builds fix B1's DEF for the pin view
  check in a clean checkout (added by commit 84fa537).
- The sign-off command noted that the layout's own constraints name
  ``constraints/func.sdc`` and ``constraints/shift.sdc`` while the
  configuration's modes use revision B's copies. The two differ only in
  the stream budgets, and the configuration's are the ones timed.
- The SRAM clock pins' slew (53.4 ps at SS) is printed by the clock report
  and judged by no check.
- DRC ran on 92 of the die's 459 windows, as the sign-off command draws
  them; the router's own check found no violation on the whole die.
- The sign-off command's RTL comparison rests 22 of 46,262 compare points
  (the coefficient interpolator's product register) on random cycles, as
  in earlier releases; its comparison with the synthesized netlist, and
  the project's equivalence run of the routed netlist, prove every point
  with ``scan_en`` and ``test_mode`` at 0. Crossings were not searched in
  ``shift`` mode.
