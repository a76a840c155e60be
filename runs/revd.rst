Revision D layout
=================

Revision D is the 1.5 GHz speed grade of revision C: the same sources and
pins, laid out anew on fix B1's outline at a clk period of 666.6 ps
(*Descan resampler specification*, change record, Release 3.0). The runs
below were made with ``make revd THREADS=8`` on the working tree of the
named commit. Slack is the router's extraction unless a line says
sign-off; power is the sign-off command's (``--only power``) on the
bench's workload at TT, at the run's own clk period.

Revision C at the new clock
---------------------------

``make revc-timing-record`` times revision C's routed layout (release 2.0,
commit 034b44d) with revision D's constraints, setup at SS and hold at FF
in both modes, and groups every endpoint by path class and by unit
(``runs/timing_rev_c_at_revd.txt``, from ``scripts/timing_record.tcl``).
The record runs in openroad, whose timer sign-off uses (see the last
section). Hold and the shift mode pass. Setup fails at 312 endpoints:

.. list-table::
   :header-rows: 1

   * - Path class
     - Failing
     - Worst (ps)
     - TNS (ps)
     - Cause read from the worst path
   * - Lanes' interpolation and rounding
     - 201
     - -46.1
     - -3,218
     - 17 cells, 7 of them LVT full adders; capture in an RVT SDFHx2 with
       46 ps of setup; launch 24 ps late through the deeper branch of the
       vertical stage's clock gate, pessimism removed
   * - Coordinate generator
     - 54
     - -36.5
     - -797
     - Cell threshold: 11 of 16 cells LVT
   * - Row writer
     - 33
     - -37.9
     - -586
     - Logic depth: 18 cells, 15 of them already SLVT
   * - Coefficient interpolator
     - 16
     - -32.1
     - -302
     - Cell threshold: 9 of 16 cells LVT
   * - Rest of the scheduler
     - 5
     - -10.0
     - -15
     - Clock skew: launch 34 ps after capture, pessimism removed, with 16 cells
   * - Input stream unit
     - 1
     - -9.4
     - -9
     - Clock skew (29 ps) and 17 cells from the row writer's slot flags to
       ready, 53 um apart
   * - APB registers
     - 2
     - -4.8
     - -7
     - Logic depth, the 32-bit conflict counter's carry
   * - Grant loop, bank access, crossbar, output buffer, ports
     - 0
     - +1.9 to +29.1
     - 0
     - The bank address path is the closest, at +1.9 ps

Wires are 2 to 9 ps of every failing worst path, so placement is not the
cause anywhere. The misses come from cells
that synthesis sized and chose for 740.7 ps, and from the clock's gated
branches.

The plan for each failing class was the same first step: synthesis at the
new clock, whose gate choice and sizing follow the period, then the flow's
repair at placement, after the tree and at global route with SLVT allowed,
with no RTL change. A class still failing after that would then get its own
measure (clock gate placement or useful skew for the scheduler, an RTL
change off the grant-to-output path for the row writer or the
coefficient interpolator). The revision D plan expects about 74 ps from
these measures, so each class was expected to end between 0 and +30 ps.
This plan was written after the first revision D build had run, which took
only this first step.

Power at the new clock
----------------------

The sign-off command's power check on revision C's layout, with revision
D's constraints and design file, gave 128.34 mW at TT at 666.6 ps
(``signoff run signoff/descan_resampler_revd.toml -D build=build/revc
--only power``). Of it, 36.00 mW is the SRAMs' fixed share and 23.46 mW
their clock pins; the clock tree takes 18.06 mW, registers 24.91 mW,
combinational cells 23.12 mW and leakage 2.49 mW. That leaves 6.66 mW under
the 135 mW goal for the speed grade's repair and anything it needs in SLVT.
The SRAM bus pins, which sign-off does not count, add 1.11 mW.

First build
-----------

Commit 92e188f, revision C's settings with revision D's constraints.
Synthesis at 666.6 ps gave 64,019 cells (18 macros) with 6.1% SLVT, and the
flow's repair closed every class at the router's extraction:

.. code-block:: text

   Global route repaired: setup slack 15.4 ps, hold slack 7.0 ps
   Routed, ss corner: setup slack 17.3 ps, TNS 0.0 ps, hold slack 21.6 ps, TNS 0.0 ps
   Routed, ff corner: setup slack 171.5 ps, TNS 0.0 ps, hold slack 8.6 ps, TNS 0.0 ps

No class needed a measure of its own, so no RTL change was made. The clock
report with revision D's 60 ps clock-path limit failed at every corner:

.. code-block:: text

   Clock report: func ss clk: slew 85.6 ps at clk_root/A, over the limit
   Clock report: func ss clk: slew 71.1 ps at g_bank[12].u_clock_gate.u_icg/GCLK, over the limit
   Clock report: func ss: FAIL clk slew over 60.0 ps at 19 pins, worst 85.6 ps at clk_root/A

