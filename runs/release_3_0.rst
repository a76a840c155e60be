Release 3.0
===========

Release 3.0 is revision D (``descan_resampler_revd``), the 1.5 GHz speed
grade of the slice: revision C's function, RTL and interface, laid out anew
from synthesis at a clk period of 0.6666 ns on fix B1's ports, pins, pin
order and outline, within the same 135 mW (*Descan resampler
specification*, change record, Release 3.0). Revision C, release 2.0, stays
the 1.35 GHz speed grade and is signed off in the same checkout
(``make signoff-2.0``, ``make release-2.0``).

The run
-------

A clean clone of commit 3ce15ea, with ``build/`` an empty folder, took
``make signoff SIGNOFF_ARGS=--record`` and then ``make release``, on 8
threads, beside a CI run on the same machine. ``make signoff`` built fix
B1 (revision A, the revision B ECO and the fix), because the pin view check
and the sign-off's frozen pins start from B1's routed DEF. It then built
revision D from synthesis with its views, ran its 17 project checks, the
macro clock test on its routed netlist and the RTL's own tests, and ran the
sign-off command on ``signoff/descan_resampler_revd.toml``:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 379 s
   PASS  slack        36 of 36 items passed, 610 s
   PASS  power        4 of 4 items passed, 1177 s
   PASS  ir           2 of 2 items passed, 1521 s
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS descan_resampler_revd: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make release`` then ran the sign-off command with ``--release`` on the
same build:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS descan_resampler_revd: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both took 99.5 minutes together, with ``make signoff-2.0`` starting beside
``make release`` once ``make signoff`` had finished. Revision D's routed
DEF equals that of the build recorded in ``runs/revd.rst`` (commit 628d976)
byte for byte.

The breakdown of that run's power by unit and kind was written into
``runs/power_rev_d.rst``, and its self-test caught its planted faults.

In the same checkout, after ``make signoff``, ``make signoff-2.0`` rebuilt
revision C from synthesis with its project checks and gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 391 s
   PASS  slack        36 of 36 items passed, 647 s
   PASS  power        4 of 4 items passed, 1208 s
   PASS  ir           2 of 2 items passed, 1560 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS descan_resampler_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

Revision C's routed DEF and netlist equal release 2.0's byte for byte, and
its record check matched release 2.0's 18 figures. ``make release-2.0``
then gave:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS descan_resampler_revc: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two took 82 minutes, beside ``make release``.

Revision D beside revision C
----------------------------

