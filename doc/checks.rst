Project checks
==============

The sign-off command is the project's sign-off. The checks below measure what
it does not, or hold the flow's own results to the specification's targets.
Each one fails on the fault that ``make selftest`` plants in a copy of the
build (``tests/selftest``): the check must exit non-zero and print the line
that names the fault, so a crash counts as a miss. ``make selftest`` runs in
CI, in ``make test`` and in ``make signoff``.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Planted fault (self-test case)
   * - ``make check-floorplan`` (``scripts/check_floorplan.tcl``)
     - The flow's settings, the starting utilization (56% within 0.5
       points), the outline fixed at RTL freeze, macro places and
       orientation, pin sides, routing layers, taps, and the scan chains
       (16, by clock, none ending on a synchronizer's first stage,
       ``scan_en`` buffered)
     - A core width of 259.2 um given as the frozen one
       (``floorplan_outline``); every SDFHx1 of the floorplan made an
       SDFHx4, 59.09% (``floorplan_utilization``)
   * - ``make check-targets`` (``scripts/design_targets.tcl``)
     - SLVT share of cells at most 25%; every clock gate clocked, enabled
       by logic, with SE on ``scan_en`` and registers below it; every
       register that captures SRAM read data gated, one gate per SRAM
     - Every LVT cell made SLVT, 27.90% (``targets_slvt``); the first clock
       gate's SE taken off its net (``targets_gate``)
   * - ``make check-clocks`` (``scripts/clock_report.tcl``)
     - ``clk`` and ``pclk`` insertion (380 ps) and skew (60 ps) over every
       sink, SRAM clock pins included, in both modes at SS, TT and FF, and
       clock-path slew wherever the constraints limit it
     - One leaf buffer made a delay cell, skew 78.8 ps (``clocks_skew``);
       the root buffer made a delay cell, insertion 535.9 ps
       (``clocks_insertion``)
   * - ``make check-slack`` (``scripts/check_slack.sh``)
     - The router's violation count and the routed setup and hold slack at
       SS and FF, against ``signoff/pending``
     - Slow-corner setup slack made -3.0 ps (``slack_setup``); 7 router
       violations (``slack_router``)
   * - ``make scan-shift`` (``tests/scan``)
     - Shift through all 16 chains of the routed netlist, with each chain's
       length, polarity and clock traced and compared with the stitching
       log
     - One flop's SE moved to its D net (``scan_enable``); two scan inputs
       swapped, crossing two chains (``scan_crossed``)
   * - ``make check-views``, ``make revb-check-views``
       (``scripts/check_views.py``)
     - Each hand-off folder: every port of the routed netlist has a LEF
       pin with its direction, on the side, layer and stretch of edge of
       its group in ``scripts/pin_plan.tsv`` (written from the floorplan's
       and the ECO's pin placement, layers from ``flow/config.tcl``),
       buses in bit order, and the routed DEF's shapes; each Liberty
       model's ports (names, directions, bus ranges) are the netlist's;
       each model's clock-to-output (early and late, rise and fall) and
       input setup and hold at SS, TT and FF against OpenSTA's arrival on
       the routed DEF with that corner's libraries, the hand-off SPEF and
       the ``func`` constraints less their drivers: optimistic by at most
       5 ps or 2%, pessimistic by at most 25 ps or 5%. Inputs timed by
       ``set_max_delay`` (the resets) are left out of setup and hold.
     - ``m_axis_tvalid`` moved to the west edge (``views_pin_moved``);
       ``clk`` taken out of the LEF (``views_pin_missing``); ``scan_en``
       drawn on M4 (``views_pin_layer``); ``m_axis_tlast`` taken out of the
       TT model (``views_lib_port``); the late clock-to-output of
       ``m_axis_tvalid`` 60 ps early in the SS model, caught at -59.7 ps
       (``views_lib_c2o``)
   * - ``make reset-x`` (``tests/reset_x``)
     - No output unknown after both resets, in a four-state simulation
     - ``m_axis_tvalid`` left out of the output buffer's reset
       (``reset_x``)
   * - ``make lanes`` (``tests/lanes``)
     - The bench at LANES 4, 6 and 10, and frame_cycles x lanes / 8 within
       11,700 on the workload
     - The lane's rounding constant dropped, which the bench sees as a
       pixel one below the model's (``lanes``)

The last ``make selftest`` on the layout of commit f73c756 caught all twelve
faults (12 passed, 0 failed, 2 minutes on one thread). The five cases of the views
check, run alone (``CASES="views_pin_moved views_pin_missing views_pin_layer
views_lib_port views_lib_c2o"``) on the views branch's hand-off of
revision A, were all caught (5 passed, 0 failed); ``views_lib_c2o`` times
the SS corner and adds about two minutes to ``make selftest``. Not planted: a
throughput fault for ``make lanes``'s frame_cycles limit, and a clock-path
slew fault, since the constraints set no clock slew limit.

The equivalence rule in ``tools/`` is the equivalence checker's own verdict,
and the protocol models have their own broken variants (see the protocol
document).
