Port buffers
============

Commit c6faa4b (six lanes) fixed the three findings of the first sign-off
run on the layout: the scan-enable buffers now carry names of their own,
``buffer_ports`` buffers every switching port after the scan chains are
stitched, and the scan ports have budgets in both modes. The flow from
synthesis to views took 2 minutes 30 seconds on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - first_layout (6 lanes)
     - port_buffers
   * - Global route, before repair
     - +3.5 ps setup, -0.1 ps hold
     - -9.3 ps setup, -3.6 ps hold
   * - Routed setup WNS at SS (router)
     - +22.1 ps
     - +26.5 ps
   * - Routed hold WNS at FF (router)
     - +8.8 ps
     - +5.2 ps
   * - Router violations
     - 0
     - 0
   * - Cells without fill
     - 78,389
     - 76,846
   * - SLVT share of cells
     - 7.4%
     - 17.4%
   * - clk insertion at SS, TT, FF
     - 256 to 287 ps at SS
     - 258 to 292, 207 to 231, 178 to 202 ps
   * - clk skew at SS, TT, FF
     - 31.5 ps at SS
     - 34.4, 23.3, 23.1 ps
   * - Sign-off electrical
     - FAIL, 42 unbuffered ports
     - PASS
   * - Sign-off setup and hold slack
     - not judged
     - +30.9 ps and +4.9 ps

The sign-off command then passed every check that does not need the bench
(``--only`` with size, equiv, rtl, structure, crossings, placement, macros,
grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks,
electrical, sdc, constrained and exceptions):

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 103 s
   PASS  crossings    9 of 9 items passed, 109 s
   PASS  lvs          7 of 7 items passed, 536 s
   PASS  slack        36 of 36 items passed, 592 s
   PASS  routing      6 of 6 items passed, 963 s
   PASS  drc          3 of 3 items passed, 1140 s
   figures: synth_cells=63187 die_area_um2=44260 core_area_um2=42025 cell_area_um2=12388
            wire_length_um=7.4707e+05 period_ns=0.7407 setup_slack_ns=0.030898 hold_slack_ns=0.004865
   SIGNOFF PARTIAL descan_resampler (not signed off): 19 passed; not applicable: antenna

The repair that the port buffers set off moved more cells to SLVT, which
stays well inside the 25% limit. The clock-path slew reaches 95 ps at one
leaf buffer's input at SS. The SDC sets no clock-path slew limit, and the
sign-off command's own limit on clock pins (60 ps at the typical corner)
is met at every register, at most 39.6 ps at SS.

In a separate run on the same commit, the bench, lock, design and coverage
checks passed and the mutant check caught 25 of 30 mutants over all modules
(83.3%, bar 85%) while passing the control-logic bar. Not checked here:
power, IR drop and gate-level simulation, which the whole run covers.