Both columns come from the release 3.0 checkout: revision C from
``make signoff-2.0`` at its own 1.35 GHz and revision B's stream budgets,
revision D from ``make signoff`` at 1.5 GHz and its own budgets. Setup is
at SS and hold at FF. The power, the IR drop and the paths through the
SRAMs rest on the SRAM's typical view and are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Revision C (release 2.0)
     - Revision D
     - Source
   * - clk at SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty
     - setup slack >= 0 at 1.35 GHz (C), 1.5 GHz (D)
     - +28.0 ps
     - +17.2 ps
     - sign-off
   * - Hold at FF, func / shift mode, 8 ps hold uncertainty
     - hold slack >= 0
     - +9.2 / +9.2 ps
     - +5.2 / +5.2 ps
     - sign-off
   * - s_axis data in, setup / hold slack
     - C: input 385 ps, D: input 347 ps
     - +74.9 / +14.0 ps
     - +59.7 / +18.9 ps
     - port report
   * - s_axis_tready out, setup / hold slack
     - C: output 296 ps, D: output 267 ps
     - +211.4 / +52.3 ps
     - +165.5 / +56.7 ps
     - port report
   * - m_axis data out, setup / hold slack
     - C: output 370 ps, D: output 334 ps
     - +87.3 / +41.6 ps
     - +56.3 / +35.0 ps
     - port report
   * - m_axis_tready in, setup / hold slack
     - C: input 296 ps, D: input 267 ps
     - +76.8 / +32.6 ps
     - +49.7 / +35.8 ps
     - port report
   * - APB in, setup / hold slack
     - input 2.25 ns
     - +1901.3 / +22.3 ps
     - +1947.8 / +33.5 ps
     - port report
   * - APB out, setup / hold slack
     - output 2.25 ns
     - +2277.6 / +63.1 ps
     - +2120.2 / +72.0 ps
     - port report
   * - pclk 200 MHz, asynchronous
     - timed, crossings synchronized
     - pass
     - pass
     - sign-off slack, crossings
   * - clk insertion from the pin, every mode and corner
     - <= 380 ps
     - 310.6 ps
     - 313.3 ps
     - clock report
   * - clk skew, every mode and corner
     - <= 60 ps
     - 31.6 ps
     - 38.1 ps
     - clock report
   * - SRAM clock pins at SS: insertion, slew
     - within the tree's limits
     - 298.4 to 310.6 ps, slew up to 53.4 ps
     - 281.6 to 304.2 ps, slew up to 28.4 ps
     - clock report
   * - Clock-path transition, every tree pin, mode and corner
     - <= 60 ps in revision D's constraints
     - 88.4 ps (no limit set)
     - 54.7 ps
     - clock report
   * - Scan shift mode at 100 MHz
     - setup and hold met
     - +5698.6 / +9.2 ps
     - +5685.0 / +5.2 ps
     - sign-off
   * - Full scan
     - every flop but the reset synchronizers on a chain
     - 16 chains shift
     - 16 chains shift
     - scan shift
   * - Clock gating throughout
     - SRAM read registers gated
     - 314 gates, 89.5% of registers
     - 314 gates, 89.5% of registers
     - design targets
   * - SLVT share of cells
     - <= 25%
     - 8.65%, 8.58% with spares
     - 11.40%, 11.24% with spares
     - design targets
   * - Spare cells for metal-only fixes
     - complete clusters, every row point within 30 um
     - 113 clusters, 2,034 cells, within 27.8 um
     - 122 clusters, 2,196 cells, within 27.9 um
     - spare report
   * - Outline 1.6:1, 56% starting utilization, fixed at RTL freeze
     - 266.112 x 166.320 um
     - 266.112 x 166.320 um, 56.12%
     - 266.112 x 166.320 um, 56.25%
     - sign-off, floorplan check
   * - Signal layers
     - M1 to M7
     - M8 0 um, M9 0 um
     - M8 0 um, M9 0 um
     - sign-off
   * - Static IR drop per rail, 2.0 mW per SRAM
     - <= 3%
     - 1.32% (estimate)
     - 1.67% (estimate)
     - sign-off
   * - Throughput, cycles a frame
     - <= 11,700 at 8 lanes, scaled by the lane count
     - 11019 at 6 lanes (limit 15,600), 8264 scaled to 8
     - 11019 at 6 lanes (limit 15,600), 8264 scaled to 8
     - sign-off bench
   * - Power on the workload at TT, at the signed-off clock
     - <= 135 mW
     - 119.51 mW at 1.35 GHz (estimate)
     - 128.47 mW at 1.5 GHz (estimate)
     - sign-off power
   * - Power with the SRAM bus pins that sign-off does not count
     - 
     - 120.51 mW (+1.00)
     - 129.58 mW (+1.11)
     - power breakdown
   * - Power: SRAM macros, 2.0 mW each included
     - 
     - 59.76 mW
     - 62.07 mW
     - sign-off power
   * - Power: clock tree
     - 
     - 16.27 mW
     - 17.71 mW
     - sign-off power
   * - Power: registers
     - 
     - 22.49 mW
     - 25.32 mW
     - sign-off power
   * - Power: combinational logic
     - 
     - 21.00 mW
     - 23.37 mW
     - sign-off power
   * - Power: leakage
     - 
     - 2.49 mW
     - 2.53 mW
     - sign-off power
   * - Energy of the workload run
     - 
     - 3100 nJ in 25942 ns
     - 3006 nJ in 23402 ns
     - sign-off power
   * - Cells, placed standard-cell utilization
     - <= 150,000
     - 83188, 61.3%
     - 79808, 60.8%
     - sign-off
   * - Hold buffers
     - 
     - 8,644
     - 4,515
     - hold buffer report
   * - Grant to output register, output ready
     - <= 10 cycles
     - 10 cycles
     - 10 cycles
     - grant latency check
   * - Frozen ports, pins, pin order and outline
     - fix B1's
     - pass
     - pass
     - sign-off frozen
   * - Sign-off
     - SIGNOFF PASS
     - PASS
     - PASS
     - sign-off

Release 1.2
-----------

``make signoff-1.2`` ran as a whole in a clone of its own of commit d695825,
beside the revision D work on the same machine, in 157 minutes: it rebuilt
revisions A and B, checked them against release 1.1's checksums, made both
fixes with their checks and gave SIGNOFF PASS on fix A1 (30 passed) and
fix B1 (30 passed). It did not run in the release 3.0 checkout itself,
for lack of machine time beside the release runs. The layouts are the
same: revisions A and B and fix B1, which the release 3.0 run built, equal
that run's byte for byte (DEF checksums), and fix A1, which the CI run of commit 4dceb7e built, equals it too.

Findings of the read of release 2.0
-----------------------------------

#. The conflict counter's surviving mutant (bit 12 taken as 0 in the full
   count) is case ``conflict_full`` of ``make survivors``, which runs the
   counter proof on the mutant copy and sees it fail.
#. Hold buffers: 8,644 in revision C, 4,515 in revision D, where the scan
   chains are ordered by clock gate; those on scan inputs fell from 4,464
   to 518 and their area from 705.8 to 394.0 um2 (``runs/revd.rst``,
   section Scan order and hold buffers).
#. The SRAM clock pins' slew is judged: revision D's constraints set a
   60 ps clock-path limit, and ``make revd-check-clocks`` fails on a tree
   pin over it or a clock without it. The SRAM pins reach 28.4 ps at SS.
#. The power goal is given with the SRAM bus pins that sign-off does not
   count added beside it (the table above).
#. Release 1.2: see above.
#. CI: a clean-clone CI run of commit 4dceb7e (later commits are
   documents and records) passed 50 of 50 steps in 110 minutes on 8
   threads, beside the release runs, within 120 minutes. The README lists
   its steps.
