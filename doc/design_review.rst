Design review
=============

The architecture was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row below is a
fault that was shown with a failing case, the fix that the specification
took, and the test or run that covers it. Rows 1 to 11 come from the first
review of the plan, rows 12 to 15 from a second reading of it, rows 16
to 19 from a reading of revision C's SRAM clock gating before its layout,
and row 20 from a reading of revision D's plan.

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
     - An SOF beat is held at the port while the next map's place is
       taken; the previous frame still ends when the SOF is seen.
     - Bench run ``framing`` (short frames under a stalled output).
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
