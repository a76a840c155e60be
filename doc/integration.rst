Integration notes
=================

The descan resampler is delivered as a hard block in several revisions.
Revisions A and B differ only in where the output stream leaves the block
and in the stream budgets that go with it; the logic, the clock tree and
every other pin are the same. Revisions C and D are new layouts on
revision B's pins.

- **Revision A**: the output stream on the east edge. ``make views`` writes
  its views to ``build/handoff/rev_a/``.
- **Revision B**: the output stream on the east half of the north edge, made
  by an I/O ECO of revision A (``eco/revb.tcl``, ``runs/revb.rst``).
  ``make revb-views`` writes its views to ``build/handoff/rev_b/``.
- **Fixes A1 and B1** (release 1.2): revisions A and B with saturating
  ``STALL_COUNT`` and ``CONFLICT_COUNT``, each a metal-only fix of its
  revision's routed layout on spare cells (``eco/counters.tcl``).
  ``make a1-views`` and ``make b1-views`` write their views to
  ``build/handoff/a1/`` and ``build/handoff/b1/``.
- **Revision C** (release 2.0): the low-power respin, a new full-layer
  layout of the current RTL on fix B1's pins, pin order, outline and stream
  budgets. ``make revc-views`` writes its views to ``build/handoff/rev_c/``.
- **Revision D** (release 3.0): the 1.5 GHz speed grade, a new full-layer
  layout of revision C's RTL at a 666.6 ps clock, on the same pins, pin
  order and outline, with budgets of its own. ``make revd-views`` writes its
  views to ``build/handoff/rev_d/``.
- **Four-lane derivative** (in progress, not a release): revision C's
  function at four lanes on an outline of its own, for the 50 kHz product
  (section Four-lane derivative). ``make l4-views`` writes its views to
  ``build/handoff/l4/``.

A1 and B1 replace A and B. Nothing changes at the pins: each fix's LEF is
its base's byte for byte (``make a1-lef``, ``make b1-lef``), its pins,
budgets and outline are its base's, and a floorplan made for A or B takes A1
or B1 unchanged. Take the new netlist, SPEF, timing models and GDS. The GDS
differs from its base's on the via and metal masks from V1 to M5 alone (see
*Metal-only fixes* in the specification and the release 1.2 run record);
the cell layers, M1, and M6 and above are unchanged.

Revision C replaces B1 for the next tapeout. Nothing changes at the pins:
its LEF carries B1's outline and every pin of B1 byte for byte (``make
revc-lef`` compares the LEF from its MACRO line to its obstructions), and
its budgets are revision B's. Everything inside is new, so take every view
from ``build/handoff/rev_c/`` and none from B1's folder. What changes for
the chip:

- **Power.** Each SRAM macro is clocked only in the cycles in which it is
  read or written (*Descan resampler specification*, section Memories).
  On the workload the slice takes about 120 mW at TT instead of 167 mW,
  within the 135 mW that each of the four slices may take (figures in the
  table under Power below).
- **Scan.** The spare flip-flops are scan flops on the 16 chains, so the
  chains are longer than B1's, and each chain's length is given by the
  stitching log of the layout. A scan shift clocks the SRAMs and can write
  them, so load the node table again after any scan test.
- **Timing models.** The SRAM clock gates change no arc at the ports; the
  models and the SPEF are revision C's own.

Revision D replaces revision C where the chip needs the faster speed grade,
and revision C stays the 1.35 GHz grade. Both are built from the same RTL
and behave alike cycle for cycle. Nothing changes at the pins: revision D's
LEF carries fix B1's outline and pins byte for byte (``make revd-lef``), as
revision C's does. Everything inside is laid out anew, so take every view
from ``build/handoff/rev_d/``. What changes for the chip:

- **Clock.** ``clk`` runs at 666.6 ps (1.5 GHz) at SS, 0.63 V and 100 C,
  with the same 5% OCV and uncertainty as before. ``pclk`` (5 ns) and scan
  shift (10 ns) are unchanged. Revision D's constraints limit the
  transition on every clock path to 60 ps, and the block's clock trees
  meet it at every corner.
- **Port budgets.** The stream and scan budgets shrink with the period
  (see the revision D column under Port budgets). A top that gives revision
  D revision B's budgets is optimistic by 38 ps on the input stream, 36 ps
  on the output stream and 29 ps on each ready signal.
- **Latency.** No register stage is added. Every latency in ``clk`` cycles
  is revision C's, and grant to output register stays 10 cycles with the
  output ready (*Descan resampler specification*, section Pipeline).
