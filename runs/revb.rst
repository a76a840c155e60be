Revision B ECO
==============

Revision B moves the output stream (``m_axis_tvalid``, ``m_axis_tready``,
``m_axis_tlast``, ``m_axis_tuser[16:0]``, ``m_axis_tdata[127:0]``) from the
east edge to the east half of the north edge, and tightens the input stream's
input delay to 385 ps and the output stream's output delay to 370 ps. It was
run with ``make revb THREADS=6`` on revision A's routed database (commit
76bbbb5 with the revision B files in the working tree), then ``make revb-eq``,
``make revb-views``, ``make revb-check-clocks``, ``make revb-check-targets``
and the sign-off command on the checks that the layout decides.

Cause
-----

With revision B's constraints, revision A's layout still met timing, but its
worst path moved to the output ports. The ``m_axis_tuser`` registers sit near
the scheduler, about 150 um from the east pins, behind an INVx1 that drives
the long wire:

.. code-block:: text

   m_axis_tuser[8] (output)              594.5  571.1   23.4 (MET)
   rebuffer6070/Y (INVx1_ASAP7_75t_L)    142.5 ps slew, 73.5 ps

Moving the pins to the north edge, with the port buffers left at the east
edge, gave -84.9 ps of setup slack at SS on placement estimates, and -1.8 ns of
TNS.

Fix
---

``eco/revb.tcl`` places the 148 pins on M5 at a 0.432 um pitch from x =
198.8 um to 262.3 um, in revision A's order (``tvalid`` westmost,
``tdata[127]`` eastmost). It moves each port buffer under its pin, to the
top of the center band just south of the north bank row, so that each port
wire crosses the macros on M5 to M7. Every other cell and net is marked
dont-touch during repair, so repair can only buffer the stream paths' nets
and resize their port buffers. The clock tree, the registers and every other
path keep revision A's cells and places. Only the new and moved cells are
legalized, and only the nets whose pins changed are rerouted. No register
moved, so no flop changed its leaf clock buffer. The input stream needed
nothing, because its ports kept 104.8 ps of setup slack at 385 ps.

Lines from the ECO and the router:

.. code-block:: text

   ECO pins moved, estimated, ss corner: setup slack -84.9 ps, TNS -1802.1 ps, hold slack 11.2 ps
   ECO repaired, estimated, ss corner: setup slack 24.4 ps, TNS 0.0 ps, hold slack 11.2 ps
   ECO: 48 cells added, 148 moved, 105 resized, 0 removed
   ECO: rerouting 344 nets
   ECO: detailed route, 0 violations
   ECO routed, extracted, ss corner: setup slack 26.5 ps, TNS 0.0 ps, hold slack 14.3 ps
   ECO routed, extracted, ff corner: setup slack 186.4 ps, TNS 0.0 ps, hold slack 5.2 ps

The ECO, the two timing reports and the GDS merge take about a minute on six
threads.

Results
-------

Router figures come from the router's extraction with the revision B
constraints unless the row says otherwise. Sign-off figures come from the
sign-off command's own extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A, its own constraints
     - Revision A, revision B constraints
     - Revision B
   * - Setup WNS at SS, func
     - +26.5 ps
     - +23.4 ps
     - +26.5 ps
   * - Hold WNS at FF, func and shift
     - +5.2 ps
     - +5.2 ps
     - +5.2 ps
   * - Output stream data, setup at SS
     - +97.4 ps
     - +23.4 ps
     - +27.3 ps
   * - ``m_axis_tready`` to its loads, setup at SS
     - +103.1 ps
     - +103.1 ps
     - +62.2 ps
   * - Input stream data, setup at SS
     - +193.8 ps
     - +104.8 ps
     - +104.8 ps
   * - Stream ports, hold at FF
     - +6.9 ps
     - +6.9 ps
     - +6.9 ps
   * - Sign-off setup at SS and hold at FF, func
     - +30.9 ps, +4.9 ps
     - not run
     - +30.9 ps, +5.3 ps
   * - ``clk`` insertion and skew at SS
     - 257.8 to 292.2 ps, 34.4 ps
     - same layout
     - 257.8 to 292.1 ps, 34.4 ps
   * - Router violations
     - 0
     - same layout
     - 0
   * - Cells added or moved
     - n/a
     - n/a
     - 48 added, 148 moved (105 of them resized)
   * - Wire length
     - 747,070 um
     - same layout
     - 758,756 um

