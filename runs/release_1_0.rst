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
   (``portbuf_m_axis_*``) find the stream's buffers by that name. The new
   names change the order in which repair visits cells, so the layout
   moved. The table compares the layout of the earlier runs with the
   rebuilt one (``signoff run --only slack,clocks`` on each revision).

   .. list-table::
      :header-rows: 1

      * - Figure
        - Before (numbered buffers)
        - After (named buffers)
      * - Revision A setup slack at SS, sign-off
        - +30.9 ps
        - +29.0 ps
      * - Revision A hold slack at FF, sign-off
        - +4.9 ps
        - +5.1 ps
      * - Revision A ``clk`` skew, sign-off
        - 29.5 ps
        - 23.1 ps
      * - Revision B setup slack at SS, sign-off
        - +30.9 ps
        - +23.1 ps (``m_axis_tdata[72]``)
      * - Router's routed slack at SS / hold at FF, revision A
        - +26.5 / +5.2 ps
        - +23.1 / +6.1 ps

   Revision B's worst path is now an output of the stream, whose register
   drives its long wire to the north edge through an INVx1 that the ECO
   may not resize. It meets the 370 ps output delay with 23.1 ps to spare.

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
   those arcs by the derate, and the check holds them within 1.2 ps of
   routed timing.

Release run
-----------
