Runs
====

Each row is a run of the flow that decided something. Slack is the router's
own figure after detailed routing (setup at SS, hold at FF, both with 5%
OCV and the SDC's uncertainty), unless the stage says otherwise. Overflow
is global-route overflow. Area is standard-cell area without fill. The
record of each run is the ``.rst`` file named in the first column, or the
generated report (``.txt``) that it names. The generated reports and the
power breakdowns are written again by each sign-off run, so they now hold
those of the layouts from the mended sources (the last rows); an earlier
row's figures were read from the report as it stood at the commit that
the row names.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router DRC
     - Cells
     - Area (um2)
   * - `lane_count <lane_count.rst>`_
     - commit 0fd87cc, LANES 4 to 10
     - synthesis
     - -74 to -264 ps (synthesis estimate)
     - -57 ns at 8 lanes
     - not timed
     - n/a
     - n/a
     - 48,150 to 100,018
     - n/a
   * - `first_layout <first_layout.rst>`_, 8 lanes
     - working tree before commit 9962669
     - routed, GDS
     - +14.1 ps
     - 0
     - +7.2 ps
     - 0
     - 0
     - 102,180
     - not recorded
   * - `first_layout <first_layout.rst>`_, 6 lanes
     - commit 9962669 with the scan-enable naming fix
     - routed, GDS, partial sign-off
     - +22.1 ps
     - 0
     - +8.8 ps
     - 0
     - 0
     - 78,389
     - 12,392
   * - `port_buffers <port_buffers.rst>`_
     - commit c6faa4b
     - routed, GDS, partial sign-off
     - +26.5 ps
     - 0
     - +5.2 ps
     - 0
     - 0
     - 76,846
     - see record
   * - `signoff_rev_a <signoff_rev_a.rst>`_
     - commit f73c756
     - whole sign-off, SIGNOFF PASS
     - +26.5 ps (sign-off +30.9 ps)
     - 0
     - +5.2 ps (sign-off +4.9 ps)
     - 0
     - 0
     - 76,846
     - 12,388
   * - `revb <revb.rst>`_
     - commit 62a427c, ECO on signoff_rev_a's layout
     - whole sign-off, SIGNOFF PASS
     - +26.5 ps (sign-off +30.9 ps)
     - 0
     - +5.2 ps (sign-off +5.3 ps)
     - 0
     - 0
     - 76,894
     - 12,392
   * - `release_1_0 <release_1_0.rst>`_, revision A
     - commit d3be287, clean clone
     - whole sign-off, SIGNOFF PASS
     - +9.8 ps (sign-off +18.7 ps)
     - 0
     - +6.2 ps (sign-off +5.9 ps)
     - 0
     - 0
     - 76,902
     - 12,297
   * - `release_1_0 <release_1_0.rst>`_, revision B
     - commit d3be287, ECO on the release's revision A
     - whole sign-off, SIGNOFF PASS
     - +9.8 ps (sign-off +18.7 ps)
     - 0
     - +6.2 ps (sign-off +6.0 ps)
     - 0
     - 0
     - 76,950
     - 12,299
   * - `release_1_1 <release_1_1.rst>`_, revision A
     - commit c4a4416, clean clone, with spare cells
     - whole sign-off, SIGNOFF PASS
     - +16.3 ps (sign-off +22.4 ps)
     - 0
     - +6.6 ps (sign-off +6.7 ps)
     - 0
     - 0
     - 79,192
     - 12,575
   * - `release_1_1 <release_1_1.rst>`_, revision B
     - commit c4a4416, ECO on the release's revision A
     - whole sign-off, SIGNOFF PASS
     - +16.3 ps (sign-off +22.4 ps)
     - 0
     - +6.6 ps (sign-off +6.7 ps)
     - 0
     - 0
     - 79,259
     - 12,578
   * - `release_1_2 <release_1_2.rst>`_, fix A1
     - commit d691128, clean clone, metal-only fix of release 1.1's revision A
     - whole sign-off, SIGNOFF PASS
     - +16.3 ps (sign-off +22.4 ps)
     - 0
     - +6.6 ps (sign-off +6.7 ps)
     - n/a, incremental
     - 0 on the whole die
     - 79,192 (14 spares used)
     - 12,575
   * - `release_1_2 <release_1_2.rst>`_, fix B1
     - commit d691128, metal-only fix of release 1.1's revision B
     - whole sign-off, SIGNOFF PASS
     - +16.3 ps (sign-off +22.4 ps)
     - 0
     - +6.6 ps (sign-off +6.7 ps)
     - n/a, incremental
     - 0 on the whole die
     - 79,259 (14 spares used)
     - 12,578
   * - `revc <revc.rst>`_, first build
     - commit f821d90
     - routed, GDS, partial sign-off
     - +26.4 ps (sign-off +32.8 ps)
     - 0
     - +8.0 ps (sign-off +7.8 ps)
     - 0
     - 0
     - 88,538
     - not recorded
   * - `revc <revc.rst>`_, ICGx4 on the SRAM clock pins
     - commit f35056e
     - routed, GDS, partial sign-off
     - +22.9 ps
     - 0
     - +9.2 ps
     - 0
     - 0
     - 83,188
     - 12,974
   * - `release_2_0 <release_2_0.rst>`_, revision C
     - clean clone of commit 034b44d
     - routed, GDS, whole sign-off and release bars
     - +28.0 ps (sign-off)
     - 0
     - +9.2 ps (sign-off)
     - 0
     - 0
     - 83,188
     - 12,974
   * - `revd <revd.rst>`_, revision C at revision D's constraints
       (`timing_rev_c_at_revd.txt <timing_rev_c_at_revd.txt>`_)
     - release 2.0's layout (commit 034b44d), ``make revc-timing-record``
       and sign-off ``power`` with revision D's constraints
     - timing record on the hand-off SPEF in openroad, sign-off power
       128.34 mW
     - -46.1 ps (312 endpoints)
     - -4,933 ps
     - +9.2 ps
     - n/a
     - n/a
     - 83,188
     - 12,974
   * - `hold_buffers_rev_c <hold_buffers_rev_c.txt>`_
     - release 2.0's layout, ``make revc-hold-buffers`` at commit 770fb43
     - hold buffer report (FF, ``shift``): 8,644 hold buffers, 4,464 on
       scan inputs
     - not timed
     - n/a
     - not timed
     - n/a
     - n/a
     - 83,188
     - 12,974
   * - `hold_buffers_rev_d <hold_buffers_rev_d.txt>`_, chains ordered by
       clock gate
     - release 3.0 run (clean clone of commit 3ce15ea), 8 threads,
       ``make revd-hold-buffers``
     - routed; hold buffer report (FF, ``shift``): 4,515 hold buffers, 518
       on scan inputs
     - +17.2 ps (sign-off)
     - 0
     - +5.2 ps (sign-off)
     - 0
     - 0
     - 79,808
     - 12,761
   * - `revd <revd.rst>`_, revision D
     - the revision D build of commit 9218b12, 8 threads
     - routed, GDS, project checks (``checks-rev-d``), partial sign-off
       (power 128.47 mW)
     - +12.9 ps (sign-off +17.2 ps)
     - 0
     - +5.4 ps (sign-off +5.2 ps)
     - 0
     - 0
     - 79,808
     - 12,761
   * - `power_rev_d <power_rev_d.rst>`_
     - revision D builds of commits 628d976 and 770fb43, ``make
       revd-power-estimate``; the breakdown from ``make signoff`` of
       release 3.0
     - clock tree stage, power estimates of three measures; sign-off
       breakdown of the release run, 128.47 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - `release_3_0 <release_3_0.rst>`_, revision D
     - clean clone of commit 3ce15ea
     - routed, GDS, whole sign-off and release bars
     - +17.2 ps (sign-off)
     - 0
     - +5.2 ps (sign-off)
     - 0
     - 0
     - 79,808
     - 12,761

   * - `l4 <l4.rst>`_, four-lane derivative, first layout
     - ``make l4`` at commit a10207c
     - routed, clock report failing
     - +18.5 ps (router)
     - 0
     - +6.1 ps (router)
     - 0
     - 0
     - 60,955
     - n/a
   * - `l4 <l4.rst>`_, four-lane derivative, sixth layout
     - ``make l4`` at commit aa15785, again in a clean clone
       (``runs/signoff_l4.rst``)
     - routed, GDS, whole sign-off
     - +23.2 ps (sign-off)
     - 0
     - +5.2 ps (sign-off)
     - 0
     - 0
     - 61,072
     - 10,025

   * - `timing_l4 <timing_l4.txt>`_, `hold_buffers_l4 <hold_buffers_l4.txt>`_,
       `lane_paths_l4 <lane_paths_l4.txt>`_, `spares_l4 <spares_l4.txt>`_,
       `power_l4 <power_l4.rst>`_
     - the derivative's sixth layout, its checks in ``make signoff-l4``
       at commit 12f0cd1
     - timing record, hold buffers (3,029, 421 on scan inputs), lane
       paths, spare clusters, power by unit and kind
     - +23.2 ps (timing record)
     - 0
     - +6.9 ps (timing record, func)
     - 0
     - 0
     - 61,072
     - 10,025

   * - `mended_sources <mended_sources.rst>`_, revision D
     - sources of commit 1c595ee, ``make signoff`` at commit 32c05e2
     - routed, GDS, whole sign-off (power 127.75 mW)
     - +4.3 ps (sign-off +14.0 ps)
     - 0
     - +5.1 ps (sign-off +5.1 ps)
     - n/a
     - 0
     - 80,164
     - 12,846
   * - `mended_sources <mended_sources.rst>`_, revision C
     - sources of commit 1c595ee, ``make signoff-2.0`` at commit ba366a3
     - routed, GDS, whole sign-off (power 119.11 mW)
     - +9.9 ps (sign-off +18.3 ps)
     - 0
     - +7.0 ps (sign-off +6.9 ps)
     - n/a
     - 0
     - 83,739
     - 13,104
   * - `mended_sources <mended_sources.rst>`_, four-lane derivative
     - sources of commit 1c595ee, ``make signoff-l4`` at commit 283d5eb
     - routed, GDS, whole sign-off (power 94.76 mW)
     - +17.1 ps (sign-off +24.0 ps)
     - 0
     - +6.8 ps (sign-off +6.7 ps)
     - n/a
     - 0
     - 61,774
     - 10,047

Layout pictures
---------------

The pictures here are generated: ``make picture`` draws
``layout_rev_a.png`` and ``layout_rev_a_routing.png`` from the routed DEF,
``make revb-picture`` draws the two of revision B, ``make revc-picture``
the two of revision C, ``make revd-picture`` the two of revision D and
``make l4-picture`` the two of the four-lane derivative.

``layout_rev_a.png`` to ``layout_rev_d.png`` and ``layout_l4.png`` show the floorplan, the spare-cell clusters, the clock
trees and the pins by interface, with their own legend. The clock nets that
feed only registers and SRAMs are left out of them.

The ``_routing`` pictures of each are the router's
view of every signal wire, with the power grid hidden. The layers are M1 grey,
M2 blue, M3 green, M4 cyan, M5 red, M6 violet and M7 yellow. The SRAMs show as
their M4 blockage in cyan, and the red triangles are the markers of the pins on
M5.
