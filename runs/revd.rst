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
Hold and the shift mode pass. Setup fails at 339 endpoints:

.. list-table::
   :header-rows: 1

   * - Path class
     - Failing
     - Worst (ps)
     - TNS (ps)
     - Cause read from the worst path
   * - Lanes' interpolation and rounding
     - 214
     - -46.6
     - -3,499
     - 17 cells, 7 of them LVT full adders; capture in an RVT SDFHx2 with
       45.8 ps of setup; launch 24 ps late through the deeper branch of the
       vertical stage's clock gate
   * - Coordinate generator
     - 59
     - -44.9
     - -990
     - Cell threshold: 8 of 15 cells LVT
   * - Row writer
     - 35
     - -41.8
     - -695
     - Logic depth: 18 cells, 15 of them already SLVT
   * - Coefficient interpolator
     - 17
     - -32.4
     - -320
     - Cell threshold: 9 of 16 cells LVT
   * - Input stream unit
     - 4
     - -14.1
     - -18
     - Logic depth, 20 cells from the row writer's slot flags to ready
   * - Rest of the scheduler
     - 7
     - -10.4
     - -18
     - Clock skew: launch 34 ps after capture, pessimism removed, with 16 cells
   * - APB registers
     - 2
     - -5.3
     - -7
     - Logic depth, the 32-bit conflict counter's carry
   * - Grant loop, bank access, read data, crossbar, output buffer, ports
     - 0
     - +0.4 to +34.8
     - 0
     - The bank address path is the closest, at +0.4 ps

Wires are 2 to 7 ps of every worst path, and start and end lie within
28 um, so placement is not the cause anywhere. The misses come from cells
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