- **Power.** The goal stays 135 mW on the workload at TT, now at 1.5 GHz.
  Power grows with the clock and with the speed-up's upsizing, so the
  margin to the goal is smaller than revision C's (figures in *Revision D
  figures* below).
- **Timing models.** Use the Liberty models of ``build/handoff/rev_d/``:
  ``func`` and ``shift`` at SS, TT and FF, six files, each written in a
  session of its own for one corner from revision D's constraints and
  routed layout. Revision C's models do not describe this layout. The
  hand-off constraints in the same folder carry the new clock and budgets.
- **Scan.** The 16 chains are stitched in another order than revision C's
  (each flop to its nearest, a change of clock gate counted as 20 um of
  distance), so take each chain's length and order from revision D's
  stitching log.

Figures below name the run that made them. Those marked *estimate* rest on
the SRAM macro's typical view (timing and power from its Liberty only,
timed with a 10% derate at every corner).

Which views to take
-------------------

Take every file from the one folder of the revision that your floorplan
uses; do not mix them. The same holds for A1 and B1. Revision B's netlist, SPEF and timing models differ
from revision A's (its ECO added 67 cells, moved 148 and resized 119), not
only its LEF.

.. list-table::
   :header-rows: 1

   * - View
     - File in ``build/handoff/rev_a/``, ``rev_b/``, ``rev_c/`` or ``rev_d/``
     - Use
   * - Layout
     - ``descan_resampler.gds``
     - Stream-in. The SRAM cells are empty (the kit's model has no layout):
       merge the foundry SRAM layout.
   * - Abstract
     - ``descan_resampler.lef``
     - Floorplanning and routing. Pins on M4 and M5, supply straps on M7,
       M1 to M7 blocked.
   * - Timing model
     - ``descan_resampler_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Top-level timing in ``func`` mode, one corner each.
   * - Timing model, scan shift
     - ``descan_resampler_shift_ss.lib``, ``_shift_tt.lib``,
       ``_shift_ff.lib``
     - Top-level timing in ``shift`` mode, one corner each.
   * - Netlist
     - ``descan_resampler.v``
     - Flat top-level timing, equivalence, simulation.
   * - Parasitics
     - ``descan_resampler.spef``
     - With the netlist, at every corner (see below).
   * - Constraints
     - ``descan_resampler.func.sdc``, ``descan_resampler.shift.sdc``
     - The block's sign-off constraints of each mode, port delays fixed to
       this layout.
   * - Checksums, notes
     - ``SHA256SUMS``, ``README.txt``
     - ``README.txt`` names the commit that made the folder.

One SPEF for every corner
^^^^^^^^^^^^^^^^^^^^^^^^^

The kit has one extraction rules file (``rcx_patterns.rules``), with no slow
or fast RC variant. The sign-off command extracts the final layout once with
it, from the DEF and the kit's LEF with a resistance for each cut layer,
and times SS, TT and FF on that result: its ``SS.spef``, ``TT.spef`` and
``FF.spef`` of revision A's last run
(``build/signoff/descan_resampler/parasitics/``) are one identical file.
``make views`` repeats the same steps (``flow/views.tcl``, view ``spef``),
with the cut resistances of the platform's RC settings, and its
``descan_resampler.spef`` equalled the sign-off file but for the header's
date when the two were compared (on the layouts of the earlier runs,
``runs/signoff_rev_a.rst`` and ``runs/revb.rst``). The corners differ in their
cell libraries alone, as in sign-off.

How the timing models were made
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each model was written in a session that held one corner's libraries, the
routed database, the SPEF above and the ``func`` constraints less their
``set_driving_cell`` lines. The arcs start at the block's clock pin, so they
include the block's own insertion delay. The clock-to-output arcs include
the block's 5% OCV derate (late arcs at 1.05, early arcs, the groups with
an ``sdf_cond``, at 0.95): the layout tool's model writer leaves the derate out, and
``flow/views.tcl`` scales those arcs after it. **Do not derate the block's
cell again** at the top (exclude it from your ``set_timing_derate``). Setup
and hold arcs are written as the timer gives them; they leave out the clock
uncertainty, which your constraints add. Paths that the constraints time by
``set_max_delay`` (``rst_n``, ``presetn`` and the internal crossings) are
not modeled as checks; treat the resets as asynchronous (see Resets).

The output tables take the output pin's own capacitance (the block's port
wire, up to 3.6 fF on revision A's ``scan_out[14]``) as part of the load, as
a timer at the top adds it.