The sign-off command was run as ``signoff run
signoff/descan_resampler_revb.toml --only
frozen,slack,sdc,clocks,electrical,routing,placement``, and every check
passed:

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  frozen       8 of 8 items passed
           note: placement: frozen.except allows 148 changes
           note: pins: frozen.except allows 148 changes
           note: pin_order: frozen.except allows 148 changes
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       16 of 16 items passed
   PASS  sdc          21 of 21 items passed
   SIGNOFF PARTIAL descan_resampler_revb (not signed off): 7 passed

The frozen check found no change to the ports, the logic, the clock tree or
the outline, and the only moved cells and pins were those that the
configuration lists. The equivalence checker proved the revision B netlist
equal to the unchanged RTL in 19 s:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
   with registers free (not paired one to one), assuming inputs held at constants: scan_en=0,
   test_mode=0; the run starts from a reset, no tick of any clock counted: rst_n=0, presetn=0

The first attempt was refused, because the routed netlist holds RVT cells and
the equivalence rule then read only the LVT and SLVT libraries. Without the
synthesis stages as hints, the checker gave no answer within its budget
(12 minutes, and again 11 minutes with both resets named), so
``make revb-eq`` passes them. ``make revb-check-clocks`` and
``make revb-check-targets`` passed (SLVT 17.46% of cells).

Whole sign-off
--------------

The whole sign-off of revision B then ran as ``make revb-signoff
SIGNOFF_ARGS=--record`` on the inputs of commit 62a427c (the ECO at
8 threads, with the check of the frozen exceptions; figures as above), every
check, both modes, every corner, in 27 minutes:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 100 s
   PASS  coverage     3 of 3 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 352 s
   PASS  mutants      2 of 2 items passed, 373 s
   PASS  crossings    9 of 9 items passed, 500 s
   PASS  frozen       8 of 8 items passed, 528 s
   PASS  slack        36 of 36 items passed, 790 s
   PASS  lvs          7 of 7 items passed, 845 s
   PASS  gatesim      18 of 18 items passed, 877 s
   PASS  rtl          7 of 7 items passed, 1072 s
   PASS  drc          3 of 3 items passed, 1127 s
   PASS  power        4 of 4 items passed, 1222 s
   PASS  clocks       16 of 16 items passed, 1567 s
   PASS  sdc          21 of 21 items passed, 1568 s
   PASS  ir           2 of 2 items passed, 1620 s
   PASS  routing      6 of 6 items passed, 1638 s
   figures: cell_area_um2=12392 wire_length_um=7.5876e+05 power_mw=167.8 period_ns=0.7407
            setup_slack_ns=0.030899 hold_slack_ns=0.005277 frame_cycles_at_8_lanes=8264.2
   SIGNOFF PASS descan_resampler_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The other checks (lock, size, structure, design, placement, grid, macros,
parasitics, electrical, corners, constrained, exceptions, goals) passed as
well; the full list is in the run's log. Its figures stand under
``descan_resampler_revb`` in ``runs/signoff.csv``: 76,894 cells placed,
IR drop 1.95%, clk arrival 259.2 ps and skew 29.5 ps at SS, 0 router
violations and 0 DRC markers. The same run's notes list the gaps of
revision A's run (22 compare points of the sign-off equivalence on random
cycles, three surviving mutants, SRAM paths on the typical view).

``make revb-scan-shift`` shifted all 16 chains of the revision B netlist
(16 passed, 0 failed), and ``make revb-picture`` drew
``runs/layout_rev_b.png``. The pictures below are redrawn from the layout of
release 1.0 (``release_1_0.rst``), whose ECO made the same moves.

.. image:: layout_rev_b.png
   :alt: Revision B floorplan with the output stream on the east half of the north edge

.. image:: layout_rev_b_routing.png
   :alt: Revision B, every signal wire

Not checked
-----------

Paths through the SRAMs rest on their typical timing view and are
estimates, as in revision A.
