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
       points where the outline is sized, reported only for revisions C
       and D on fix B1's frozen outline), the outline fixed at RTL freeze,
       macro places and
       orientation, pin sides, routing layers, taps, and the scan chains
       (16, by clock, none ending on a synchronizer's first stage,
       ``scan_en`` buffered)
     - A core width of 259.2 um given as the frozen one
       (``floorplan_outline``); every SDFHx1 of the floorplan made an
       SDFHx4, 59.09% (``floorplan_utilization``)
   * - ``make check-commands`` (``scripts/check_commands.tcl``)
     - Every command that a layout, ECO, check or constraint script outside
       ``tools/`` calls, in substitutions and bodies too, is OpenROAD's
       (OpenSTA's included), Tcl's, or a procedure of the project or of a
       file that it sources, and each literal option of an OpenROAD
       command is one that its usage lists (``-corner`` and ``-clock`` stand
       for this release's ``-scenes`` and ``-clocks``). Options in a list
       expanded with ``{*}`` are not read
     - ``report_clock_skew`` in the clock-tree script renamed to a command
       that no tool has (``commands``); an option that OpenROAD's
       ``detailed_route`` lacks added to the routing script (``options``)
   * - ``make check-targets`` (``scripts/design_targets.tcl``)
     - SLVT share of cells at most 25%, of the functional cells and of all
       cells; every functional clock gate clocked, enabled
       by logic, with SE on ``scan_en`` and registers below it; every
       register that captures SRAM read data gated, one gate per SRAM
     - Every LVT and RVT logic cell made SLVT, 100% (``targets_slvt``); the first clock
       gate's SE taken off its net (``targets_gate``)
   * - ``make check-clocks`` (``scripts/clock_report.tcl``)
     - ``clk`` and ``pclk`` insertion (380 ps) and skew (60 ps) over every
       sink, SRAM clock pins included, in both modes at SS, TT and FF, and
       clock-path slew wherever the constraints limit it
     - The first leaf buffer of the ``clk`` tree made a delay cell, skew 322.0 ps
       (``clocks_skew``);
       the root buffer made a delay cell, insertion 560.2 ps
       (``clocks_insertion``)
   * - ``make check-slack`` (``scripts/check_slack.sh``)
     - The router's violation count and the routed setup and hold slack at
       SS and FF, against ``signoff/pending``
     - Slow-corner setup slack made -3.0 ps (``slack_setup``); 7 router
       violations (``slack_router``)
   * - ``make port-report`` and ``make revb-port-report``
       (``scripts/port_report.tcl``)
     - Setup slack at SS and hold slack at FF of every interface (stream
       in and out, each ready, APB in and out, scan in and out) on the
       routed layout, in each mode, and a timed path through each
     - The output stream's output delay made 700 ps (``ports``)
   * - ``make lane-paths`` and ``make revb-lane-paths``
       (``scripts/lane_paths.tcl``)
     - Setup slack at SS of the worst path into each lane's registers and
       into its result registers alone, of the path from
       ``g_lane[5].u_lane.vertical_rows[65]`` to ``result[15]``, and of the
       worst path into that endpoint. It times the routed DEF with the
       hand-off SPEF, the SS libraries and the ``func`` constraints, as
       sign-off does. It judges no limit, but fails if a lane, the named
       path or its endpoint has no timed path. The report is kept in
       ``runs/``.
     - The named path taken from ``g_lane[7]``, a lane that the six-lane
       build lacks (``lane_path_missing``)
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
       the model's own mode's constraints (``func`` or ``shift``) less
       their drivers: optimistic by at most 5 ps or 2%, pessimistic by at
       most 25 ps or 5%. Each model's library name must give its mode and
       corner. Inputs timed by ``set_max_delay`` (the resets) are left out
       of setup and hold.
     - ``m_axis_tvalid`` moved to the west edge (``views_pin_moved``);
       ``clk`` taken out of the LEF (``views_pin_missing``); ``scan_en``
       drawn on M4 (``views_pin_layer``); ``m_axis_tlast`` taken out of the
       TT model (``views_lib_port``); the late clock-to-output of
       ``m_axis_tvalid`` 60 ps early in the SS model, caught at -59.7 ps
       (``views_lib_c2o``); the late clock-to-output of ``scan_out[0]``
       15 ps early in the SS shift model (``views_shift_c2o``)
   * - ``make reset-x`` (``tests/reset_x``)
     - In a four-state simulation of the RTL, after both resets and after
       each alone: every output but ``m_axis_tdata`` and
       ``m_axis_tuser[16:1]`` known in every cycle once its domain's reset
       has ended, both stream handshakes
       low from the third ``clk`` edge of ``rst_n``, and every clock gate
       but the handshake's word gate open in each cycle in which its domain
       is in reset. The unknown bits of the stream data are printed, not
       judged.
     - ``m_axis_tvalid`` left out of the output buffer's reset
       (``reset_x``); the pixel gate of beat 4, column 3 no longer forced
       open in reset (``reset_gate``)
   * - ``make discard-proof`` (``tests/discard``)
     - A formal proof on the row writer, from reset and for all inputs,
       that a word of a discarded frame never reaches a bank. A cover run
       must reach both a dropped and a written word in each column queue.
     - The head entry of column 0 loses the dead flag of the word that moves
       into it (``discard``)
   * - ``make counter-proof`` (``tests/counters``)
     - A formal proof on the register file, from any count and for all
       inputs, that ``STALL_COUNT`` and ``CONFLICT_COUNT`` each hold at
       0xFFFFFFFF until reset, count an event by exactly one below it, hold
       without one, and clear in reset. A cover run must reach each case.
     - Release 1.1's register file (``rtl/release_1_1/apb_regs.v``), whose
       counters wrap. The check runs the proof on it every time and
       requires it to fail at the hold of a full count, so the fault is
       not a self-test case. Bit 12 of ``conflict_count`` taken as 0 in
       the full test, which must fail at ``conflict.held_full``
       (``conflict_full_bit``, case ``conflict_full``)
   * - ``make slot-claims`` (``tests/slot_claims``)
     - In every run of the sign-off bench, an accepted beat claims its slot
       exactly when it is the first beat of its row, and no slot is released
       in the cycle that accepts a beat into it
     - Every accepted beat claims its slot (``claim_owned``, case
       ``slot_claim``)
   * - ``make counter-sim`` (``tests/counters_sim``)
     - On the RTL, or on the netlist that ``NETLIST`` names: each counter,
       loaded near 0xFFFFFFFF by writing its register in the simulation,
       counts exactly up to the top (stall cycles seen at the ports, and
       the conflict cycles that the model gives for a frame read after its
       input), then reads 0xFFFFFFFF over APB once driven past the top,
       during later events and after them, reads 0 after ``rst_n`` and
       counts again from there. In a netlist the 64 counter flops are found
       by name and written in the polarity that they hold after reset.
     - Release 1.1's register file, whose counters wrap
       (``counters_wrap``)
   * - ``make lanes`` (``tests/lanes``)
     - The bench's runs but the test-mode one at LANES 4, 6, 9 and 10, and
       frame_cycles x lanes / 8 within 11,700 on the workload
     - The lane's rounding constant dropped, which the bench sees as a
       pixel one below the model's (``lanes``)
   * - ``make macro-clocks`` (``tests/macro_clocks``)
     - In every run of the sign-off bench on the RTL, or on the netlist
       that ``NETLIST`` names, at each rising ``clk`` edge and for each of
       the 18 macros: a macro with ``ce_in`` high is clocked, an idle macro
       is not (reset and scan shift aside), and an idle macro's address,
       write enable and write data equal those of the edge before. The
       node table's write data is the handshake's held word, so its
       changes are counted, not judged. A bench of its own then checks
       every gate open in reset and in scan shift, and following its
       enable in capture.
     - ``make macro-clocks-selftest``: seven RTL faults (a bank gate
       enabled by reads alone, the node table's gates by reads alone, a
       bank gate always open, request registers loaded in every cycle, the
       node table's address not held, SE tied low, a bank gate not forced
       open in reset), and with ``NETLIST`` two netlist faults (bank 3's
       gate with ENA or SE tied low)
   * - ``make node-table`` (``tests/node_table``)
     - The node table alone, over three seeds: node writes in every cycle
       of the interpolator's 24-cycle read windows and next to them, short
       resets, each read checked against a reference table, and an idle
       table's address and write enable held. A run fails when a write
       never waited behind a read, or a read never followed a write, a
       write never followed a read, or no read met a reset edge.
     - A write over a read in the same cycle (``write_over_read``), the
       low macro's gate enabled by reads alone (``gate_on_read``), no hold
       while idle (``no_hold``), each planted by the check itself
   * - ``make bank-activity`` (``tests/bank_activity``)
     - The share of the workload run's cycles in which each macro is read
       or written, counted on the RTL. It judges no limit, but fails when
       it finds no macro or no access.
     - ``make bank-activity-selftest``: no macro found, a macro never
       accessed
   * - ``make grant-latency`` (``tests/grant_latency``)
     - In the bench's ``workload`` and ``corner_neg`` runs on the RTL at 4,
       6, 8, 9 and 10 lanes (``GRANT_LATENCY_LANES``), whose output is always
       ready: a checker bound
       into the block notes the cycle of each group's last grant in
       ``u_sched`` (``grant_done``, with the read requests of ``grant``),
       follows the group's pixels in order into the output beats, and
       requires every beat to reach the output register exactly 10
       ``clk`` edges after the last grant of the group that completes it.
       Pixels that wait for the rest of their beat are counted, not
       judged. A run fails on any other count, on fewer than 1,000 beats
       judged, on no read traced, or when the granted pixels and the
       loaded beats do not match.
     - ``make grant-latency-selftest``: one more register stage in every
       lane, caught at 11 cycles (``lane_stage_added``), the vertical
       stage removed, caught at 9 (``lane_stage_removed``), and release
       3.0's kept sources at nine and ten lanes, caught at 11
       (``released_sources``, also ``make grant-latency-released``)
   * - ``make conflict-split`` (``tests/conflict_split``)
     - At 8, 9 and 10 lanes (``CONFLICT_SPLIT_LANES``), a testbench of its
       own streams two frames that read only rows 254 and 255, so that no
       row write meets their reads: the ``apb`` run's conflict frame and the
       same frame moved 231 pixels left (``b0`` = -236,544). The rise of
       ``CONFLICT_COUNT`` over each frame must equal the model's
       ``group_conflict_cycles`` summed over the groups as section Pipeline
       of the specification splits them at nine and ten lanes, and over
       whole groups at eight, and every output beat must equal the model's.
       A run also fails without a verdict or with fewer than two frames
       counted.
     - ``make conflict-split-selftest``: release 3.0's kept sources at nine
       and ten lanes, which count over whole groups and must miss on the
       moved frame (``released_sources``, also ``make
       conflict-split-released``), and every lane truncating its result
       instead of rounding it, caught by the pixel check
       (``lane_truncation``)
   * - ``make power-breakdown`` (``scripts/power_breakdown.py``)
     - Splits a sign-off run's power by unit and kind. It fails on a
       missing file, an unparsed line, a macro whose pin parts do not add
       up to its row, or a total more than 0.5% away from the sign-off's.
     - ``make power-breakdown-selftest``: a truncated instance table, the
       crossbar's rows removed, the activity missing, a total 1% high

In the release run of release 1.2 (a clean clone of commit d691128),
``make selftest`` caught all 38 faults (38 passed, 0 failed). Release 1.1's
run had caught its 28. The four cases ``reset_gate``, ``discard``,
``slot_claim`` and ``conflict_full`` each plant one of the mutants that
survive the sign-off bench (the last one since release 2.0), and
``make survivors`` runs them alone, without a layout. ``views_lib_c2o``
times the SS corner and takes about two minutes of the run. Not planted: a
throughput fault for ``make lanes``'s frame_cycles limit, and a clock-path
slew fault, since the constraints of revisions A to C set no clock slew limit
(revision D's do, and its self-test plants one).

On the current RTL, ``make grant-latency`` measured 10 cycles for every one
of the 24,576 beats of each run at 4, 6, 8, 9 and 10 lanes, and its
self-test caught all three faults. On release 3.0's sources, which
revisions C and D keep, the bound holds at four to eight lanes, but at nine
and ten lanes a group can complete two beats in one cycle and beats queue
in the buffer. There the workload run measured 10 to 14 cycles, with 23,509
and 24,333 of the 24,576 beats late, and the case ``released_sources``
passes only while the check fails there.

``make conflict-split`` gave the counts below on the current RTL, each
equal to its prediction over the split groups, and its self-test caught
both faults. On release 3.0's sources the moved frame rose by the
whole-group counts, 3,444 at nine lanes and 3,143 at ten, so
``released_sources`` passes only while the check fails there. The bench's
own frame cannot tell the two rules apart, because its split-off pixels at
nine lanes read outside the frame, and at ten lanes its split groups give
the same count as the whole ones.

.. list-table::
   :header-rows: 1

   * - Lanes
     - Frame
     - ``CONFLICT_COUNT`` rise
     - Predicted over split groups
     - Predicted over whole groups
   * - 8
     - ``apb`` run's
     - 2,025
     - 2,025
     - 2,025
   * - 8
     - Moved 231 pixels left
     - 2,434
     - 2,434
     - 2,434
   * - 9
     - ``apb`` run's
     - 2,893
     - 2,893
     - 2,893
   * - 9
     - Moved 231 pixels left
     - 3,245
     - 3,245
     - 3,444
   * - 10
     - ``apb`` run's
     - 2,615
     - 2,615
     - 2,615
   * - 10
     - Moved 231 pixels left
     - 3,132
     - 3,132
     - 3,143

Frame acceptance, STATUS and counter replies
--------------------------------------------

Three testbenches of their own hold rules of the interface that the sign-off
bench does not reach with its random stimulus: when a frame is accepted and
which map it takes, what ``STATUS`` reads across ``presetn``, and that the
counter reply holds still when ``rst_n`` falls into a counter read. Each one
runs on the files in ``rtl/``, or on the list that ``RULES_RTL_FILES`` gives,
and builds and passes under Verilator with ``--binary --timing`` as well.
``make rules-released`` runs each one on release 3.0's kept sources
(``RELEASE_3_0_RTL_FILES``), where every case must fail in the way named
below, and it passes only when all of them do. Release 3.0 is the fault
that these tests are seen to fail on, except for case f of ``make
port-accept``, which passes there and has a planted fault of its own.

``make port-accept``
^^^^^^^^^^^^^^^^^^^^

``tests/port_accept`` runs six cases at 4, 6 and 10 lanes
(``PORT_ACCEPT_LANES``), with ``clk`` at 703 ps and ``pclk`` at 5 ns. In
cases a to d, frame A (an SOF beat and one more) waits to be output behind a
stalled output, frame B follows about 160 cycles later as the next frame, and
frame C about 190 cycles after B. C's SOF beat must move at the first edge
at which it is offered. The output is released about 5,000 cycles later, and
frame G is sent once the input is idle. The nodes of A, B, C and G hold one
admitted map that reads only rows above the frame, so that G comes out
although no SOF beat ends it.

The testbench decides each frame by ``CTRL.ENABLE`` as its SOF beat moves,
and takes its map from the node table as written at that edge. It compares
every output beat with the model package (data, scan index, SOF and
``m_axis_tlast``), checks that a held output beat stays unchanged, and
requires the accepted frames to come out whole, in order and alone. A run
also fails when one of its own ``CTRL`` writes, ``presetn`` pulses or node
writes falls in a window where the interface leaves the order free, since
such a run would prove nothing.

.. list-table::
   :header-rows: 1

   * - Case
     - Stimulus
     - Must come out
     - Release 3.0's sources
   * - a
     - ``CTRL`` written 0 about 300 cycles after C's SOF beat moved, and 1
       again before G
     - A, B, C, G
     - C is lost (A, B, G)
   * - b
     - ``CTRL`` written 0 before C is offered, and 1 about 300 cycles after
       C's SOF beat moved
     - A, B, G
     - C comes out (A, B, C, G)
   * - c
     - ``presetn`` low for 4 ``pclk`` cycles about 300 cycles after C's SOF
       beat moved
     - A, B, C, G
     - C is lost (A, B, G)
   * - d
     - C carries rows 0 and 1, 65535 in columns 0 to 37 and 0 beyond, with
       the map ``a00`` = 1.0 and ``b1`` = 0.5 row. Its nodes are rewritten
       with an x offset of 37.25 pixels about 400 cycles after its SOF beat
       moved.
     - A, B, C, G, with C's pixels from the first map
     - C takes the rewritten map, pixel (0, 0) is 49151 instead of 65535,
       and 1,280 of its beats are wrong
   * - e
     - One-beat frames A and B, then five one-beat frames C to G offered
       back to back. After 2,000 stalled cycles the nodes of C and D are
       rewritten with a map that the range check rejects.
     - At most two SOF beats after B's while the output is stalled, then
       A to G, with ``STATUS.MAP_REJECTED`` still 0
     - ``STATUS`` reads 0x024, since the maps of C and D were read after
       the rewrite
   * - f
     - One-beat frames A to D offered back to back from an idle block, with
       the output stalled for 2,000 cycles. The port takes the SOF beats
       of A, B and C in three cycles, and D's once A's map has been taken
       (35 cycles after A's on the current RTL).
     - A, B, C, D, each with its own scan index, with
       ``STATUS.MAP_REJECTED`` still 0
     - Passes, so it is left out of ``make rules-released``

Case f is the only one in which map requests queue two deep in the
coefficient interpolator. C's request arrives while B's waits and A's map is
computed, and D's arrives while C's waits and B's map is computed, so both
pass through the interpolator's second request place (``pending_index1``).
The scan indices are 0x2C3B, 0xD3C4, 0x5569 and 0xA896. B inverts every bit
of A, and D every bit of C except bit 9, which is 0 in both. The nodes of
each frame are split by row, with ``a11`` = 1.0 in one row and a negative
``a11`` in the other, chosen so that the frame's map passes the range check
at its own scan index and fails it with bit 9 (bit 1 of fy) inverted. A
wrong bit 9 in that place therefore shows twice, in ``m_axis_tuser[16:1]``
and as ``STATUS.MAP_REJECTED``. The admitted maps read only rows above the
frame, so D comes out although no SOF beat ends it, and every pixel of the
four frames is 0.

On the current RTL all 18 runs pass. On release 3.0's sources the 15 runs
of cases a to e fail as the table gives, at each lane count, and case f
passes at 4, 6 and 10 lanes, because release 3.0 reads a map only when its
frame opens and keeps no request queue. ``make port-accept-selftest``
(case ``pending_bit9`` of ``tests/port_accept/selftest.sh``) therefore runs
case f on a copy of ``rtl/coef_interp.v`` in which ``pending_index1``
stores bit 9 as 1. At each lane count C and D then come out as scan
indices 0x5769 and 0xAA96, ``STATUS`` reads 0x024, and the run fails.

Note that release 3.0 also lets exactly two SOF beats move after B's,
because its two-entry port queue holds them behind the SOF beat that waits
at its head, so the bound alone cannot tell the two apart and case e catches
release 3.0 by the maps of C and D. A fourth map place planted in a copy of
the current port still gave two, for the same reason, so no fault has been
seen to break the bound alone.

The sign-off configurations of revisions C and D and of the derivative run
cases d, e and f as an extra bench (``port_accept_extra_tb`` in
``tests/port_accept/extra_tb.sv``), at the design's lane count and the
``clk`` period of the run. An extra bench counts for the coverage and
mutant checks, not at a release. Case f takes about a second there, and it
catches mutant 2 of revision D (``rtl/coef_interp.v`` line 141, bit 9 of
``pending_index1`` stuck at 1), which the sign-off bench and cases d and e
leave. The run ``signoff run signoff/descan_resampler_revd.toml --only
bench,coverage,mutants`` gave these figures.

.. list-table::
   :header-rows: 1

   * - Extra bench
     - Mutants caught
     - In control logic
     - Survivors
     - Mutant check
   * - Cases d and e
     - 25 of 30 (83.3%)
     - 20 of 20
     - 2, 5, 9, 15, 16
     - Fails (at least 85%)
   * - Cases d, e and f
     - 26 of 30 (86.7%)
     - 20 of 20
     - 5, 9, 15, 16
     - Passes

The sign-off bench alone still catches 25 of 30 (83.3%), and that figure
binds at a release. Mutants 5, 9, 15 and 16 are the four of Surviving
mutants below, each caught by a project check.

``make status-presetn``
^^^^^^^^^^^^^^^^^^^^^^^

``tests/status_presetn`` runs two inputs with ``clk`` at 741 ps and ``pclk``
at 5 ns. Input ``sticky`` sends a full frame with ``s_axis_tlast`` early in
row 3 and then a frame of 8,193 beats, so that ``STATUS`` reads 0x012
(``TLAST_EARLY`` and ``LONG_FRAME``). It then holds ``presetn`` low for 4
``pclk`` cycles 24 times, with both edges 0.3, 0.9, 2.5 or 4.2 ns after a
``pclk`` edge, and starts a ``STATUS`` read while ``presetn`` is low or 0, 1
or 2 ``pclk`` cycles after it rises. The master holds each access until
``pready``, as one that does not see the reset would. Every read must
return 0x012 without ``pslverr``.

Input ``clk_reset`` holds ``rst_n`` low for 60 ``pclk`` cycles six times,
pulses ``presetn`` for its minimum length inside it, and starts a
``STATUS`` read in each of the three ``pclk`` cycles in which ``presetn`` is
low, at two phases. Each read must end while ``rst_n`` is still low and
return 0x100 (``CLK_RESET``), and a read 12 ``pclk`` cycles after ``rst_n``
rises must return 0.

On the current RTL no read is wrong. On release 3.0's sources, whose
synchronizers of the sticky bits and of ``CLK_RESET`` are cleared by
``presetn``, all 24 reads of input ``sticky`` and the 6 reads inside
``rst_n`` return 0x000. Those reads end 15.8 to 19.7 ns after ``presetn``
rose.

``make reply-hold``
^^^^^^^^^^^^^^^^^^^

``tests/reply_hold`` runs with ``clk`` at 666.6 ps and ``pclk`` at 5 ns. The
output is stopped and one-beat frames are offered in every cycle, so that the
port holds ``s_axis_tready`` low while ``s_axis_tvalid`` is high and
``STALL_COUNT`` moves in every cycle. The testbench then makes 400
``STALL_COUNT`` reads, each after an ``ID`` read so that every load of the
reply changes ``u_apb.prdata_reg``. ``rst_n`` falls 12.000 to 21.177 ns
after each read starts, 23 ps later each time, and is released after its
minimum length. The testbench notes every change of ``u_apb.snapshot`` and
the ``pclk`` edge of every load of ``u_apb.prdata_reg``. A run fails when a
load comes less than one ``clk`` period after the snapshot changed, when a
served read returns a value that ``u_apb.stall_count`` held at no ``clk``
edge of the access, or when no read saw ``rst_n`` fall between the loads of
the snapshot and of the reply.

.. list-table::
   :header-rows: 1

   * - Sources
     - Reads served
     - Loads less than a ``clk`` period after a change
     - Closest load after a change
     - ``rst_n`` between the two loads
   * - Current RTL
     - 400
     - 0
     - 13.0 ns
     - 305
   * - Release 3.0
     - 400
     - 58 (``rst_n`` at 15.7 to 17.4 ns)
     - 0.0 ns
     - 305

Release 3.0 forces the snapshot's gate open in reset, so the snapshot takes
the count and then the cleared count at the first ``clk`` edges of the reset.
Its replies still pass the value check, because 0 is the count at an edge
inside the access once ``rst_n`` has cleared it.

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Time on the current RTL
   * - ``make port-accept``
     - 18 (6 cases at 3 lane counts)
     - 17 s
   * - ``make port-accept-selftest``
     - 3 (case f at 3 lane counts)
     - 3 s
   * - ``make status-presetn``
     - 2
     - 2 s
   * - ``make reply-hold``
     - 1 (400 reads)
     - 1 s
   * - ``make rules-released``
     - 18 on release 3.0's sources
     - 13 s

Revision C
----------

Revision C runs the checks above through its ``revc-`` targets, with the
rules that differ for it, and two checks of its own. ``make revc-selftest``
plants eight faults in a copy of its build, and the release 2.0 run caught
all eight.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Planted fault (self-test case)
   * - ``make revc-check-pin-view`` (``scripts/pin_view.py``)
     - The committed pin view ``signoff/revc/b1_pins.def`` equals a view
       written afresh from fix B1's routed DEF: die, core rows and every pin
     - The committed view changed (``revc_pin_view``)
   * - ``make revc-lef`` (``scripts/lef_pins.py``)
     - Revision C's LEF, from its MACRO line to its obstructions, equals
       fix B1's byte for byte (417 pins); the obstructions are not compared
     - A pin shape moved in the LEF (``revc_lef_pins``)
   * - ``make revc-check-floorplan``
     - As for revision A, with the die, core and every pin shape taken from
       the pin view instead of the pin plan, and every unused spare flop on
       a chain
     - ``m_axis_tvalid`` moved (``revc_floorplan_pin_moved``); a spare flop
       left off its chain (``revc_floorplan_spare_off_chain``)
   * - ``make revc-check-targets``
     - As for revision A, and each SRAM clock pin driven straight by a clock
       gate of its own within 5 um, and every unused spare flop's scan input
       on a chain
     - A bank's clock pin taken off its gate (``revc_targets_macro_clock``);
       a spare flop off its chain (``revc_targets_spare_off_chain``)
   * - ``make revc-scan-shift``, ``make revc-spare-report``
     - As for revision A, with the spare flops counted on the chains
     - A spare flop off its chain (``revc_scan_spare_off_chain``,
       ``revc_spares_off_chain``)

Revision D
----------

Revision D runs the checks above through its ``revd-`` targets, which
mirror revision C's on its own build folder (``build/revd``) with revision
D's constraints (``constraints/revd``). ``make checks-rev-d`` runs them
all, ``make revd-macro-clocks`` runs ``make macro-clocks`` on its routed
netlist, and ``make signoff`` runs both. Revision D has no pin view of its
own, so ``make revc-check-pin-view`` runs among its checks.
``make revd-selftest`` plants nine faults in a copy of its build: revision
C's cases but ``revc_pin_view``, run on revision D's layout, and the two
clock-path slew cases below. In the release 3.0 run it caught all nine.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Planted fault (self-test case)
   * - ``make revd-lef``, ``revd-check-floorplan``, ``revd-check-targets``,
       ``revd-scan-shift``, ``revd-spare-report``
     - As for revision C, against fix B1's LEF and pin view
     - The seven ``revc_`` cases, on revision D's build
   * - ``make revd-check-clocks`` (``scripts/clock_report.tcl`` with
       ``CLOCK_REPORT_SLEW_LIMIT=required``)
     - As for revision A, and the slew at every pin of each clock tree
       (buffers, gates and sinks, SRAM clock pins included), in both modes
       at SS, TT and FF, against the clock-path transition limit of the
       constraints (60 ps). A clock that the constraints give no such limit
       fails.
     - The limit lowered to 20 ps in a copy of the constraints, caught in
       ``func`` at SS (``revd_clocks_slew``); the limit removed, caught in
       ``shift`` at FF (``revd_clocks_no_limit``)
   * - ``scripts/revd_sdc.tcl`` (run by make ahead of every revision D
       stamp)
     - Makes revision D's constraints from revision A's, and stops on a
       line that it would otherwise carry over at the 1.35 GHz figures: a
       leftover 740.7 ps, a ``func`` port budget against ``clk`` that it
       gives no revision D share, or revision A's 296 ps budget
     - A port budget of 296 ps added to a copy of revision A's functional
       constraints (``revd_sdc_new_budget``)
   * - ``make revc-timing-record``, ``make revd-timing-record``
       (``scripts/timing_record.tcl``)
     - Times a routed layout with revision D's constraints, setup at SS and
       hold at FF in both modes, each in a session of its own, and puts
       every failing or nearly failing endpoint in one path class and one
       unit. For the worst path of each class it gives the cells, the wire
       share, the threshold mix, the clock arrivals and the distance, and
       for a failing class the cause that they point to. It judges no
       slack, but fails on a file that it cannot read, a path that it
       cannot class or a mode that it cannot time. The record goes to
       ``runs/timing_rev_c_at_revd.txt`` (revision C's layout) and
       ``runs/timing_rev_d.txt``.
     - The cause rule only: ``make revd-hold-cause``
       (``tests/hold_cause/run.sh``) raises the ``func`` hold uncertainty
       from 8 to 48 ps in a copy of revision D's constraints, times hold at
       FF in one session of the record, and requires the worst failing
       path (a one-wire scan link) to read short path; the same run on a
       copy of the record whose rule adds the common path pessimism, as the
       rule did before review row 25, must read otherwise (it reads clock
       skew). The classes and counts have no planted fault.
   * - ``make revc-hold-buffers``, ``make revd-hold-buffers``
       (``scripts/hold_buffers.tcl``)
     - Counts the hold buffers of a routed layout by the pins that they
       drive, and times every scan chain link at FF in ``shift`` mode by
       the clock branches of its two flops. It judges no limit, but fails
       on a file that it cannot read. The report goes to
       ``runs/hold_buffers_rev_c.txt`` and ``runs/hold_buffers_rev_d.txt``.
     - None

The checks of the RTL run on the current sources: ``make grant-latency``,
whose self-test runs release 3.0's kept sources as well, and ``make
survivors`` with the case ``conflict_full``. Revisions C and D share
release 3.0's sources, whose logic at four to eight lanes is the current
one. The timing record and the hold buffer
report judge no figure, so they have no planted fault of a layout. Each was
seen to fail on a file that it cannot read (a missing SPEF), and the timing
record also on an endpoint that it could not class, the spare flops' scan
inputs, before their class was added.

The timing record runs in openroad, whose timer sign-off uses. In the
layout tool's timer, which the flow's repair uses, ASAP7's full adders take
up to 28 ps more delay, and a first record made there failed
``u_coord.span_y[29]`` at -12.3 ps in release 3.0's layout, a path that
sign-off timed at +30.9 ps. In openroad the record agrees with sign-off's
worst setup slack, +14.0 ps on revision D's current layout.

Four-lane derivative
--------------------

The derivative runs the checks above through its ``l4-`` targets on its
own build folder (``build/l4``) with its constraints (``constraints/l4``,
revision C's with revision D's clock-path limit, made by
``scripts/l4_sdc.tcl``). ``make checks-l4`` runs them all, and ``make
signoff-l4`` runs them with the RTL's own checks ahead of the sign-off
command. Synthesis and equivalence take the define ``DSR_LANES=4`` in place
of the ``LANES`` parameter. ``make l4-selftest`` plants ten faults in a
copy of its build: the three below and revision C's and D's cases on
spares, SRAM clock gates and clock-path slew.

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Planted fault (self-test case)
   * - ``make l4-check-floorplan`` (``scripts/check_floorplan.tcl`` with
       ``FLOW_REVISION=l4``)
     - As for revision A, with the derivative's die and core
       (``FROZEN_OUTLINE``) and the core's southwest corner
       (``FROZEN_CORE_ORIGIN``), and every signal pin on fix B1's edge and
       in fix B1's order along that edge
     - Two input stream pins traded in a copy of the placed DEF
       (``l4_floorplan_pin_order``); another core corner
       (``l4_floorplan_origin``); revision A's outline
       (``l4_floorplan_outline``)
   * - ``make l4-outline`` (``scripts/outline.tcl``)
     - Sizes the outline by the specification's rule from a synthesized
       netlist; it judges nothing, and on revision A's netlist it gives
       revision A's frozen outline
     - None
   * - ``make l4-check-views`` (``scripts/check_views.py --rev l4``)
     - As for revision A, with the derivative's rows of the pin plan
     - The view cases of revision A
   * - ``make releases-check``
     - Revisions C and D rebuilt from their kept sources have the
       synthesized and routed netlists and the routed DEFs of releases 2.0
       and 3.0 byte for byte (``runs/releases_c_d.sha256``)
     - One checksum replaced in a copy of the list (``releases_check``)
   * - ``make l4-queue-bench`` (``tests/l4_bench``)
     - A testbench of its own (``queue_tb``) at ``DSR_LANES=4`` fills the
       row writer's write queues through the ports. Frames that read only
       two of their last rows, with ``a11`` = 0 and the source column moving
       half a pixel per output row, hold two banks of one or two bank
       columns in every cycle while the next frame's first rows arrive at
       full rate, so those rows' writes wait until their queues are full.
       Other runs hold a frame's input after its first rows until its output
       is nearly done, so that words of its unread rows still wait at its
       last grant, and stream frames at a scale of 3.9, and at a scale of
       2 with ``a10`` near the range check's limit. The output is ready,
       or low in random bursts, and every output beat must equal the
       model's. It takes its seven runs from its entry in the derivative's
       sign-off configuration.
     - ``make l4-queue-bench-selftest``: entry 2 of bank column 1's queue
       takes the word on the input instead of entry 3's at every pop
       (mutant 19 of the derivative's draw), which each ``held_rows`` run
       must catch by a pixel mismatch (``full_queue_pop``)

``make selftest-rtl`` runs the self-test cases that need no layout of
revision A (the RTL copies, the constraint generator, the command check
and the release checksums), which CI runs in place of ``make selftest``.

Spare cells
-----------

The layout carries clusters of spare cells for later metal-only fixes. Every
check finds them by the prefix ``spare_c`` that the flow's settings give
(``spare_prefix``). A spare is used when its output drives a load or one of
its inputs, the clock pin aside, is on a net other than a spare tie net.
A used spare is a functional cell, and every check counts it with the
functional logic. The unused ones are counted apart, so that a spare never
hides a fault of the design or fails a target that it has no part in.

.. list-table::
   :header-rows: 1

   * - Check
     - How it counts the spares
     - Planted fault (self-test case)
   * - ``make spare-report``, ``make revb-spare-report``,
       ``make a1-spare-report``, ``make b1-spare-report``
       (``scripts/spare_report.tcl``)
     - Counts by kind and cluster, used and left, and fails unless every
       cluster holds the whole mix and both tie cells. Each used spare is
       listed with its cluster, the net that it drives and its input nets.
       Every input of a used spare must have left the tie nets, except the
       set and reset of the resettable flop, which may stay on the high net,
       and its output must drive a load. Every input of an unused spare must
       sit on its own cluster's tie net (set and reset of the resettable
       flop on the high net) and every output must be open. Every clock pin
       must be on a net that carries a clock, and no tie net may reach a
       cell outside its cluster or a port. Every unused spare must have
       dont_touch, every spare the FIRM status, which come from the database
       since a DEF carries neither. A cluster is complete while none of its
       spares is used. The report measures the largest Manhattan distance
       from the rows, sampled every 1 um, to the nearest cluster, overall
       and in split and base tiles, once to every placed cluster, where it
       fails above 30 um, and once to the complete clusters alone. It
       reports the spares' area, their TT leakage as an estimate, and their
       share of the cells and of the core area. The report is kept in
       ``runs/`` when it passes.
     - Input B of a spare NAND2 taken off its tie net
       (``spares_input_open``); a spare NAND2 wired in front of a design
       NAND2 with input B left on its tie net (``spares_used_tied``); both
       inputs of a spare NAND2 on a design net and its output open
       (``spares_used_open``)
   * - ``make check-targets``
     - Gives the cell counts and the SLVT share for the functional cells,
       used spares included, and for all cells, and judges the 25% limit on
       both. A used spare clock gate is checked as every functional gate,
       and a used spare flop joins the registers whose gated share is
       measured. Unused spare clock gates must have ENA and SE tied, and
       unused spare flops every input but the clock. Both are counted on a
       line of their own.
     - A spare flop clocked by its cluster's spare clock gate, which makes
       the gate used with its enable tied (``targets_spare_gate``); a spare
       clock gate enabled from a design net, clocking a spare flop, with SE
       left tied (``targets_spare_used_gate``)
   * - ``make check-floorplan``
     - Holds a used spare flop to the rule that every flop but the reset
       synchronizers is a scan flop. Counts the unused spare flops on a line
       of their own, and fails if one is a scan flop. ``SCAN_DEF`` points
       the scan part at another layout, such as a fix's routed DEF.
     - A spare flop swapped to SDFHx1 in the placed DEF
       (``floorplan_spare_scan``); a spare flop wired in front of a design
       NAND2 in the placed DEF (``floorplan_spare_used``)
   * - ``make scan-shift``
     - Counts the spare flops by cell. A used spare flop must be on a chain,
       and an unused one must be off the chains and have no scan input. A
       flop that only the chain reaches (its scan pins, and a scan input or
       ``scan_out`` as its only load) counts as unused. The cell models
       cover flops with asynchronous set and reset, which the spares'
       resettable flop needs.
     - A spare flop made a scan flop and spliced into a chain in front of a
       flop on its own clock net (``scan_spare_chained``); a spare flop wired
       in front of a design NAND2 in the netlist (``scan_spare_used``)

In the release run of release 1.1, the four spare cases and
``views_shift_c2o`` were caught with the rest, and ``make spare-report`` and
``make revb-spare-report`` passed on both revisions' routed layouts. The five
used spare cases came later. On release 1.1's layouts, ``make selftest``
then caught all 33 faults (33 passed, 0 failed, about 12 minutes on four
threads).

Note that a spare flop has no scan input, so a fix that uses one fails
``make check-floorplan`` and ``make scan-shift``.

Mask comparison
---------------

A metal-only fix is judged by the masks that it changes, which a comparison of
the GDS files shows. The files carry the dates of the library and of each
structure, so two builds of the same layout never agree byte for byte.

``make gds-same FIRST_GDS=... SECOND_GDS=...`` (``scripts/gds_same.py``)
compares the two record streams with those dates blanked, and exits 0 only if
every other byte agrees. Use it to show that a rebuilt base is the layout of
its release.

``make mask-diff BASE_GDS=... FIXED_GDS=...`` (``scripts/mask_diff.py``)
flattens both top cells and takes the XOR of every GDS layer and datatype, in
tiles run side by side. It prints one line a layer, named from the platform's
KLayout layer properties, with the count of differing shapes (merged), their
area and the texts that differ, then the changed masks. It also compares the
definition of every cell and the placement of the top cell's instances. The
GDS carries no instance names, so an instance counts as moved when the same
cell is missing at one place and found at another, and a resized cell shows
as one added and one removed. Give the fix's rules in ``MASK_ARGS``:

.. list-table::
   :header-rows: 1

   * - Option
     - Fails when
   * - ``--allowed M2,V2,M3``
     - A layer outside the list changes, in any datatype (``M4`` covers
       ``M4 drawing``, ``M4 pin`` and ``M4 label``)
   * - ``--expect-same M8,M9``
     - A listed layer changes
   * - ``--metal-only``
     - A cell's definition or the placement of any instance, fill cells
       included, differs
   * - ``--layers M4,M5,M6``
     - Compares the listed layers alone (the cells and placement are still
       compared)

Both scripts exit 2 when a file is missing or unreadable, and the comparison
also when a layer is not in the platform's layer map. On revision A's routed
GDS against itself the comparison takes about 2 minutes on 4 threads, of
which 70 s go to the XOR of the layers inside the cells and 15 s to the
placement. The self-test plants a 2 x 0.5 um rectangle on M5 in a copy of the
GDS, which the comparison must report as the one changed layer
(``masks_rectangle``, run on M4 to M6 alone to save time), and moves one
coordinate by one database unit, which ``gds_same.py`` must find
(``gds_byte``).

Metal-only fixes
----------------

The fixes A1 and B1 of release 1.2 have checks of their own, besides the
checks above, which ``make signoff`` runs on them with the ``a1-`` and
``b1-`` prefixes (``check-targets``, ``check-clocks``, ``scan-shift``,
``port-report``, ``check-views``, ``counter-sim``).

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
   * - ``make base-check``
     - The rebuilt bases are release 1.1's: the DEF, database, netlist and
       LEF of revisions A and B match the checksums in
       ``eco/release_1_1.sha256`` byte for byte. Each fix waits for it.
   * - The fix script (``eco/counters.tcl``)
     - No cell of the base is added, removed, moved or resized, fill
       included; every net that the fix leaves alone keeps its wires shape
       for shape; the router leaves no violation on the whole die and
       ``check_wiring`` finds no open. It stops on the first miss.
   * - ``make a1-masks``, ``make b1-masks``
     - The fix's GDS against its base's by layer: no cell definition or
       placement differs, only V1 to M5 may change, and M1, V5 to M9 must
       not. The list goes to ``runs/masks_a1.txt`` and ``runs/masks_b1.txt``.
   * - ``make a1-lef``, ``make b1-lef``
     - The fix's LEF is its base's byte for byte.
   * - ``make a1-fix-paths``, ``make b1-fix-paths``
       (``scripts/fix_paths.tcl``)
     - Setup at SS and hold at FF into each counter's clock gate and through
       every net that the fix added, on the hand-off SPEF, beside the same
       paths of the base. Any negative slack fails. The self-test runs it
       with a 250 ps clock (``fix_paths_tight``).
   * - ``make a1-eq``, ``make b1-eq``
     - The fix's routed netlist is equivalent to the current RTL, with the
       new synthesis's stages as hints. Release 1.1's routed netlist against
       the same RTL gave no answer within 300 s (exit 2, counted as a
       failure), as a proof of equality cannot be found for it.

Surviving mutants
-----------------

The sign-off bench catches 27 of its 30 mutants in release 1.2 and 26 of
its 30 in revision C. It may not look inside the design, and the four
survivors change no port that its runs read, so each has a project check
that looks inside instead.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the ports do not show it
     - Check that catches it
   * - ``rtl/clock_gate.v`` line 13: the pixel gate of beat 4, column 3
       is not forced open in reset
     - The pixel register then keeps its old value through reset. At six
       lanes the group that completes beat 3 after a reset also writes
       column 3 of beat 4, so the pixel is new before the output register
       can load that beat. A monitor on the bench runs at 4, 6 and 10
       lanes, not kept in the project, found no earlier load. In four
       states the pixel is unknown after power-up in the original too.
     - ``make reset-x``, which sees the gate closed in reset
   * - ``rtl/row_writer.v`` line 168: the head entry of column 0 loses the
       dead flag of the word that moves into it
     - Without its dead flag the word is still held back while its frame's
       context is marked read, so it is written only if a frame of the same
       tag starts in the few cycles before it leaves the queue. The next
       frame's write of the same row and half then follows it in the same
       queue, before any read. The bench runs show no difference at the
       ports.
     - ``make discard-proof``, which fails about ten ``clk`` cycles after
       reset. With only the main property kept, the solver shows the
       discarded word being offered to its bank.
   * - ``rtl/row_writer.v`` line 88: ``~slot_taken`` stuck at 1, so every
       accepted beat claims its slot
     - A claim of a slot that the frame already owns writes the same tag
       and row. It differs only when that slot is released in the same
       cycle, which ``make slot-claims`` finds in no bench run.
     - ``make slot-claims``, at the second beat of the first row
   * - ``rtl/apb_regs.v`` line 434: bit 12 of ``conflict_count`` stuck at 0
       in ``&conflict_count``, so ``CONFLICT_COUNT`` is never full
     - The counter wraps at 0xFFFFFFFF instead of holding. No bench run
       comes near 2^32 conflict cycles, and the bench does not load the
       count.
     - ``make counter-proof``, which fails at ``conflict.held_full``.
       ``make counter-sim`` on the same copy also reports
       ``CONFLICT_COUNT wrapped``, but has no case for it.

None of these checks counts in the sign-off command's mutant score, which
runs the sign-off bench alone.

At four lanes a group's reads take fewer banks, so the row writer's queues
seldom reach four words, and the sign-off bench catches 25 of the
derivative's 30 mutants, below the bar of 26. The derivative's sign-off
configuration therefore runs ``queue_tb`` as an extra bench. It catches
mutant 19 (``rtl/row_writer.v`` line 162, entry 2 of bank column 1 takes
the input word while the queue pops with four words) and the control
mutant 101 (line 147, the load of that entry inverted). With it, the run
``signoff run signoff/descan_resampler_l4.toml --only
design,bench,coverage,mutants`` gave 26 of 30 (86.7%) and 19 of 20 in
control logic (95%). An extra bench counts for the coverage and mutant
checks but not at a release, where the sign-off bench alone binds. That
still gives 25 of 30 (83.3%) at four lanes, so a release run of the
derivative misses the mutant bar.

On the current RTL ``make l4-queue-bench`` passed all seven runs, and its
self-test's fault failed the three ``held_rows`` runs and both ``wide``
runs with pixel mismatches, while the two ``dead_words`` runs passed it,
since their filled queues belong to rows that no frame reads.

Mutants 15 and 16 survive the extra bench as well. Read from the RTL, a
queue's dead words leave one a cycle from the cycle in which their frame is
marked read, and a held SOF of the next frame of the same tag starts that
frame three cycles later at the earliest, so a lost dead flag would show
only with five dead words in a queue of four. A slot is never released
below the mark while a beat of its row still arrives.

The equivalence rule in ``tools/`` is the equivalence checker's own verdict,
and the protocol models have their own broken variants (see the protocol
document).