The trunk from the clk pin to the root buffer is about 110 um of M6 and M7,
and its far end reached the root's input with 86 ps. Each SRAM's ICGx4
drives the macro's 25 fF clock pin alone and gave 71 ps at its output.

Clock slew
----------

Commit 7512353 put a BUFx24 halfway along the trunk and made each SRAM's
gate an ICGx8DC (twice the drive, 3.7 fF more on the tree for each of the
18 gates). The clock report then passed at every corner and mode: the
largest slew was 54.1 ps at a leaf buffer's input at SS, and the SRAM
clock pins' 53.4 ps of revision C fell to 28 ps. Insertion rose by the
repeater's delay, to 318.2 ps at SS, within the 380 ps limit. Sign-off on
this build gave setup +13.3 ps and hold +6.9 ps, with 130.40 mW.

Scan order and hold buffers
---------------------------

Revision C has 8,644 hold buffers, 4,464 of them on scan inputs
(``runs/hold_buffers_rev_c.txt``, from ``make revc-hold-buffers``). The
chains were stitched by location alone, so 8,130 of the 15,174 links join
flops under different clock gates or a gated and a free flop, and those
links hold 4,319 of the 4,464. Their nominal skew is small (a median of 1
to 2 ps), but the two clock paths share little, so less pessimism is
removed (12 to 15 ps against 26 ps on a link within one leaf buffer), and
a link that is only a clock-to-output delay of about 28 ps at FF then
misses the 8 ps uncertainty and the flow's 5 ps margin.

Commit 770fb43 orders each chain strip flop to nearest flop, counting a
change of clock gate as 20 um of extra distance (``flow/config.tcl``,
revision D only). Revision C rebuilt with the change gave the same DEF and
netlist as release 2.0, byte for byte. The final build (commit 628d976) has
4,515 hold buffers, 518 of them on scan inputs, in 394.0 um2 against
705.8 um2 (``runs/hold_buffers_rev_d.txt``). About 3,000 remain ahead of the
SRAM inputs: the model holds 50 ps there, and each SRAM's clock passes its
own gate last. Moving the SRAM clock earlier would cost the bank address
path its setup, the closest of the untouched classes.

Final build and effect of each fix
----------------------------------

Commit 628d976, router extraction:

.. code-block:: text

   Global route repaired: setup slack 10.6 ps, hold slack 5.3 ps
   Routed, ss corner: setup slack 12.9 ps, TNS 0.0 ps, hold slack 18.9 ps, TNS 0.0 ps
   Routed, ff corner: setup slack 173.2 ps, TNS 0.0 ps, hold slack 5.4 ps, TNS 0.0 ps

``make revd-timing-record`` (``runs/timing_rev_d.txt``) times it as
sign-off does. Every class meets, with this worst slack against revision
C's at the same constraints:

.. list-table::
   :header-rows: 1

   * - Path class
     - Revision C at 666.6 ps
     - Revision D
   * - Lanes' interpolation and rounding
     - -46.1
     - +17.2
   * - Coordinate generator
     - -36.5
     - +30.9
   * - Row writer
     - -37.9
     - +26.7
   * - Coefficient interpolator
     - -32.1
     - +23.5
   * - Input stream unit
     - -9.4
     - +48.4
   * - Rest of the scheduler
     - -10.0
     - +48.2
   * - APB registers
     - -4.8
     - +45.5
   * - Grant-and-retire loop
     - +24.7
     - +63.7
   * - Bank address and SRAM access
     - +1.9
     - +50.8

Synthesis at the new period and the flow's repair gave each class what the
plan expected, or more. The lanes' worst path now has 15 cells, 11 of them
SLVT, and a data path of 497 ps against revision C's 547 ps. The worst
paths of the row writer and the interpolator run likewise mostly in SLVT
(11 of 16 and 13 of 18 cells), and no worst path has more than 5 ps of
wire. SLVT rose from 8.58% of the cells to 11.40%, at a
leakage cost of 0.15 mW at TT (the SLVT cells would leak 0.036 mW as LVT
against their 0.181 mW). The sign-off command on this build (``--only``
slack, electrical, clocks, power, sdc, constrained, exceptions, corners,
parasitics, frozen, ir) passed all eleven groups: setup +17.2 ps at SS,
hold +5.2 ps at FF in both modes, 128.47 mW, IR drop 1.67%.

The layout tool's own timer, which the flow's repair uses, gave the full
adders' arcs up to 28 ps more delay than sign-off's timer. A first timing
record run in it failed one path in the coordinate generator at -12.3 ps
that sign-off passes at +30.9 ps, so the record now runs in openroad.