``make check-views`` and ``make revb-check-views`` hold each model to the
routed timing (*Project checks*). In the release run of release 1.1, every
clock-to-output value of the ``func`` and ``shift`` models at SS, TT and FF
of both revisions was within 0.9 ps of OpenSTA's routed arrival, and every
input setup and hold value within 17.1 ps, on the pessimistic side
(``runs/release_1_1.rst``).

Timing models of shift mode
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Use the shift models to time scan shift across the block at SS, TT and FF.
Each is written like the ``func`` model of its corner, in a session of its
own, from the ``shift`` constraints less their ``set_driving_cell`` lines,
and its clock-to-output arcs carry the same derate. In that mode
``test_mode`` and ``scan_en`` are held at 1 and both clocks run at 100 MHz.
Give ``clk`` and ``pclk`` your own shift clocks and the scan ports the
budgets of *Port budgets*.

The timer keeps the checks at the scan flops' ``D`` and ``SI`` pins in both
modes, so a shift model has the same ports and arcs as the ``func`` model
of its corner and differs from it only at the reset inputs. With the
synchronizers bypassed, ``rst_n`` and ``presetn`` reach the registers
directly, and ``rst_n`` gains an arc to ``pclk``. Every other arc is within
1.3 ps of the ``func`` model's. Treat the resets as asynchronous here too.

The check times the routed layout in ``shift`` mode with ``scan_en`` held
at 1 on the scan flops and left unknown at the clock gates. OpenSTA passes
no rising clock edge through a gate that a constant holds open, and
without this every register behind a gate would lose its clock. The table
gives the first check of the shift models. It ran on revision A's release
1.0 layout with its views rebuilt, by ``scripts/check_views.py --rev a`` run by
hand. Revision B's shift models were not made or checked in that run. The
release run of release 1.1 made and checked the shift models of both
revisions, and the figures above hold for them.

.. list-table::
   :header-rows: 1

   * - Shift model
     - Clock-to-output values, largest difference
     - Setup and hold values, largest difference
   * - SS
     - 792, 0.8 ps
     - 844, 17.0 ps
   * - TT
     - 792, 0.7 ps
     - 844, 11.8 ps
   * - FF
     - 792, 0.4 ps
     - 844, 8.9 ps

No setup or hold value was more than 0.2 ps on the optimistic side. In the
same run the ``func`` models' clock-to-output was within 1.3, 0.7 and
0.4 ps, with the same setup and hold figures.

Spare cells
-----------

Both revisions carry 113 clusters of spare cells for a metal-only fix
inside the block, 2,034 cells in all. They are in the netlist and the GDS of
each folder, named ``spare_c<cluster>_<kind>_<index>``, with their inputs
tied and their outputs open. *Descan resampler specification*, section
Spare cells, gives the mix and the placement, and ``runs/spares_rev_a.txt``
and ``runs/spares_rev_b.txt`` list them by kind and cluster.

The spares change nothing that you integrate against. The LEF abstract is
the same file as release 1.0's, because it blocks M1 to M7 over the whole
core whatever cells lie below. The spare flip-flops and clock gates are
leaves of the block's clock trees, so the insertion delay and skew given
below include them. Revision B's ECO neither moves nor uses a spare.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Both revisions
   * - Die
     - 266.112 x 166.320 um (fixed at RTL freeze)
   * - Core
     - 259.416 x 162.000 um, at (3.348, 2.160)
   * - Signal layers
     - M1 to M7; pins on M4 (west, east) and M5 (south, north)
   * - Supply pins
     - VDD and VSS straps on M7, 0.544 um wide, 10.88 um apart for each net
   * - Top layers
     - M8 and M9 are yours. The block leaves them empty.

Pin table
^^^^^^^^^

.. pin-table-start

