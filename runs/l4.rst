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

Measured (``make l4`` at commit a10207c, with the flow files of commit
1242dab): the layout routed with no violation and no global-route
overflow (86 gcell edges over the 25% adjusted capacity, all with free
tracks; revision D had 91). The router's extraction gave setup +18.5 ps
at SS and hold +6.1 ps at FF; 60,955 cells (19.1% SLVT); workload power
96.47 mW (``signoff run ... --only power``). The center band carries the
lanes and the crossbar between the bank rows, and the routing picture
shows no hot spot beyond the bank channels that revision D has too.

The clock report failed. The trunk had no repeater: the flow's repeater
was switched on for revision D alone, so the root's input saw 87.9 ps at
SS against the 60 ps limit, as the plan's review foresaw for an
unrepeated trunk. Seven leaf buffers of the tree below the scheduler's
wait gate (``u_sched.u_wait_gate``, 448 registers) also saw 60.3 to
63.4 ps at their inputs: the builder hung 19 leaf buffers on one BUFx24
whose net spans 72.9 x 44.0 um. Insertion at SS was 247.3 to 282.4 ps,
skew 35.1 ps, and the SRAM clock pins 27.7 to 28.4 ps of slew.

The timing record (``make l4-timing-record``, openroad's timer) put the
worst setup path at +22.1 ps, in the coordinate generator. As in revision
D, the worst path of every class launches after it captures:

.. list-table::
   :header-rows: 1

   * - Path class
     - Slack (ps)
     - Launch clock (ps)
     - Capture clock (ps)
     - Launch after capture (ps)
     - Pessimism removed (ps)
   * - Coordinate generator
     - 22.1
     - 274.1
     - 213.0
     - 61.1
     - 17.8
   * - Lanes
     - 35.8
     - 261.5
     - 228.4
     - 33.1
     - 13.3
   * - Row writer
     - 49.2
     - 252.0
     - 231.2
     - 20.8
     - 13.3
   * - Coefficient interpolator
     - 58.3
     - 259.4
     - 220.9
     - 38.5
     - 33.8
   * - APB counters
     - 61.5
     - 260.6
     - 222.4
     - 38.2
     - 37.5
   * - Grant-and-retire loop
     - 77.2
     - 270.1
     - 218.9
     - 51.2
     - 13.3
   * - Output buffer
     - 88.9
     - 266.1
     - 231.4
     - 34.7
     - 21.1
   * - Crossbar
     - 94.8
     - 261.6
     - 233.1
     - 28.5
     - 16.8
   * - Bank address
     - 99.2
     - 266.7
     - 223.8
     - 42.9
     - 16.8

Second layout: trunk repeater and shorter tree nets
---------------------------------------------------

Plan, written before the run: switch the trunk's repeater on for the
derivative as for revision D (``flow/cts.tcl``), and bound the way
between two cells of each gate's tree to 40 um
(``-distance_between_buffers``), for the derivative alone, so that no
tree net spans as far as the wait gate's did.

Expected: the root's input under 60 ps at SS, as the repeater gave
revision D (86 to under 55 ps); the leaf inputs under the wait gate under
50 ps, from an added level on its widest branches, at a few picoseconds
more insertion there; about 20 to 40 more tree buffers, under 0.3 mW; the
data paths about as before, since the tree's depth changes only on the
split branches.

Measured (commit ba8493e with the change in ``flow/cts.tcl``): the run
stopped at global route with setup at -47.0 ps, over the flow's 5% limit
(37.0 ps). The worst path ran from an ungated crossbar register
(``u_xbar.bank_c3[5]``, clock at 330.6 ps through six buffers below the
root) to a gated one (``u_xbar.g_neighbor[1].word[7]``, 278.2 ps through
the neighbor's word gate), so it launched 52 ps after it captured. The
distance bound had added levels to the gates' trees, and the tree above
them, built to balance them, took the ungated crossbar branch deeper than
in the first run. The clock builder put the spread of ``clk`` at 78.0 ps
with the derates (69.0 ps in the first run). The bound is withdrawn; the
repeater stays.

Third layout: the trunk repeater alone
--------------------------------------

Plan, written while the run started: the first layout's flow with the
trunk repeater alone, to separate its effect from the distance bound's.
The gates' trees are built before the trunk is timed and so come out as in
the first run.

Expected: the root's input under 60 ps; every gate's tree, the wait
gate's 60 to 63 ps leaf inputs included, as in the first run; the rest of
the tree a level of about 35 ps later from the root, which shifts every
register alike and leaves the data paths' slack as in the first run
(+18.5 ps setup at the router's extraction).

Measured (commit 263ef39): routed clean, setup
+15.3 ps at SS and hold +6.9 ps at FF (router's extraction), global route
+3.7 ps before repair. The root's input met the limit; insertion at SS
255.9 to 290.1 ps, skew 34.2 ps. The clock report still failed at SS
alone, at four leaf inputs below the wait gate (60.6 to 63.4 ps; TT and FF
kept under 57 ps). Timed on the tree stage with the placement estimate,
the same pins read 60.7 to 67.2 ps, with the wait gate's net the only one
over 62 ps and one leaf of the enter gate's tree (``_013725_``) at 61.1 ps:
the estimate flags the routed layout's misses, with about 4 ps to spare.

Fourth layout: split the slow tree nets below the gates
-------------------------------------------------------

Plan, written before the run: once the gates' trees are built, time them
with the placement estimate, and give every tree buffer whose loads see
more than 55 ps at SS a twin beside it, which takes the loads east of the
median (``flow/cts.tcl``, ``tree_slew_target`` in ``flow/config.tcl``,
for the derivative alone). The tree above the gates is built afterwards
and balances the split branches with the rest.

Expected: the wait gate's level-one net split in two of about ten leaf
buffers each, and perhaps the enter gate's; the leaf inputs there under
50 ps, so the clock report passes at every corner and mode; two or three
buffers more, a few picoseconds less delay on the split branches; the
data paths as in the third run.

Measured (commit 71048a8): the first try split nothing, because the nets
were timed before the tree above the gates stood, with the clocks still
ideal; the split now runs once the whole tree is built. Then three nets
were split (the wait gate's at 67.2 ps, the enter gate's at 60.4 ps and a
third at 61.1 ps, each into halves of 7 to 10 loads). The clock report
passed at every corner and mode: largest slew 51.3 ps at SS, insertion
256.2 to 292.0 ps, skew 35.8 ps (SS), 28.5 ps (TT), 26.0 ps (FF). The
layout routed clean with setup +9.2 ps at SS and hold +6.6 ps at FF
(router's extraction); global route started at -33.2 ps before repair,
since the split branches now arrive a few picoseconds early, and repair
closed it. The timing record (openroad's timer) gives +15.0 ps at worst,
in the lanes:

.. code-block:: text

   lanes' interpolation and rounding: worst 15.0 ps,
     g_lane[2].u_lane.top_carry[0] -> g_lane[2].u_lane.vertical_rows[16]
     18 cells, data path 583.0 ps, launch clock 271.5, capture clock 235.8,
     pessimism removed 14.7 ps

Every class's worst path still launches after it captures, by 23.0 to
51.2 ps with the derates and 14.7 to 42.1 ps of pessimism removed.

Power measures judged on the tree stage
---------------------------------------

``make l4-power-estimate POWER_STAGE=cts`` times the tree stage at TT with
the workload's activity from the first layout's sign-off power run. On the
fourth layout it gives 59.47 mW for the cells and macro pins, which with
the SRAMs' fixed 36.00 mW is 95.47 mW, against 96.47 mW that sign-off
measured on the first. By kind:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - mW
   * - Clock buffers
     - 1,059
     - 10.93
   * - Clock gates
     - 292
     - 0.80
   * - Hold buffers
     - 2,340
     - 0.22
   * - Spare cells
     - 1,710
     - 0.56

Each measure was judged on these figures:

- Hold buffers: 0.22 mW in all, so no measure on them can pay for a run.
- RVT where SLVT is not needed: the first layout's 11,415 SLVT cells leak
  0.190 mW, and their LVT twins would leak 0.040 mW (sign-off breakdown),
  so at most 0.15 mW is at stake, against setup paths whose worst cells
  are mostly SLVT. Not taken.
- Sizing on paths with slack: ``repair_timing -recover_power 100`` on the
  tree stage resized no cell and left power as it was, since the repair
  after global route already sizes every cell for slack and area. Not
  taken.
- The tree's buffers: 10.93 mW, the one kind worth a run. The sixth
  layout's move of the clock gates to their registers shortened the gates'
  trees; its effect is given there.

Fifth layout: a tighter skew bound on the tree above the gates
--------------------------------------------------------------

Plan, written before the run: the lanes' worst path launches through the
horizontal gate of lane 2, whose 104 registers spread over about 90 um and
take three buffer levels below the gate, and captures through the
vertical gate, with two levels below it. The tree above the gates was
built with a skew bound of 40 ps and used 35.8 ps of it, so it left that
level uncompensated. For the derivative alone the bound on the tree above
the gates becomes 25 ps (``flow/cts.tcl``), so that the builder delays the
early gates' branches.

Expected: skew at SS from 35.8 to under 28 ps; the launch-after-capture
gap of the lanes' path about 10 ps smaller, and its slack up by as much;
insertion up to about 300 ps at SS; a few tens of delay buffers more,
about 0.3 mW.

Measured (commit 496c5ba): no change.
The routed layout equals the fourth run's (setup +9.2 ps, hold +6.6 ps at
the router's extraction). The builder's bound limits only the skew that it
spends on purpose: it reported the tree above the gates balanced, with 30.3
ps of skew by its own estimate and 33 ps kept back for what routing may
add, so a bound of 25 ps changed nothing in what it built. The bound is
withdrawn.

Sixth layout: clock gates at the centroid of their registers
-------------------------------------------------------------

Plan, written before the run: placement puts each clock gate beside the
logic of its enable. Lane 2's horizontal gate stands at x = 118.1 um, the
west end of its 104 registers (x = 122.2 to 183.9 um, centroid 174.0 um),
which is why its tree needs the extra level. 90 of the 274 functional
gates stand more than 20 um from the centroid of their registers, and
some of the bank request data gates over 100 um, since their registers sit
in the bank channels. For the derivative, each such gate is moved to the
centroid of its registers before the trees are built (``flow/cts.tcl``,
``gate_move_distance`` in ``flow/config.tcl``), and the enable paths take
the distance, where repair can buffer them.

Expected: the gates' trees one level shallower where the gate stood far
away, so the lanes' path launches about 10 ps earlier; shorter clock wires
and perhaps 0.5 mW less clock power; enable paths to the moved gates 10 to
30 ps longer, which the 45 ps of the worst enable path's slack should
absorb; setup at least as good as the fourth run's +15.0 ps at sign-off's
timer.

Measured (commit aa15785): 90 gates moved. Global route started at
-24.7 ps before repair (fourth run -33.2 ps) and was repaired to +15.9 ps;
the layout routed clean with setup +17.7 ps at SS and hold +5.5 ps at FF
(router's extraction). The clock report passed at every corner and mode:
insertion 264.6 to 302.1 ps at SS, skew 37.5 ps, largest transition
52.2 ps (an SRAM read gate's clock input). Workload power 96.24 mW
(``signoff run ... --only power``), against 96.47 mW on the first layout.

The timing record (openroad's timer) before and after, func setup, worst
path of each class with its launch and capture clocks:

.. list-table::
   :header-rows: 1

   * - Path class
     - Fourth run: slack, launch, capture (ps)
     - Sixth run: slack, launch, capture (ps)
   * - Lanes
     - 15.0, 271.5, 235.8
     - 36.4, 292.2, 238.4
   * - Coefficient interpolator
     - 21.2, 266.8, 227.6
     - 23.2, 290.2, 247.5
   * - Row writer
     - 26.0, 272.2, 231.2
     - 49.6, 284.3, 244.9
   * - Coordinate generator
     - 28.5, 277.3, 226.1
     - 33.5, 287.7, 239.6
   * - Rest of the scheduler
     - 44.9, a gate's enable
     - 91.3, 283.7, 244.2
   * - Grant-and-retire loop
     - 48.6, 276.7, 236.5
     - over 100
   * - APB counters
     - 52.5, 284.3, 241.5
     - 53.6, 293.9, 251.0
   * - Bank address
     - 57.0, 276.7, 235.0
     - over 100

Endpoints within 100 ps of failing fell from 1,434 to 209. The lanes' path
gained 21.4 ps: its launch gate now stands among its registers, and the
two lanes' gates share more of their clock path (29.1 ps of pessimism
removed, against 14.7 ps), though the path still launches 53.8 ps after
it captures with the derates. The worst path is now the coefficient
interpolator's multiplier (+23.2 ps), whose 15 cells take 611 ps of data
path; its launch and capture sit under one gate's tree and share most of
it (38.0 ps removed). The tree above the gates stays as the builder
balanced it. Every path class meets with at least 23 ps, so no path's
margin is left to the tree, and the skew is not spent on purpose. Hold at
FF: worst +6.9 ps (bank request data into an SRAM and an APB write data
port), +7.2 ps on the scan inputs of functional flops.

The move also served the tree's power: the sign-off power run put the
clock tree at 10.83 mW against 11.23 mW on the first layout, and the
workload at 96.24 mW against 96.47 mW. No other measure on the tree's
buffers was run: with 13.8 mW left under the goal, a smaller buffer set
would have traded the clock-path transition margin (52.2 ps against
60 ps) for a fraction of a milliwatt.

This layout is the derivative's.

Placement and routing of the signed-off layout
----------------------------------------------

Placement ended at an overflow of 0.099 with a target density of 0.50; the
standard cells fill the center band and the south row's bank channels, and
the northwest corner around the coefficient macros is sparse, as the
picture shows (``runs/layout_l4.png``). At global route 105 gcell edges
exceeded the capacity less its 25% adjustment before repair and 95 after,
every one with free tracks, so nothing overflowed. 80 of the 84 reported
spots after repair are horizontal and lie between x = 125 and 175 um and
y = 25 and 75 um: over the south bank pairs B10 and B11 and B12 and B13,
whose channels hold the request and read data registers, and in the band
just above them, where the crossbar's words cross to the lanes. Detailed
routing left no violation. The routing picture
(``runs/layout_l4_routing.png``) shows the densest M4 to M6 wires over
those two pairs' channels, as in revision D.
