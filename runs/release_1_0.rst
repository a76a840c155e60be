Release 1.0
===========

Release 1.0 hands both revisions to chip integration: revision A, the full
flow, and revision B, the I/O ECO on revision A's routed database. This
record lists what changed between the signed-off layouts of the earlier
runs (``signoff_rev_a``, ``revb``) and the release, with the run or test
that showed each change, and then the release run itself.

Changes before the release
--------------------------

Layout tool commands and options
   ``flow/cts.tcl`` and ``flow/route.tcl`` called three commands that
   OpenROAD does not have (a clock measure, a per-net layer range and a
   repair round on extracted wires), and several scripts passed options
   that only the layout tool takes (timer extraction, routing time limit,
   tree skew bound, in-place ECO repair). The measure became OpenSTA's
   ``report_clock_skew``, and the others moved into hooks under
   ``tools/hooks``. ``make check-commands`` now lists every call outside
   ``tools/`` and fails on any command or literal option that OpenROAD's
   usage lacks (4,313 calls in 26 files, PASS). Revision A rebuilt from
   scratch with each change gave a DEF equal, line for line after the
   header, to the one before it, and revision B's ECO on it did too.

Port buffer names
   ``flow/place.tcl`` names each port buffer ``portbuf_<port>`` when it is
   inserted, and ``eco/revb.tcl`` and revision B's frozen exceptions
   (``portbuf_m_axis_*``) find the stream's buffers by that name. The first
   whole sign-off run with the new names (commit e91731c, in a clean clone)
   failed ``electrical``:

   .. code-block:: text

      FAIL  electrical   12 of 13 items passed, 771 s
              fail port_buffers: 39 ports meet logic with no buffer or pad between:
              paddr[0], paddr[10], paddr[11], paddr[1], paddr[2] and 34 more

   Repair had taken out 45 port buffers of the APB and reset inputs, which
   gained no slack, once their names no longer marked them as port
   buffers. ``flow/place.tcl`` now holds each named buffer with
   ``dont_touch``, so repair can neither remove nor resize it. All 411 stay
   (``scan_en`` and ``test_mode``, under case analysis, had none before
   either). The held buffers change the rest of the repair, so the layout
   moved. The table compares the layout of the earlier runs with the
   release run.

   .. list-table::
      :header-rows: 1

      * - Figure
        - Earlier runs (numbered buffers)
        - Release run (named, held buffers)
      * - Revision A setup slack at SS, sign-off
        - +30.9 ps
        - +18.7 ps
      * - Revision A hold slack, sign-off
        - +4.9 ps
        - +5.9 ps
      * - Revision A ``clk`` skew, sign-off
        - 29.5 ps
        - 29.0 ps
      * - Revision B setup slack at SS, sign-off
        - +30.9 ps
        - +18.7 ps (inside revision A's logic)
      * - Router's routed slack at SS / hold at FF, revision A
        - +26.5 / +5.2 ps
        - +9.8 / +6.2 ps
      * - Cells, revision A
        - 76,846
        - 76,902

   The setup margin at SS shrank: the router's worst path is now inside a bilinear
   lane (``g_lane[5].u_lane.vertical_rows[65]`` to ``result[15]``), where
   repair made other choices, not at a port. Revision B's stream outputs
   keep 21.0 ps at SS in the port report.

make signoff and CI
   ``make signoff`` builds revision A, runs the revision B ECO on it,
   builds the hand-off views of both, runs the project's checks on both
   and the sign-off command on both configurations, and fails unless both
   give SIGNOFF PASS. CI runs the ECO with its equivalence, clock, target,
   port and view checks.

Surviving mutants
   Each of the three mutants that survive the sign-off bench is caught by a
   project check that looks inside the design: the clock-gate check of
   ``make reset-x``, the discard proof (``make discard-proof``, SBY) and
   the slot-claim check (``make slot-claims``). ``make survivors`` plants
   each in a copy of the RTL (3 of 3 caught). The sign-off bench still
   catches 27 of 30, because it reads the ports only. The interface
   document now specifies which outputs are known after reset:
   ``m_axis_tdata`` and ``m_axis_tuser[16:1]`` are not, every other output
   is.

Layout pictures
   The README's picture shows the SRAMs, the standard-cell area, the pins
   by interface and the clock trunk and tree. The router's picture of all
   wires is kept beside it (``layout_rev_a_routing.png``,
   ``layout_rev_b_routing.png``).

Hand-off views
   ``make views`` and ``make revb-views`` write each revision's GDS, LEF,
   Liberty at SS, TT and FF, netlist, SPEF and both modes' SDC to
   ``build/handoff/rev_a`` and ``build/handoff/rev_b``. ``make
   check-views`` and ``make revb-check-views`` check them (pins against
   the pin plan and the routed DEF, model ports against the netlist,
   clock-to-output against OpenSTA's routed timing). The layout tool's
   timing models left out the constraints' derate, which made their
   clock-to-output about 23 ps optimistic at SS. The view script scales
   those arcs by the derate, and in the release run the check held them
   within 1.3 ps of routed timing.

Release run
-----------

The release ran in a clean clone of commit d3be287, with ``build`` a link to
an empty folder, 8 threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record     84 minutes, exit 0
   make release THREADS=8                           52 minutes, exit 0

``make signoff`` built revision A from synthesis to GDS, ran the revision B
ECO on it, built the hand-off views of both, ran every project check of
both (self-test 23 of 23 caught, scan shift 16 of 16 chains in each
revision, equivalence of each routed netlist with the RTL proven, clock,
target, port and view checks passed) and then the sign-off command on each
configuration. ``--record`` renewed ``runs/signoff.csv``, since the layout
had moved. The lines of the sign-off logs:

.. code-block:: text

   SIGNOFF PASS descan_resampler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS descan_resampler_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make release`` then ran ``signoff run --release`` on both configurations,
on the same build, with the record check against the renewed file:

.. code-block:: text

   SIGNOFF PASS descan_resampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS descan_resampler_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed (each configuration)

Figures of the release run
^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
   * - Setup slack at SS, ``func``
     - +18.7 ps
     - +18.7 ps
   * - Hold slack, worst corner
     - +5.9 ps
     - +6.0 ps
   * - ``clk`` mean arrival at SS, skew (sign-off)
     - 261.4 ps, 29.0 ps
     - 261.4 ps, 28.9 ps
   * - ``clk`` insertion, skew, every mode and corner (clock report)
     - up to 298.3 ps, 30.7 ps
     - up to 298.2 ps, 30.6 ps
   * - Cells, SLVT share
     - 76,902, 9.78%
     - 76,950, 9.63%
   * - Utilization after routing
     - 59.7%
     - 59.7%
   * - Power on the workload at TT (*estimate*)
     - 166.3 mW
     - 166.4 mW
   * - Static IR drop (*estimate*)
     - 2.03%
     - 2.03%
   * - Router and DRC violations
     - 0, 0
     - 0, 0
   * - ECO cells added or moved
     - n/a
     - 196 (limit 2,500)

Sign-off's notes, the same in both configurations: paths through the SRAM
are estimates (typical view only); the equivalence check leaves 22 of
46,022 compare points to 20,000 random cycles; DRC ran on 92 of the die's
459 windows; the SRAMs are black boxes in DRC and LVS, and ASAP7 has no LVS
deck, so metal and vias were traced to the cells' pins. Coverage was 99.5%
of lines and 99.3% of branches, and the mutant check caught 27 of 30.

.. image:: layout_rev_a_routing.png
   :alt: Revision A, every signal wire

.. image:: layout_rev_b.png
   :alt: Revision B floorplan with the output stream on the north edge

.. image:: layout_rev_b_routing.png
   :alt: Revision B, every signal wire