Generated by ``scripts/pin_table.py`` from ``build/handoff/rev_a/descan_resampler.lef`` and ``build/handoff/rev_b/descan_resampler.lef``
(macro 266.112 x 166.320 um in revision A, 266.112 x 166.320 um in revision B). Coordinates
are the pin centers, in um from the die's southwest corner; each pin is 0.024 um wide
and reaches 0.084 um into the block from its edge. Do not edit by hand: rerun the
script (see the end of this section).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir, bits
     - Revision A
     - Revision B
   * - ``psel``
     - input, 1
     - west, M4, y = 5.868
     - west, M4, y = 5.868
   * - ``penable``
     - input, 1
     - west, M4, y = 6.300
     - west, M4, y = 6.300
   * - ``pwrite``
     - input, 1
     - west, M4, y = 6.732
     - west, M4, y = 6.732
   * - ``paddr``
     - input, [11:0]
     - west, M4, y = 7.164 to 11.916
     - west, M4, y = 7.164 to 11.916
   * - ``pwdata``
     - input, [31:0]
     - west, M4, y = 12.348 to 25.740
     - west, M4, y = 12.348 to 25.740
   * - ``prdata``
     - output, [31:0]
     - west, M4, y = 26.172 to 39.564
     - west, M4, y = 26.172 to 39.564
   * - ``pready``
     - output, 1
     - west, M4, y = 39.996
     - west, M4, y = 39.996
   * - ``pslverr``
     - output, 1
     - west, M4, y = 40.428
     - west, M4, y = 40.428
   * - ``s_axis_tvalid``
     - input, 1
     - west, M4, y = 51.420
     - west, M4, y = 51.420
   * - ``s_axis_tready``
     - output, 1
     - west, M4, y = 51.852
     - west, M4, y = 51.852
   * - ``s_axis_tlast``
     - input, 1
     - west, M4, y = 52.284
     - west, M4, y = 52.284
   * - ``s_axis_tuser``
     - input, [16:0]
     - west, M4, y = 52.716 to 59.628
     - west, M4, y = 52.716 to 59.628
   * - ``s_axis_tdata``
     - input, [127:0]
     - west, M4, y = 60.060 to 114.924
     - west, M4, y = 60.060 to 114.924
   * - ``clk``
     - input, 1
     - south, M5, x = 3.564
     - south, M5, x = 3.564
   * - ``rst_n``
     - input, 1
     - south, M5, x = 3.996
     - south, M5, x = 3.996
   * - ``pclk``
     - input, 1
     - south, M5, x = 4.428
     - south, M5, x = 4.428
   * - ``presetn``
     - input, 1
     - south, M5, x = 4.860
     - south, M5, x = 4.860
   * - ``test_mode``
     - input, 1
     - south, M5, x = 6.924
     - south, M5, x = 6.924
   * - ``scan_en``
     - input, 1
     - south, M5, x = 10.620
     - south, M5, x = 10.620
   * - ``scan_in``
     - input, [15:0]
     - south, M5, x = 14.316 to 125.340
     - south, M5, x = 14.316 to 125.340
   * - ``scan_out``
     - output, [15:0]
     - south, M5, x = 18.012 to 129.036
     - south, M5, x = 18.012 to 129.036
   * - ``m_axis_tvalid``
     - output, 1
     - east, M4, y = 79.692
     - north, M5, x = 198.828 (moved)
   * - ``m_axis_tready``
     - input, 1
     - east, M4, y = 79.980
     - north, M5, x = 199.260 (moved)
   * - ``m_axis_tlast``
     - output, 1
     - east, M4, y = 80.268
     - north, M5, x = 199.692 (moved)
   * - ``m_axis_tuser``
     - output, [16:0]
     - east, M4, y = 80.556 to 85.164
     - north, M5, x = 200.124 to 207.036 (moved)
   * - ``m_axis_tdata``
     - output, [127:0]
     - east, M4, y = 85.452 to 122.028
     - north, M5, x = 207.468 to 262.332 (moved)

.. pin-table-end

The stream and APB buses run in bit order along their edge. The scan ports
alternate ``scan_in[i]``, ``scan_out[i]`` chain by chain, chain 15 (on
``pclk``) first, east of ``test_mode`` and ``scan_en``. Revision B's output stream
keeps revision A's order, ``m_axis_tvalid`` westmost.

To regenerate the table after a layout change::

   python3 scripts/pin_table.py --update doc/integration.rst \
       build/handoff/rev_a/descan_resampler.lef build/handoff/rev_b/descan_resampler.lef

Port budgets
------------

The block meets these budgets at every corner (sign-off ``slack`` check).
External delays count from the mean clock arrival at the block's registers,
so in the top they count from the block's clock pin plus the insertion delay
of the next section. Each port also assumes a ``BUFx2_ASAP7_75t_L`` driver
and a 10 fF load. Budgets come from ``signoff/descan_resampler.limits.toml``,
``signoff/descan_resampler_revb.limits.toml`` and
``signoff/descan_resampler_revd.limits.toml``, and the scan and shift
entries of revision D from ``signoff/descan_resampler_revd.toml``. Revision C
has revision B's budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Revision A: input, output delay (min, max)
     - Revisions B and C
     - Revision D
   * - ``s_axis_*`` data in
     - ``func``
     - 0, 296 ps
     - 0, **385 ps**
     - 0, **347 ps**
   * - ``s_axis_tready`` out
     - ``func``
     - 0, 296 ps
     - 0, 296 ps
     - 0, **267 ps**
   * - ``m_axis_*`` data out
     - ``func``
     - 0, 296 ps
     - 0, **370 ps**
     - 0, **334 ps**
   * - ``m_axis_tready`` in
     - ``func``
     - 0, 296 ps
     - 0, 296 ps
     - 0, **267 ps**
   * - APB, both ways, on ``pclk``
     - ``func``
     - 0, 2.25 ns
     - 0, 2.25 ns
     - 0, 2.25 ns
   * - ``scan_in``, ``scan_out``
     - ``func`` / ``shift``
     - 0, 296 ps (chain 15: 2.25 ns) / 0, 4.0 ns
     - same
     - 0, **267 ps** (chain 15: 2.25 ns) / 0, 4.0 ns
   * - Stream and APB ports
     - ``shift``
     - their ``func`` delays
     - same
     - their ``func`` delays

