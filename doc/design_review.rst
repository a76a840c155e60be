Design review
=============

The architecture was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a
fault that was shown with a failing case, the fix that the specification
took, and the test or run that covers it. Rows 1 to 11 come from the first
review of the plan, rows 12 to 15 from a second reading of it, rows 16
to 19 from a reading of revision C's SRAM clock gating before its layout,
row 20 from a reading of revision D's plan, rows 21 to 27 from a
reading of revision D's changes before its layout was signed off, row
28 from a reading of the group split at nine and ten lanes after release
3.0, and rows 29 and 30 from the reading of the plan's four-lane
derivative before its layout.

For rows 21 to 27 the changes since revision D's limits were taken in were
read: its constraints and their generator, its sign-off configuration,
``design.json`` and revision C's copy of it, the flow settings and the
clock tree script, the clock report, the timing record script and its
record of revision C's layout, the grant-latency check and the self-test
changes, the Makefile and CI. The specification, the interface, the
integration notes, the unit descriptions, the checks document, the
requirements, the architecture plan (section Revision D) with its review
(section Review of the revision D plan) and revision D's locked limits were
read against them, and so were the layout and clock report logs of revision
D's first two layouts and revision C's layout logs. The generator was run
again and gave both copies byte for byte, both configurations pass
``signoff validate``, and the revision D targets were read with ``make
-n``. No layout or sign-off run was made for this reading. Of revision D's
project checks only the clock report had been run (its timing record, scan
shift, equivalence, port report and self-test had not), revisions A and C
were not rebuilt with the changed flow, and the RTL was read only where a
crossing bound depends on it.

Checked and held:

- Every port budget against the locked limits in both modes (347, 267, 334
  and 267 ps, APB 2.25 ns, scan 267 ps on ``clk`` and 2.25 ns on ``pclk``
  in ``func``, 4.0 ns in ``shift``), with the stream and APB ports' shift
  entries.
- The crossing bounds of one ``clk`` period. The handshake word and its
  request leave the same ``pclk`` edge, and the word is read two ``clk``
  edges after the request is first caught. The reply word is read at least
  a ``pclk`` period after the acknowledge is caught.
- The reset lengths, which are counted in cycles of each clock and do not
  depend on their ratio.
- The clock report, which reads the 60 ps limit from the written
  constraints and the slew at every tree pin in both modes at SS, TT and FF
  (54.1 ps at worst on revision D's second layout, with insertion 283.6 to
  318.2 ps and skew 34.5 ps at SS).
- The SRAM gate ``ICGx8DC``, which has the state table and pins of
  ``ICGx4`` and 3.7 fF more clock load.
- The ``FLOW_REVISION`` guards, which leave revision A's and C's code paths
  as they were (read, not shown by a rebuild).
- The timing record's coverage of ``pclk``, the shift mode and the
  ``set_max_delay`` paths.
