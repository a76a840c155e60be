Release 1.1
===========

Release 1.1 adds spare cells to the base layers of both revisions, so that
a later functional fix can be made in metal and vias alone, and a timing
model of ``shift`` mode to the hand-off views. The RTL is unchanged.
Revision A was rebuilt from synthesis with the spares, and revision B's ECO
ran on it again. Release 1.0 stays buildable from commit 39b162b.

Spare cells
-----------

``flow/spares.tcl`` inserts the clusters after global placement, as
*Descan resampler specification*, section Spare cells, plans them: 113
clusters of 16 spares and two tie cells, 2,034 cells. Three trial layouts
decided the script.

First trial, flop clocks open
   The insertion skipped pins of the clock type, so every spare flop and
   clock gate was left with its clock pin open. A partial sign-off run
   (``--only structure,size,slack,clocks,electrical,constrained``) stopped
   at once:

   .. code-block:: text

      FAIL  structure    5 of 6 items passed, 34 s
              fail undriven: 452 undriven nets and pins not listed under [[allow]] what = "undriven": spare_c0_dff_0.CLK, ...

   The clock pins are now connected to ``clk``, or to ``pclk`` where most
   registers of the tile are on it, before the tree is built.

Second trial, spare flops resized
   With the clocks on the trees, ``structure``, ``electrical``, ``slack``
   and ``clocks`` passed (+18.5 ps setup at SS, 0.2 ps under release
   1.0's, and +6.7 ps hold at FF). The
   spare report showed all 339 spare flops as RVT, not the planned LVT:
   repair had swapped them while only the gates were held. The flops are
   now held from insertion as well, and let go only while the trunk and
   the trees connect them (the tree builder stops on a held sink). The
   same run moved each cluster from the tile's center to the row point
   nearest the center of the tile's row area, so that a tile that lies
   partly under a macro keeps its cluster in its own rows.

Third trial, as released
   Router's slack +16.3 ps setup at SS, +6.6 ps hold at FF; sign-off
   ``--only slack`` on the same layout gave +22.4 ps and +6.7 ps. The
   release run rebuilt this layout exactly (the same DEF, byte for byte).
   Where the held flops and the moved clusters changed the repair, the
   worst path moved from the coefficient interpolator's ``product[24]`` to
   its ``product[22]`` and gained 3.9 ps.

What the spares cost
^^^^^^^^^^^^^^^^^^^^

From the spare reports of the release run (``runs/spares_rev_a.txt``,
``runs/spares_rev_b.txt``) and sign-off's figures, beside release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0, A
     - Release 1.1, A
     - Release 1.1, B
   * - Spare cells, clusters
     - none
     - 2,034, 113
     - 2,034, 113
   * - Share of standard cells, of core area
     - n/a
     - 2.57%, 0.70%
     - 2.57%, 0.70%
   * - Largest distance from the rows to a complete cluster (Manhattan)
     - n/a
     - 27.7 um (14.5 um in split tiles)
     - 27.7 um
   * - Spare leakage at TT (*estimate*)
     - n/a
     - 5.9 uW
     - 5.9 uW
   * - Placed cells (sign-off)
     - 76,902
     - 79,192
     - 79,259
   * - Utilization after routing
     - 59.7%
     - 60.4%
     - 60.4%
   * - Power on the workload at TT, of which clock (*estimate*)
     - 166.3 mW
     - 166.8 mW, 16.0 mW
     - 167.0 mW, 16.0 mW
   * - ``clk`` insertion, skew, every mode and corner (clock report)
     - up to 298.3 ps, 30.7 ps
     - up to 289.2 ps, 27.0 ps
     - up to 289.0 ps, 27.6 ps

The spares sit in the netlist and GDS of both hand-off folders; the LEF
abstract of each revision is byte for byte the one of release 1.0. The ECO of
revision B added or moved 215 cells (67 added, 148 moved, 119 resized, limit
2,500) and left all 2,034 spares as revision A placed and connected them.

Margins
-------

Release 1.0 signed off at +18.7 ps setup at SS and +5.9 ps hold at FF.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Release 1.0, A / B
     - Release 1.1, A / B
   * - Setup slack at SS, ``func``
     - +18.7 / +18.7 ps
     - +22.4 / +22.4 ps
   * - Hold slack, worst corner
     - +5.9 / +6.0 ps
     - +6.7 / +6.7 ps
   * - ``clk`` mean arrival at SS, skew
     - 261.4 ps, 29.0 ps / 261.4 ps, 28.9 ps
     - 255.9 ps, 25.3 ps / 255.7 ps, 25.8 ps
   * - Router's slack, setup at SS / hold at FF, A
     - +9.8 / +6.2 ps
     - +16.3 / +6.6 ps

Both margins are above release 1.0's in both revisions, so no fix was
needed.

The worst setup path of revision A is now in the coefficient interpolator
(``u_coef.weight[1]`` to ``u_coef.product[22]``): a product term through
five full adders and a carry tree, 22 cells and about 656 ps of data path,
launched and captured through the same clock gate. Release 1.0's worst
path, ``g_lane[5].u_lane.vertical_rows[65]`` to ``result[15]`` in a
bilinear lane, cost the 12 ps there. Its endpoint was timed again on the
new layout with the hand-off SPEF and the SS libraries, in a session of
the layout tool's timer run by hand with the ``func`` constraints (it
agreed with sign-off's worst path within 0.1 ps): its worst path now starts at ``vertical_rows[32]``
and has +45.5 ps, and the worst endpoint of the six lanes has between
+33.4 and +45.5 ps. No committed script made these figures in release
1.1. Release 1.2 added the same analysis as ``make lane-paths`` and
``make revb-lane-paths`` (``scripts/lane_paths.tcl``), which gave the same
figures on this layout (``runs/lane_paths_rev_a.txt``), and +71.4 ps for
the path from ``vertical_rows[65]`` itself. Over the result registers
alone, the lanes' worst endpoints lie between +42.1 and +79.8 ps. What limits that path now is its length and its
clocks, not a repair choice. It has 19 cells and 596 ps of data path (an
RVT launch flop with 93 ps from clock to output, then majority gates and a
ripple of full-adder carries in SLVT), and its launch flop's clock passes
the lane's vertical-window gate while the capture flop's passes its
rounding gate, 49 ps apart at SS before 13.6 ps of common-path pessimism is
given back.

Shift-mode timing models
------------------------

``make views`` and ``make revb-views`` now write
``descan_resampler_shift_ss.lib``, ``_shift_tt.lib`` and ``_shift_ff.lib``,
one corner a session from the ``shift`` constraints, and
``make check-views`` checks them as it checks the ``func`` models. To time
``shift`` mode, the check holds ``scan_en`` at 1 on the scan flops and
leaves it unknown at the clock gates, because OpenSTA passes no clock edge
through a gate that a constant holds open.

Other changes
-------------

- The README's throughput row gives the bench's measured frame time at the
  built six lanes beside the scaled eight-lane figure.
- Revision B's ECO gives back revision A's ``dont_touch`` holds after its
  repair, and stops if a spare cell moved or took a connection.
- The first clean-clone run of this release stopped at
  ``make check-floorplan``, whose scan rule took the spare flops for
  functional registers. The check now counts them apart
  (``floorplan_spare_scan`` in the self-test).

Release run
-----------

The release ran in a clean clone of commit c4a4416, with ``build`` a link to
an empty folder, 8 threads:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_ARGS=--record     88 minutes, exit 0
   make release THREADS=8                           50 minutes, exit 0

``make signoff`` built revision A from synthesis to GDS with the spares,
ran the revision B ECO on it, built the hand-off views of both, ran every
project check of both (self-test 28 of 28 caught, scan shift 16 of 16
chains in each revision with the 339 spare flops off them, spare report
passed in each, equivalence of each routed netlist with the RTL proven,
clock, target, port and view checks passed, the shift models included) and
then the sign-off command on each configuration. ``--record`` renewed
``runs/signoff.csv``. The lines of the sign-off logs:

.. code-block:: text

   SIGNOFF PASS descan_resampler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS descan_resampler_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make release`` then ran ``signoff run --release`` on both configurations,
on the same build, with the record check against the renewed file:

.. code-block:: text

   SIGNOFF PASS descan_resampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS descan_resampler_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed (each configuration)

Sign-off's notes are those of release 1.0: paths through the SRAM are
estimates (typical view only); the equivalence check leaves 22 of 46,022
compare points to 20,000 random cycles; DRC ran on 92 of the die's 459
windows; the SRAMs are black boxes in DRC and LVS, and ASAP7 has no LVS
deck. Coverage was 99.5% of lines and 99.3% of branches, and the mutant
check caught 27 of 30. Static IR drop was 1.85% in A and 1.86% in B
(*estimate*), and the router and DRC found no violation.

A clean-clone CI run of commit c4a4416 (``.ci/run``, 6 threads, beside
the release run) passed 25 of 25 steps in 54 minutes, and one of commit
7699e01, which changed only records, documents and a line of the spare
report's text, passed 25 of 25 in 35 minutes on 8 threads alone. CI aims at
30 minutes.

.. image:: layout_rev_a_routing.png
   :alt: Revision A, every signal wire

.. image:: layout_rev_b.png
   :alt: Revision B floorplan with the output stream on the north edge

.. image:: layout_rev_b_routing.png
   :alt: Revision B, every signal wire