Slack left at the ports
^^^^^^^^^^^^^^^^^^^^^^^

Worst slack of each port group with the budgets above, on the routed
layout (run: ``make port-report`` and ``make revb-port-report`` in the
release run of ``runs/release_1_1.rst``, ``func`` mode, SS for setup and FF
for hold). The port report extracts with the router's own extraction, so
its figures can differ from sign-off's by a few picoseconds. Sign-off's
worst hold slack over the whole block is +6.7 ps in both revisions.

.. list-table::
   :header-rows: 1

   * - Port group
     - A setup (SS)
     - A hold (FF)
     - B setup (SS)
     - B hold (FF)
   * - Input stream into the block
     - +174.2 ps
     - +20.0 ps
     - +85.2 ps
     - +20.0 ps
   * - ``s_axis_tready`` out
     - +188.5 ps
     - +56.1 ps
     - +188.5 ps
     - +56.1 ps
   * - Output stream out
     - +102.9 ps
     - +29.7 ps
     - +40.7 ps
     - +45.9 ps
   * - ``m_axis_tready`` into the block
     - +69.9 ps
     - +33.2 ps
     - +48.3 ps
     - +48.4 ps
   * - APB into the block
     - +1940.9 ps
     - +23.7 ps
     - +1940.9 ps
     - +23.7 ps
   * - APB out
     - +2302.5 ps
     - +54.4 ps
     - +2302.5 ps
     - +54.4 ps
   * - ``scan_in`` into the block
     - +134.3 ps
     - +18.1 ps
     - +134.3 ps
     - +18.2 ps
   * - ``scan_out`` out
     - +133.0 ps
     - +35.0 ps
     - +133.3 ps
     - +35.0 ps

Hold is the tight side at the inputs: 18.1 ps at FF on the scan inputs and
20.0 ps on the input stream in the port report, with a minimum input delay
of 0. Keep your minimum
input delay at or above 0 from the mean clock arrival, or add delay on your
side.

Revision D's slack at its own budgets comes from its sign-off from the
current sources (``make revd-port-report`` in ``make signoff`` at commit
32c05e2, ``func`` mode, SS for setup and FF for hold, on the router's
extraction).

.. list-table::
   :header-rows: 1

   * - Port group
     - D setup (SS)
     - D hold (FF)
   * - Input stream into the block
     - +42.2 ps
     - +23.7 ps
   * - ``s_axis_tready`` out
     - +194.8 ps
     - +43.3 ps
   * - Output stream out
     - +65.1 ps
     - +41.2 ps
   * - ``m_axis_tready`` into the block
     - +39.0 ps
     - +40.7 ps
   * - APB into the block
     - +1984.6 ps
     - +20.6 ps
   * - APB out
     - +2320.5 ps
     - +62.5 ps
   * - ``scan_in`` into the block
     - +111.3 ps
     - +22.9 ps
   * - ``scan_out`` out
     - +89.3 ps
     - +60.0 ps

Clocks and timing
-----------------

Balance your clock tree against the block's insertion delay from its
``clk`` and ``pclk`` pins to its registers (18 SRAM clock pins included).
The limit of the specification is 380 ps and 60 ps of skew at every corner.

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Revision A insertion, skew
     - Revision B insertion, skew
   * - ``clk``, SS
     - 262.1 to 289.2 ps, 27.0 ps
     - 261.4 to 289.0 ps, 27.6 ps
   * - ``clk``, TT
     - 208.0 to 231.4 ps, 23.4 ps
     - 207.9 to 231.3 ps, 23.4 ps
   * - ``clk``, FF
     - 178.8 to 200.6 ps, 21.8 ps
     - 178.8 to 200.5 ps, 21.8 ps
   * - ``pclk``, SS
     - 162.0 to 184.0 ps, 22.1 ps
     - 162.0 to 184.0 ps, 22.1 ps
   * - ``pclk``, TT
     - 121.6 to 138.7 ps, 17.1 ps
     - 121.6 to 138.7 ps, 17.1 ps
   * - ``pclk``, FF
     - 99.5 to 113.5 ps, 14.0 ps
     - 99.5 to 113.5 ps, 14.0 ps