- The clock's high phase of 333 ps against pulse width limits near 50 ps.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Slots released only after the last group that read the row. At 3
       degrees and +24 rows no group reads rows 0 to 16, slot 0 never
       frees, and the first frame stops at output row 33. At -24 rows,
       rows 239 to 255 are never read and the next frame stops.
     - High
     - Release by a rising low-water mark, and release all of a frame's
       rows at its last grant.
     - Protocol models (never-read rows); bench runs ``workload`` and
       ``corner_neg`` over three back-to-back frames.
   * - 2
     - ``m_axis_tready`` reached only a register. A registered copy
       cannot decide at the edge where a beat is taken, so a beat is sent
       twice or lost.
     - High
     - ``m_axis_tready`` drives the output register's load enable
       through its clock gate, budgeted for both revisions' pins.
     - Bench run ``random_stalls`` with AXI4-Stream assertions; sign-off
       slack on that path.
   * - 3
     - Credits returned per beat and spent per group. At four lanes the
       scheduler stops after 23 groups, and at ten lanes the output buffer
       overflows.
     - High
     - Credits in pixels; groups end at the row end with a lane-valid
       mask.
     - Project test at ``LANES`` 4, 6 and 10.
   * - 4
     - A short frame left groups waiting for rows that never come, and a
       missing TLAST wrote a 33rd beat into another slot's word.
     - High
     - Beats and rows counted by the port; the rest of a short frame reads
       as outside; sticky error bits.
     - Bench run ``framing``, each error followed by a good frame.
   * - 5
     - A synchronous reset never reaches a clock-gated register whose gate
       is closed, so state from before the reset, or X at power-up,
       survives.
     - High
     - ``clock_gate`` is forced open while its domain's reset is asserted.
     - Four-state reset simulation, which also checks that every gate is
       open in reset; bench run ``resets``.
   * - 6
     - Maps beyond the throughput range: 15 degrees needs about 67 live
       rows and a flip needs row 255 first, so the window deadlocks.
       Coordinates in s10.17 wrap at 2552 and read inside the frame.
     - High
     - 13 integer bits; range check at SOF; a rejected map gives a zero
       frame at full rate and an error bit.
     - Bench run ``maps``, each map followed by a good frame.
   * - 7
     - A reset asserted between edges drives synchronous-reset registers,
       so the ports toward a running neighbor can go metastable.
     - Medium
     - ``reset_sync`` synchronizes assertion as well as release; minimum
       lengths in cycles of each clock.
     - Bench run ``resets`` at the minimum lengths and at each cycle of a
       handshake.
   * - 8
     - When ``rst_n`` alone reset the ``clk`` side, captured control values
       returned to reset values while the APB side kept the old ones.
     - Medium
     - The ``clk`` side takes its control values again from ``pclk`` when
       it leaves reset (level synchronizers only).
     - Bench run ``resets``: ``rst_n`` alone, then a frame with the enable
       still set.
   * - 9
     - A coefficient pair at the end of the north row made that row
       242.2 um wide, wider than the outline below six lanes.
     - Medium
     - Coefficient macros in the west region; bank rows of four pairs
       (193.8 um).
     - Floorplan check in CI.
   * - 10
     - M2 and M6 both run horizontally, so the rails were tapped only
       under the M7 straps through single-cut stacks.
     - Low
     - M5 straps across the whole core.
     - Sign-off ``ir`` at 3% per rail; grid derivation in the
       specification.
   * - 11
     - Five buffered binary levels from the southwest pin, with the 5%
       derate, reach 372 to 389 ps of insertion against 380 ps.
     - Medium
     - Planned trunk with few levels and large clock cells.
     - Clock tree script (insertion and skew at every corner, SRAM clock
       pins included).
   * - 12
     - With y falling along a row (a10 = -0.0523), the mark at a row's
       first group was min(39, 41, 27) = 27, so row 26 was released while
       the row's last group still needed it, and input row 90 could
       overwrite it.
     - High
     - The mark also takes floor y at the right end of the current row.
     - Protocol models (falling row); bench run ``random_stalls`` with
       both signs of a10.
   * - 13
     - A 32nd beat without TLAST, then a beat without SOF: one rule made it
       pixel 0 of the next row, another dropped it and everything up to the
       next TLAST. An early TLAST had no rule.
     - Medium
     - The beat count alone places every beat; TLAST only sets error bits.
     - Bench run ``framing``.
   * - 14
     - Consecutive short frames while the output is stalled: the third
       SOF found the single held map in use, so a map and scan index were
       overwritten.
     - High
     - Each frame is accepted or discarded, and its map requested, as its
       SOF beat moves. The interpolator keeps up to three maps in frame
       order, and the port lowers ``s_axis_tready`` before an accepted SOF
       beat can find no place. The previous frame still ends when the SOF
       is seen.
     - Bench run ``framing`` (short frames under a stalled output);
       ``make port-accept`` and ``make rules-released``.
   * - 15
     - Clearing the enable in mid-frame had three readings, which give
       different pixels or a stopped stream.
     - Medium
     - The enable is sampled only at SOF; an accepted frame finishes; a
       disabled frame is taken and dropped.
     - Bench run ``framing`` (enable cleared and set in mid-frame).
   * - 16
     - A node write and an interpolator read of the node table never met
       in any run of the sign-off bench (``node_wr_valid & rd_valid`` was 0
       in every cycle). A copy whose write ignored the read in the same
       cycle, writing over the node being read, passed all nine runs.
     - Medium
     - A test of the node table of its own, with writes in every cycle of
       the 24-cycle read window and next to it. It fails when a case never
       occurs.
     - ``make node-table`` (``tests/node_table``), with three planted
       faults: the write over a read, the low macro's gate enabled by reads
       alone, and an idle table that follows the node write address.
   * - 17
     - The specification said that the macros see the chip enable low while
       ``rst_n`` is asserted. An access registered in the cycle before the
       reset still completes at its first edge (13 bank edges in the
       ``resets`` run), and the reset takes two ``clk`` edges to arrive.
     - Low
     - The text says that such an access completes at the first edge of the
       reset, and that the gates are open with no access from the second.
     - Text only. ``make reset-x`` checks that every gate is open in reset.
   * - 18
     - The specification said that no register captures a macro's held
       read data. The interpolator's coefficient register and the read data
       registers in reset do capture it, and the interface of
       ``sram_256x64`` called it undefined.
     - Low
     - Both texts say that the word holds while the macro is not clocked
       and that no result uses it.
     - Text only. Release 1.2 and revision C were run side by side under
       the sign-off bench with no difference in ports or macro accesses.
   * - 19
     - The node table's held address and write enable change few pin
       toggles (226 against 232 over the workload), while the hold costs
       nine flip-flops, a clock gate and a mux stage.
     - Low
     - Kept, because the specification asks that an idle macro's inputs
       hold. Without it the address follows the node write address while
       the table is idle. Its cost is below 1 uW.
     - ``make node-table`` checks the hold, and fails on a copy without it.
   * - 20
     - The specification counted 9 cycles from the grant to the output
       register, naming the pixel buffer write (cycle 9) for it, which left
       one cycle of the bound free for the faster clock. The beat loads the
       output register one edge later, so with the output ready the count
       is already 10. A stage added in the lanes or the crossbar would make
       it 11, past the bound.
     - High
     - The count names the output register (10 cycles). Revision D adds no
       register stage between the grant and the output register, and takes
       its time from logic within and between the existing stages,
       placement, the clock and SLVT.
     - ``make grant-latency`` on the RTL (10 cycles for every beat), with a
       lane stage added and one removed as planted faults; the frame cycles
       at six lanes (11,019) in the locked bench.
   * - 21
     - Revision D is built and checked by no gate. CI builds revision C and
       release 1.2 only, ``make signoff`` and ``make release`` run revision
       C's configuration, and ``checks-rev-d`` leaves out
       ``revd-macro-clocks``. Revision D's first layout had 85.6 ps of slew
       at ``clk_root/A`` at SS, with 19 tree pins over the 60 ps clock-path
       limit, and only a run of ``make revd-check-clocks`` by hand showed
       it. That layout, or one that misses setup after routing, passes CI
       and ``make signoff``. The README and CI text still say that ``make
       bench`` runs revision C's configuration, which it no longer does.
     - High
     - Add revision D's layout through routing and its checks
       (``checks-rev-d`` with ``revd-macro-clocks``) to CI, and let ``make
       signoff`` rebuild revision D and run the command on its
       configuration beside revision C's. Made: CI runs revision D's
       layout, ``checks-rev-d`` with the timing record and hold buffer
       report, ``revd-macro-clocks`` and ``revd-selftest``; ``make
       signoff`` and ``make release`` sign off revision D, and revision C
       moved to ``make signoff-2.0`` and ``make release-2.0``.
     - CI and ``make signoff`` on a revision D build, with ``revd-selftest``
       (``revd_clocks_slew``, ``revd_clocks_no_limit``) in CI: the CI run
       of commit 4dceb7e passed its 50 steps, and the release 3.0 run gave
       SIGNOFF PASS.
   * - 22
     - The grant-to-output bound of 10 cycles fails at nine and ten lanes,
       which the architecture accepts. The lanes then produce more than the
       eight pixels a cycle that the output takes, beats queue in the buffer
       with the output ready, and ``make grant-latency`` measured 10 to 14
       cycles (23,509 and 24,333 of 24,576 workload beats over 10). The
       specification now says that the bound holds up to eight lanes, which
       narrows a fixed point of the architecture, and the check runs only at
       the built lane count (six), so neither a gate nor an open item holds
       the miss.
     - Medium
     - Fixed in the current RTL; revisions C and D keep the released
       sources. Holding groups back could not close it alone, because a
       group of ten pixels that arrives on six or more waiting pixels
       (nine pixels on seven or more) completes two beats in one cycle,
       and the second reaches the output register a cycle late however
       empty the buffer is. At nine and ten lanes the coordinate
       generator now splits such a group: the first part ends one pixel
       short of the second beat and the rest, one pixel, is granted as a
       group of its own in a later cycle. Every other group keeps its
       pixels, and at four to eight lanes the logic is the released one
       (the same netlists at four and six lanes). Frame cycles went from
       8,203 to 8,226 at nine lanes and from 8,204 to 8,209 at ten. The
       specification's change record gives the reason and cost, and
       release 3.0's sources stay in ``rtl/release_3_0`` for revisions C
       and D.
     - ``make grant-latency`` at 4, 6, 8, 9 and 10 lanes: 10 cycles for
       every beat. Its self-test case ``released_sources`` (``make
       grant-latency-released``) passes only when the check fails on
       release 3.0's sources at nine and ten lanes, where 23,509 and
       24,333 of the 24,576 workload beats are late.
   * - 23
     - The documents still describe the 1.35 GHz revisions only. The
       specification's clock table gives 740.7 ps, the interface gives
       ``clk`` as 1.35 GHz, and the integration notes list revisions A to C
       with A's and B's budgets, say that the respin on B1's pins keeps B's
       budgets, and give ``clk`` as 740.7 ps. An integrator of revision D
       who follows them gives the top 385 ps of the input stream and 370 ps
       of the output stream, where revision D was closed for 347 and
       334 ps, so the top's budget is 38 and 36 ps optimistic, and 29 ps on
       each ready signal. The checks document has no revision D section
       (the ``revd-`` checks, the clock-path slew cases, the timing record),
       and the hand-off notes name only revisions A's and B's view checks.
     - Medium
     - Give revision D's clock, port budgets and clock figures in the
       specification, the interface and the integration notes, and its
       checks in the checks document. Made, with the figures of the
       release 3.0 run.
     - Text only. ``make revd-check-views`` compares the hand-off
       constraints and models with the routed timing.
   * - 24
     - Nothing remakes or compares revision D's constraints before a layout
       or a sign-off run. Revision D's stamps hash the committed copies in
       ``constraints/revd`` without depending on them, so the rule that
       makes them from revision A's constraints runs only for the two
       timing-record targets (revision B's stamp depends on its copies). A
       change to revision A's functional constraints leaves revision D
       built and signed off with the old copy. The generator also stops on
       a leftover 740.7 but would copy a new line at 296 ps unchanged.
     - Low
     - Let revision D's stamps depend on the copies, as revision B's does,
       and check in CI that the generator's output equals the committed
       copies. Made: every revision D stamp now depends on both copies, so
       the generator runs first and a changed source reaches the layout.
       The generator now also stops on a ``func`` port budget against
       ``clk`` that it gives no revision D share, and on revision A's
       296 ps budget on any line it does not replace; its output for the
       committed sources is unchanged.
     - ``make -n revd`` runs the generator ahead of the stamps. No CI step
       compares the copies, since each build remakes them. The
       ``revd_sdc_new_budget`` case of ``make revd-selftest`` adds a 296 ps
       output budget to a copy of revision A's functional constraints,
       which the generator must refuse; the generator before this change
       passed it (seen MISSED).
   * - 25
     - The timing record's cause rule adds the common path pessimism to the
       hold skew instead of taking it off, because the timer gives it a
       negative sign for hold. On the grant loop's worst hold path in the
       record of revision C (launch 175.9 ps, capture 202.7 ps, pessimism
       -24.7 ps) the rule reads 51.5 ps of skew where 2.1 ps remain, so a
       failing hold path of that shape would be put down to clock skew
       rather than a short path.
     - Low
     - Take the pessimism's magnitude off for both checks and print it as a
       positive figure. Made, with the pessimism now read from each worst
       path's own report.
     - A planted hold failure on a short path (a larger hold uncertainty in
       a copy of the constraints) whose cause must read short path. Made
       after release 3.0 as ``make revd-hold-cause``: with 48 ps of hold
       uncertainty in ``func`` on revision D's layout the worst path
       (-34.8 ps, a one-wire scan link in lane 5, launch 179.7 ps, capture
       206.8 ps, pessimism 23.6 ps) reads short path, and a copy of the
       record whose rule adds the pessimism reads clock skew, which the
       test requires.
   * - 26
     - The timing record classes a path by the unit of its endpoint, so in
       ``func`` mode a scan chain path is counted under the unit of its
       capturing flop. The worst hold path of every class in the record of
       revision C ends at a scan input, for example ``u_sched.pending[16]``
       to ``u_sched.pending[17]/SI`` under the grant-and-retire loop and a
       spare flop to a row writer flop under the row writer. A hold failure
       on the chains would read as a grant loop, lane or crossbar failure.
     - Low
     - Class every path that ends at a scan input as a scan chain path in
       both modes, and class the shift mode's other paths by unit. Made
       for the ``func`` mode (class "scan inputs of functional flops");
       the ``shift`` mode keeps one class.
     - The record of revision D's layout (``make revd-timing-record``) with
       the chain paths in a class of their own: 14,821 endpoints within
       100 ps of failing, the worst at +5.2 ps, in the release 3.0 run.
   * - 27
     - The specification bounds grant to output register at 10 cycles
       because the row-release credit relies on it, but no document says
       what that credit counts (the only credit described is the output
       buffer's pixel credit, which does not depend on the latency).
       ``make grant-latency`` judges each beat by the grant of the group that
       completes it and leaves out pixels that wait for the rest of their
       beat. In the workload run at six lanes 99,840 of the 196,608 pixels
       wait, up to 42 cycles after their own grant with the output ready, so
       the count that the bound is checked on cannot be traced to its
       reason.
     - Low
     - State what the row-release credit counts, or that the bound is per
       beat from the grant of its last pixel, and give the pixels' wait
       beside the count. Made in part: the specification now names the
       pixel credit accounting as the row-release credit; what it counts
       against the latency is not derived.
     - Text. ``make grant-latency`` already reports the wait (99,840
       pixels, up to 42 cycles).

Group split at nine and ten lanes
---------------------------------

For row 28 commits 47e2009 to fcf67f3 were read, the change that splits a
group at nine and ten lanes so that no group completes two output beats.
The diff of the RTL, the tests and the documents was read against the
specification, the interface, the unit descriptions and the architecture
plan, and so were the Makefile's source lists, ``design.json`` and
``signoff/revc/design.json``. With the simulator, all seven bench runs were
made at 4 to 10 lanes on the current RTL and on release 3.0's kept sources,
``make grant-latency`` (also at five and seven lanes) and its self-test were
run, the lanes testbench was run at nine and ten lanes with the grant
latency checker bound in and with six planted faults of the split, and the
four-state reset simulation was run at 6, 9 and 10 lanes. Both sets of
sources were synthesized at 4, 6, 9 and 10 lanes. No layout and no sign-off
run were made, and the new logic was not timed beyond synthesis.

Checked and held:

- The split rule. At nine lanes a group is cut only at beat offset 7 (parts
  of 8 and 1 pixels), at ten lanes only at offset 6 (9 and 1), which gives
  32 groups a row, covers every pixel once and never completes two beats
  in a group.
- Grant to output register with the output ready. Every beat took 10
  cycles in the workload and ``corner_neg`` runs at 4 to 10 lanes, and in
  the ``maps``, ``framing``, ``resets`` and ``apb`` runs at nine and ten
  lanes.
- No register stage between the grant and the output register. The
  netlists at nine and ten lanes add 13 flip-flops, all of them the
  generator's ``column``, ``split`` and ``rest``. The grant-and-retire loop
  is unchanged, and the scheduler's new row bound lies before the wait
  register.
- Four to eight lanes. The bench logs of all seven runs at 4, 5, 6, 7 and 8
  lanes are equal byte for byte between the two sets of sources, and
  synthesis at four and six lanes gives equal netlists (49,004 and 63,885
  cells). The recorded cell counts at nine and ten lanes (91,161 and
  100,189) and frame cycles (16,393, 11,019, 8,445, 8,226 and 8,209 at 4,
  6, 8, 9 and 10 lanes) were measured again.
- Credits. A split group spends its valid lanes and is checked against a
  full group, and a partial beat holds at most 7 of the 128 credits, so the
  rest cannot wait forever. The ``random_stalls`` runs with seeds 1 to 4
  pass at nine and ten lanes with the buffer's overflow assertion.
- Row release. The mark terms are taken at each group's own first column,
  and the scheduler bounds the rows by the last valid lane. The released
  bound planted in the current scheduler is caught at nine lanes, though it
  passes all seven runs at ten.
- Resets and modes. ``column`` and ``split`` clear in reset and in the idle
  state, the reset simulation passes at nine and ten lanes, and so do the
  ``resets`` runs and ``corner_neg`` with ``test_mode``.
- Revisions C and D. Both design files and the Makefile's lists (and the
  lists of the fixes and their bases, which derive from them) name the two
  kept copies. The copies equal the files of commit 1ad955b byte for byte,
  which have not changed since release 2.0, and both configurations pass
  ``signoff validate``.
- The tests against a broken split. A rest one pixel short fails ``make
  grant-latency`` at both lane counts (a group with no valid lane, pixels
  and beats apart) and the bench. A wrong step after the first part or
  after the rest at nine lanes fails the bench's pixel check, which the
  check requires, although its latency verdict passes.
- The conflict count with no row write in the way. A split group counts at
  most the cycles of the whole group, because a read waits only for lower
  reads and the four reads of one lane never conflict. Row 28 shows where
  this differs from the bench's model.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 28
     - At nine and ten lanes ``CONFLICT_COUNT`` counts the groups as split,
       while the bench's model predicts it over whole groups of ``LANES``
       pixels, and the interface's register table does not say that groups
       are split. The claim that the count stays the model's rests on the
       ``apb`` run's conflict frame, whose split-off pixels at nine lanes
       (columns 71, 143 and 215) read only outside the frame, so that run
       cannot see a difference there. Moved 231 pixels left (``b0`` =
       -236,544, the rest of the map as in the bench), the same frame
       raises the count by 3,245 against 3,444 predicted at nine lanes and
       by 3,132 against 3,143 at ten, and the run fails. Release 3.0's
       sources give the predicted counts, and both sets of sources give
       2,434 at eight lanes.
     - Low
     - State in the interface's ``CONFLICT_COUNT`` entry that at nine and
       ten lanes the count is taken over the split groups (section
       Pipeline of the specification), and correct the change record's
       evidence. The model's own ``group_conflict_cycles`` applied to the
       split groups gives 3,245 and 3,132, the RTL's counts (a calculation
       made for this review). Made: the interface's entry and the change
       record now say so, with this case.
     - ``make conflict-split`` runs the ``apb`` run's conflict frame and
       the frame moved 231 pixels left at 8, 9 and 10 lanes and predicts
       the count over the groups as the specification splits them. On the
       current RTL the moved frame rose by 3,245 and 3,132, equal to the
       prediction, and both frames matched at eight lanes (2,025 and
       2,434, whole groups). ``make conflict-split-released`` requires the
       check to fail on release 3.0's sources, which gave 3,444 and 3,143
       on the moved frame (seen failing at both lane counts).

