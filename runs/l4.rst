Four-lane derivative layout
===========================

The four-lane derivative is revision C's function at four lanes, laid out
on an outline of its own for the 50 kHz product at a clk period of
740.7 ps, with revision D's clock work (*Descan resampler slice:
architecture plan*, section Four-lane derivative). The runs below were
made with ``make l4 THREADS=8`` on the working tree of the named commit.
Slack is the router's extraction unless a line says sign-off; power is the
sign-off command's (``--only power``) on the bench's workload at TT.

Each measure's plan and expected effect is written here before the run
that tests it, and the measured effect is added beside it afterwards.

Outline
-------

``make l4-outline`` (``scripts/outline.tcl``) sizes the outline by the
rule that sized revision A's: a rectangle of 1.6:1 at 56% starting
utilization over the synthesized cells with their scan flops and the
macros, the core height a whole number of 2.160 um steps (a row pair on
the M4 track pitch), the core width a whole number of 0.054 um sites. Run
on revision A's netlist it gives revision A's frozen outline exactly. On
the derivative's first synthesis (commit 1242dab, 48,481 cells with the
macros, 12,557 flops) it gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells with scan flops
     - 8,554.5 um2 (915.4 um2 of it for the scan flops)
   * - Macros
     - 12,640.3 um2, 33.4% of the core
   * - Core
     - 246.780 x 153.360 um (4,570 sites, 71 steps), 37,846 um2
   * - Die
     - 252.288 x 157.680 um (1.6000:1)
   * - Core origin
     - (2.754, 2.160) um
   * - Starting utilization
     - 56.00%

The plan expected 8,300 to 8,550 um2 of cells and a die of about 251 x
157 um; the figure lies at the top of that range, where the plan scaled
by flip-flops as well. The outline is fixed in ``flow/config.tcl`` from
this synthesis, so that later changes of the logic leave it in place.

First layout: revision D's flow on the new outline
--------------------------------------------------

Plan, written before the run (commit 1242dab): the flow of revision D
unchanged but for the outline and the pins. The banks stand in two rows of
four facing pairs flush with the north, south and east core edges; the
west region is 53.0 um wide, more than a facing pair's 48.4 um, so the
coefficient pair stands in the northwest corner as in revision A, 4.6 um
from the first bank pair (a gap the floorplan blocks). The center band is
69.4 um high against 78.0 um in revisions C and D. The trunk keeps its
repeater, each SRAM's gate is an ICGx8DC, and the chains are ordered by
clock gate.

Expected: timing met with margin at 740.7 ps, since revision D closed the
same lanes at 666.6 ps (+17.2 ps at SS) and every path class of the
timing record is at most as deep at four lanes; about 60,000 cells; skew
under 40 ps and the 60 ps clock-path limit kept, the trunk being about
12 um shorter; workload power near the plan's 97 mW; routing easier than
revision C's, with about 24% fewer cells on a core 12% smaller, but the
center band narrower by 8.6 um, where the crossbar's wires run.