Run: ``make check-clocks`` and ``make revb-check-clocks`` on the hand-off
SPEF (sign-off's extraction), both modes alike; the figures include the 5%
derate (early and late) and the clock uncertainty is not in them. Sign-off's
own figure for ``clk`` at SS is 255.9 ps mean arrival and 25.3 ps skew in
A, 255.7 ps and 25.8 ps in B (``runs/release_1_1.rst``).
The timing models' clock-to-output arcs hold this insertion already, so in
the top they start at the block's clock pin.

Revision D's insertion delay and skew are given under *Revision D figures*.
Its tree meets the same limits, and its insertion differs from revision A's
and B's, so balance your tree against the figures of the revision that you
integrate.

``clk`` runs at 740.7 ps (1.35 GHz) in ``func``, and at 666.6 ps (1.5 GHz)
in revision D; ``pclk`` at 5 ns, asynchronous to ``clk``. Both run at 10 ns in ``shift``. Uncertainty: 22 ps
setup, 8 ps hold. The SRAMs are timed with a 10% derate on their typical
view, so every path through them, and the worst setup slack of the block
(+18.7 ps at SS in A and +18.7 ps in B, ``runs/signoff.csv``), is an
*estimate*.

Power
-----

Feed the block's M7 straps from your M8 straps. The block's IR analysis
assumes M8 straps of each net every 21.6 um across the block, with VDD
starting 5.4 um and VSS 16.2 um above the core's lower edge; the feed points
are listed in ``signoff/descan_resampler.toml``. At a coarser pitch the drop
rises: at 43.2 um the analysis of the placed design gave 2.4% against the
block's 3%. The IR-drop limit is shared between the block and the top, since
their drops add.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision A
     - Revision B
     - Run, assumptions
   * - Power on the workload, TT
     - 166.3 mW (*estimate*)
     - 166.4 mW (*estimate*)
     - sign-off ``power`` of the release run; activity of the
       workload's gate-level simulation without cell delays (no glitch
       power), 1.35 GHz; SRAM power from its Liberty
   * - of which SRAMs, clock tree, leakage
     - 104.1 mW (*estimate*), 16.1 mW, 2.5 mW
     - 104.1 mW (*estimate*), 16.1 mW, 2.5 mW
     - sign-off ``power`` of the release run
   * - Static IR drop, worst rail
     - 2.03%, 14.2 mV of 0.7 V (*estimate*)
     - 2.03%, 14.2 mV of 0.7 V (*estimate*)
     - sign-off ``ir``; M8 feed as above; limit 3%
   * - Supply current, each rail
     - about 240 mA (*estimate*)
     - about 240 mA (*estimate*)
     - power / 0.7 V

Revision C keeps the grid and the feed points. Its sign-off from the
current sources (``make signoff-2.0`` at commit ba366a3,
``runs/mended_sources.rst``) gave 119.11 mW on the workload at TT
(*estimate*), of which 59.73 mW in the SRAMs (36.0 mW of it the 2.0 mW for
each macro that the specification assumes), 15.75 mW in the clock tree and
2.50 mW of leakage. Its worst static IR drop is 1.87% (13.1 mV), and the
supply current about 170 mA a rail. The SRAMs' share depends on the
workload: each bank's clock runs only in the cycles that read or write it
(about 36% of the workload's cycles), so a workload that accesses the
banks more often takes more power. With every bank clocked in every cycle
the banks' clock pins alone would add 37 mW (3.63 mW a bank at 1.35 GHz,
against 1.32 mW in this workload).

Revision D keeps the grid and the feed points as well. Its power, IR drop
and supply current are given under *Revision D figures*.

Revision D figures
------------------

The figures below come from revision D's sign-off from the current sources
(``make signoff SIGNOFF_ARGS=--record`` at commit 32c05e2,
``runs/mended_sources.rst``): its project checks (``make checks-rev-d``)
and its sign-off run. The clock figures include the 5% derate and are the
same in both modes. Power and IR drop are *estimates*, as for the other
revisions.