Four-lane derivative
--------------------

Rows 29 and 30 come from the reading of the architecture plan's section
Four-lane derivative, its locked limits and the records of revisions C and
D, before the derivative was built. The plan was corrected for both.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 28 22

   * - #
     - Fault and failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - The plan set the lane count by the level's design file with the same
       RTL, but the design file has no key for parameters and the locked
       bench instantiates the slice without an override. Sign-off's bench,
       coverage, mutants and RTL comparison would run the top at its
       default of six lanes against a netlist synthesized at four: the
       bench prints ``FIGURE lanes 6``, the locked ``bench_lanes`` goal (4)
       fails, and the RTL comparison finds lanes 4 and 5 and 8 of the 24
       crossbar neighbor words unmatched.
     - High
     - The top takes the default of ``LANES`` from the define
       ``DSR_LANES``, 6 where it is unset. The derivative's design file
       (``signoff/l4/design.json``) sets it to 4 under ``defines``, and
       synthesis (``make l4-synth``), equivalence (``make l4-eq``) and the
       derivative's checks use the same define. Made.
     - The derivative's sign-off bench (``make l4-bench``) prints
       ``FIGURE lanes 4`` and 16,393 frame cycles; the whole sign-off run
       passes its goals and RTL comparison (``runs/signoff_l4.rst``, and
       from the current sources ``runs/mended_sources.rst``). At commit
       2864dd6 ``make releases-check`` found revisions C and D, which leave
       the define unset, equal to releases 2.0 and 3.0 byte for byte.
   * - 30
     - The plan took revision D's 60 ps clock-path transition limit but
       only revision C's clock items. Revision C's tree measured 88.4 ps,
       71 ps at an SRAM clock pin behind an ``ICGx4``, and the derivative's
       unrepeated trunk (about 204 um from the southwest pin to the
       center) would reach about 77 ps at the root. The derivative's
       first layout, built before its trunk took the repeater, saw
       87.9 ps at the root's input at SS.
     - Low
     - The derivative takes revision D's clock work at 1.35 GHz: the trunk
       repeater, an ``ICGx8DC`` at each SRAM and scan chains ordered by
       clock gate (``FLOW_REVISION=l4`` in ``flow/config.tcl`` and
       ``flow/cts.tcl``). Its layout also needed a split of the slow tree
       nets below the gates (``runs/l4.rst``). Made.
     - ``make l4-check-clocks`` reads every pin of the trees at SS, TT and
       FF in both modes against the constraints' clock-path limit
       (``runs/l4.rst``); ``make l4-selftest`` plants a tighter limit and
       a missing one, which it catches.