.. list-table::
   :header-rows: 1

   * - Figure
     - Revision D
     - Run
   * - ``clk`` insertion, skew, SS
     - 279.8 to 312.2 ps, 32.4 ps
     - ``make revd-check-clocks`` on the hand-off SPEF
   * - ``clk`` insertion, skew, TT
     - 222.7 to 251.0 ps, 28.3 ps
     - same
   * - ``clk`` insertion, skew, FF
     - 191.7 to 220.0 ps, 28.3 ps
     - same
   * - ``pclk`` insertion, skew, SS
     - 181.6 to 196.3 ps, 14.6 ps
     - same
   * - ``pclk`` insertion, skew, TT
     - 137.2 to 148.4 ps, 11.2 ps
     - same
   * - ``pclk`` insertion, skew, FF
     - 111.5 to 121.4 ps, 9.8 ps
     - same
   * - Largest clock-path transition, SS
     - 57.9 ps (a leaf buffer's input), SRAM clock pins 27.7 to 28.3 ps,
       limit 60 ps
     - same
   * - Worst setup slack, SS
     - +14.0 ps (*estimate*)
     - sign-off ``slack``
   * - Worst hold slack, FF
     - +5.1 ps
     - sign-off ``slack``
   * - Power on the workload, TT, 1.5 GHz
     - 127.75 mW (*estimate*), goal 135 mW
     - sign-off ``power``; activity of the workload's gate-level
       simulation without cell delays; SRAM power from its Liberty and
       2.0 mW for each macro
   * - of which SRAMs, clock tree, leakage
     - 62.05 mW (*estimate*), 16.35 mW, 2.53 mW
     - sign-off ``power``
   * - Static IR drop, worst rail
     - 1.73%, 12.1 mV of 0.7 V (*estimate*)
     - sign-off ``ir``; M8 feed as above; limit 3%
   * - Supply current, each rail
     - about 183 mA (*estimate*)
     - power / 0.7 V
   * - Timing models against the routed timing
     - clock-to-output within 3.1 ps, input setup and hold within 18.4 ps,
       all six models
     - ``make revd-check-views``

The sign-off power leaves out the SRAM bus pins, which add about 1.1 mW
(measured on revision C's layout at revision D's clock, ``runs/revd.rst``).

Four-lane derivative
--------------------

The four-lane derivative (``descan_resampler_l4``) is the slice for the
50 kHz product's top. It is work in progress, not a release: its outline is
to be taken into the specification's locked limits first. Its function,
ports, registers and modes are revision C's, at four lanes (``PARAM``
reads 4), so the software and the stream protocol are the same. Take every
view from ``build/handoff/l4/`` (``make l4-views``). What the top needs,
and what differs from revision C:

- **Outline.** Die 252.288 x 157.680 um, core from (2.754, 2.160) to
  (249.534, 155.520) um, 39,781 um2 against revision C's 44,259 um2. It is
  not a drop-in for revision C: the pins keep fix B1's edges and order but
  sit at new positions (table below). The LEF carries them
  (``build/handoff/l4/descan_resampler.lef``).
- **Budgets.** Revision C's, at 1.35 GHz: input stream data in 385 ps and
  ``s_axis_tready`` out 296 ps, output stream data out 370 ps and
  ``m_axis_tready`` in 296 ps, APB 2.25 ns each way, scan ports 296 ps in
  ``func`` (chain 15 on ``pclk``: 2.25 ns) and 4.0 ns in ``shift``; each
  port assumes a ``BUFx2_ASAP7_75t_L`` driver and a 10 fF load
  (``signoff/descan_resampler_l4.limits.toml`` and
  ``signoff/descan_resampler_l4.toml``).
- **Clock.** ``clk`` at 740.7 ps (1.35 GHz) at SS, ``pclk`` at 5 ns
  asynchronous, both at 10 ns in ``shift``. The constraints limit every
  clock-path transition to 60 ps, as revision D's do. Balance your tree
  against the insertion below.
- **Frame rate.** 16,393 cycles a frame on the bench's workload at four
  lanes, 12.14 us at 740.7 ps, so up to 82 kHz frames against the 50 kHz
  that the product needs (revision C: 11,019 cycles). Grant to output
  register stays 10 cycles.
- **Power.** At most 110 mW on the workload at TT at 1.35 GHz, four slices
  within 440 mW. Figures below.
- **Liberty.** ``descan_resampler_ss.lib``, ``_tt.lib`` and ``_ff.lib``
  for ``func``, and the ``_shift_`` ones for ``shift``, each written in a
  session of its own for one corner from the derivative's constraints and
  routed layout; revision C's models do not describe this layout.
- **Scan.** 16 chains, 15 on ``clk`` and chain 15 on ``pclk``, stitched by
  clock gate as in revision D; take each chain's length and order from the
  derivative's stitching log (chains 0 to 13 hold 834 flops, chain 14 835,
  chain 15 331).

Pins, from the derivative's placed layout (``make l4-check-floorplan``
holds them to fix B1's edges and order):

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Pins
     - Span of pin centers (um)
     - Pitch (um)
   * - Input stream (``s_axis_*``)
     - West, between the macro rows
     - 148
     - y = 47.100 to 110.604
     - 0.432
   * - APB (``p*``)
     - West, below the input stream
     - 81
     - y = 5.868 to 40.428
     - 0.432
   * - Output stream (``m_axis_*``)
     - North, packed to the core's east end
     - 148
     - x = 185.580 to 249.084
     - 0.432
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - South, southwest corner
     - 4
     - x = 2.988 to 4.284
     - 0.432
   * - Test (``test_mode``, ``scan_en``, ``scan_in*``, ``scan_out*``)
     - South, west half
     - 34
     - x = 6.252 to 122.220
     - 3.504 to 3.552

Horizontal pins are on M4 and vertical ones on M5, as in the other
revisions. The power feed points for the top's M8 straps (21.6 um pitch
per net, VDD from 5.4 um and VSS from 16.2 um above the core's lower edge)
are listed in ``signoff/descan_resampler_l4.toml``.

Figures of the derivative's layout from the current sources (``make l4``
of the sources of commit 1c595ee, with its checks and the sign-off
command's run in ``make signoff-l4`` at commit 283d5eb,
``runs/mended_sources.rst``). The clock figures include the 5% derate and
are the same in both modes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Four-lane derivative
     - Run
   * - ``clk`` insertion, skew, SS
     - 264.1 to 297.8 ps, 33.7 ps
     - ``make l4-check-clocks`` on the hand-off SPEF
   * - ``clk`` insertion, skew, TT
     - 208.5 to 236.6 ps, 28.0 ps
     - same
   * - ``clk`` insertion, skew, FF
     - 178.8 to 204.5 ps, 25.7 ps
     - same
   * - ``pclk`` insertion, skew, SS
     - 186.0 to 194.5 ps, 8.5 ps
     - same
   * - ``pclk`` insertion, skew, TT
     - 140.4 to 148.3 ps, 8.0 ps
     - same
   * - ``pclk`` insertion, skew, FF
     - 113.8 to 122.5 ps, 8.7 ps
     - same
   * - Largest clock-path transition, SS
     - 52.1 ps (a leaf buffer's input), SRAM clock pins 27.6 to 27.9 ps,
       limit 60 ps
     - same
   * - Worst setup slack, SS
     - +24.0 ps (*estimate*)
     - sign-off ``slack``
   * - Worst hold slack, FF
     - +6.7 ps
     - sign-off ``slack``
   * - Power on the workload, TT, 1.35 GHz
     - 94.76 mW (*estimate*), goal 110 mW
     - sign-off ``power``; SRAM power from its Liberty and 2.0 mW for
       each macro
   * - Static IR drop, worst rail
     - 1.35%, 9.5 mV of 0.7 V (*estimate*)
     - sign-off ``ir``; limit 3%
   * - Supply current, each rail
     - about 135 mA (*estimate*)
     - power / 0.7 V

Resets
------

``rst_n`` and ``presetn`` are asynchronous inputs, synchronized inside the
block (two flops on their own clock). Minimum lengths (*Descan resampler
interface*, section Resets):

- ``rst_n``: 16 ``clk`` cycles and 3 ``pclk`` cycles.
- ``presetn``: 4 ``pclk`` cycles and 16 ``clk`` cycles.

The block times each reset input only to its synchronizer, within one
period of its clock (``set_max_delay``), and has no hold check on it.

Modes and test ports
--------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.35 GHz (revision D 1.5 GHz), ``pclk`` 200 MHz
     - ``descan_resampler.func.sdc``, timing models
   * - ``shift``
     - 1
     - 1
     - both 100 MHz
     - ``descan_resampler.shift.sdc``, shift timing models

Tie or drive ``test_mode`` and ``scan_en`` to 0 in functional operation; the
block's functional timing and its equivalence proof assume both at 0.
There are 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``; chain 15
shifts on ``pclk`` (322 flops), the others on ``clk``. With ``test_mode``
set, the resets act directly and the reset synchronizers are bypassed.

The output stream's data is not reset. In a four-state simulation of your
top, ``m_axis_tdata`` and ``m_axis_tuser[16:1]`` stay unknown until the
first beat, while every other output is known once the resets end
(*Descan resampler interface*, section Resets).
