Descan resampler specification
==============================

The descan resampler corrects the diffraction pattern of one detector
readout stream of a 4D-STEM acquisition processor for the beam's descan
error. The processor carries four such slices. Each frame is a 256 x 256
pattern of 16-bit pixels. For every output pixel (u, v) the block computes a
source position (x, y) = A (u, v) + b, where the affine map A, b is
interpolated from a 16 x 16 table of nodes at the frame's scan position, and
returns the bilinear interpolation of the four source pixels around (x, y).

The block is one flat level, ``descan_resampler``, in ASAP7 at 1.35 GHz
(revision D at 1.5 GHz), with 18 SRAM macros. What you see at its ports and
registers is given in *Descan resampler interface*, and the signals between
its units in *Units and their interfaces*. This document gives the
architecture, the sizes and margins behind it, the clocking and the
floorplan.

Throughput
----------

The sizing parameter ``LANES`` (4 to 10) sets how many adjacent output
pixels of one row are produced per cycle. The ideal frame time is
65,536 / ``LANES`` cycles, which is 8,192 at eight lanes. Above eight lanes
it stays 8,192 cycles, because the output stream takes eight pixels a
cycle. The target is 11,700 cycles at eight lanes, so 3,508 cycles are
left for bank conflicts, row waits and the turnaround between frames. At
740.7 ps a cycle, 11,700 cycles take 8.67 us (7.80 us at revision D's
666.6 ps), within the 10 us of the detector's 100 kHz frame rate.
Four lanes take about twice as long and carry 50 kHz frames.

Pipeline
--------

A group is up to ``LANES`` adjacent output pixels of one row. Groups end at
the end of a row, so the last group of a row carries a lane-valid mask when
256 is not a multiple of ``LANES`` (43 groups a row at six lanes). At nine
and ten lanes some groups are split in two, as described below, which gives
32 groups a row. Cycle 0 is the cycle in which the fetch scheduler grants a
group's last request.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - Cycle
     - Stage
     - Placement
   * - -3 to -2
     - Coordinates, neighbors and word requests
     - Center band
   * - -1
     - Conflict matrix, row and credit checks
     - Center band
   * - 0
     - Grant and retire
     - Center band
   * - 1
     - Bank request register
     - Channel of each bank pair
   * - 2
     - SRAM access
     - Macro
   * - 3
     - Read data register, clock-gated per bank
     - Channel of each bank pair
   * - 4, 5
     - Crossbar, two registered stages, and capture
     - Center band
   * - 6 to 8
     - Horizontal and vertical interpolation, rounding
     - Lanes
   * - 9
     - Pixel buffer write
     - East end of the center band
   * - 10
     - Output register load, with the output ready
     - East end of the center band

The pixel buffer is written 9 cycles after the grant. With the output ready,
the beat that the group completes loads the output register at the next
edge, so grant to output register takes 10 cycles. That is the whole bound
of 10 on which the pixel credit accounting below (the row-release credit)
relies, and no register stage may be added between the grant and the output
register. A pixel that waits in the buffer for the rest of its beat leaves
later.

The output register takes one beat a cycle, so the bound holds only while
no group completes two beats. A group of eight pixels or fewer never does.
At nine and ten lanes a group that arrives on enough waiting pixels would
(six or more at ten lanes, seven or more at nine), so ``coord_gen`` splits
it in two. The first part ends one pixel short of the second beat's end and
completes the first beat. The rest, one pixel, follows as a group of its
own, which the scheduler grants in a later cycle, and it completes the
second beat. The next group starts where it would have, so every other
group keeps its pixels. Rows are whole beats, so the number of waiting
pixels is the group's first column modulo 8, and the split depends on the
column alone. Every beat then reaches the output register exactly 10 cycles
after its grant at every lane count from 4 to 10.

The pipeline from cycle 1 onward never stalls. The scheduler starts a group only when the output
buffer's free pixel count covers the group's valid lanes. Credits are
counted in pixels, because counting in groups or beats would stall at four
lanes and overflow at ten.

The conflict matrix between a group's requests is computed in cycle -1,
because it does not change while the group retries. The grant-and-retire
loop (pending mask, conflict mask, grant, new pending mask) then closes in
cycle 0. It cannot be pipelined without changing the conflict schedule.

Row window
----------

The row window holds 64 rows in 16 banks of 256 x 64 bits. Row r lives in
slot r mod 64, and word w (pixels 4w to 4w+3) of that row lies in bank
4 (r mod 4) + (w mod 4) at entry 16 ((r mod 64) div 4) + (w div 4). Any
block of four rows by four words therefore falls into 16 different banks.
At unit scale and rotations within 3 degrees, eight lanes read at most
three rows by three words, so the reads of one group never conflict.
Requests for the same word are granted together and read once.

Conflicts come from row writes. Reads have priority, and pending writes
take the banks that the group leaves free. Because the order of writes
within a row does not matter, any word of the write buffer can take a free
bank. A write that has waited 16 cycles, or a full buffer, takes priority
over reads so that the input always advances.

A group starts only when every row that it reads is complete or lies
outside the frame. Slots are released by a low-water mark, the lowest row
that any remaining group of the frame can read:

.. code-block:: text

   mark = max(previous mark, min(floor y(u0, v), floor y(255, v),
                                 floor y(0, v+1), floor y(255, v+1)))

Every row below the mark is released whether it was read or not, and all
of a frame's rows are released when its last group has been granted. A rule
that released a row only after its last reader would never free the rows
that no group reads (rows 0 to 16 at a shift of +24 rows and 3 degrees),
and the first frame would stop at input row 64. The term y(255, v) keeps the
rows that the rest of the current output row still reads when y falls along
the row. Reads and writes pass through one bank pipeline, so a write to a
released slot always reaches the bank after the last read of the old row.

Window margin
^^^^^^^^^^^^^

With a11 >= 0, the rows that the current group can wait for lie at most
255 ``|a10|`` + 2 rows above the mark. The range check admits a map when this
span is at most 64 rows (``|a10|`` up to 0.243, a rotation of about 14
degrees), so the row that the scheduler waits for always has a free slot,
and no admitted map can deadlock the window. At 3 degrees the span is
15.4 rows, which leaves 48 rows for the input to run ahead and for the next
frame's first rows. A rotation of 15 degrees needs about 68 rows and a
vertical flip needs row 255 first, so both are rejected and output as zero
frames at the rate that the interface gives in Map range check.

Formats
-------

Matrix coefficients are s2.17 and offsets s9.10, each 20 bits. A map can
reach ``|x|`` = 4 x 255 x 2 + 512 = 2552, so source coordinates carry 13
integer bits (s12.17, 30 bits) and never wrap. The bilinear weights keep the
top eight fraction bits. The arithmetic is exact and is given bit for bit
in *Descan resampler interface*, section Normal operation.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Purpose
     - Macro
     - Count
     - Use
   * - Row window
     - ``fakeram_256x64``
     - 16
     - 64 rows x 256 pixels x 16 bits
   * - Coefficient table
     - ``fakeram_256x64``
     - 2
     - 256 nodes of 120 bits (bits 63:0 and 119:64)

The macro is 16.72 x 42.00 um, with every signal pin on its left edge in
M4, and it blocks M1 to M4. It has a typical timing view only, so it is
timed with a 10% derate, and every figure that rests on it is an estimate.
Its clock-to-output in that view is 218 ps.

The macro's model charges its clock pin 1.345 pJ on each edge whether it is
read, written or idle, 3.63 mW at 1.35 GHz and the typical corner. In
revision C each macro's clock therefore passes through a clock gate of its
own, which passes an edge only in a cycle in which the macro is read or
written:

.. list-table::
   :header-rows: 1

   * - Macros
     - Gate
     - Enable
   * - Bank ``b`` (``g_bank[b].u_bank``)
     - ``g_bank[b].u_clock_gate``
     - ``bank_ce[b]``, the bank request register of cycle 1
   * - Node table (``u_coef_table.u_node_low``, ``u_node_high``)
     - ``u_coef_table.u_low_gate``, ``u_high_gate``
     - A node read by the coefficient interpolator or a node write

The enable is the macro's own chip enable, so the gate opens for exactly
the edges at which the macro samples a request. A bank's address and write
enable load only in a cycle that accesses it, and its write data only in a
cycle that writes it, so an idle bank's inputs hold still. The node table
holds the address and write enable of its last access while it is idle.
Its write data is the node word held by the APB handshake, which changes
once for each node load, ahead of that node's write.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Domain
   * - ``clk``
     - 740.7 ps (revision D 666.6 ps)
     - 10 ns
     - Every SRAM and almost every register
   * - ``pclk``
     - 5 ns
     - 10 ns
     - APB registers, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Purpose
   * - ``func``
     - 0
     - 0
     - Normal operation
   * - ``shift``
     - 1
     - 1
     - Scan shift at 100 MHz on both clocks

Each reset input passes through ``reset_sync``, which asserts and releases
the domain's synchronous reset on its own clock, so that no register sees
its reset change between edges and the ports toward a running neighbor never
go metastable. ASAP7 scan flops have no asynchronous reset. ``test_mode``
bypasses the synchronizers. What each reset does alone and its minimum
length are in *Descan resampler interface*, section Resets.

The ``pclk`` to ``clk`` crossings are the enable level (a two-flop
synchronizer), the node-table write, the ``STATUS`` clear and the counter
snapshots (four-phase handshakes that carry a held word), and the status
bits back to ``pclk`` (one synchronizer per quasi-static bit). A handshake
recovers when either side alone is reset, because each side's half returns
to idle and a request that is still raised is simply served again.

Clock gating and scan
^^^^^^^^^^^^^^^^^^^^^

Every register group with an enable sits behind ``clock_gate``: the 1,024
read data registers (one gate per bank), the crossbar and capture
registers, the lane pipelines, the pixel buffer and output register, the
coefficient registers and the APB registers. The gate's test enable is
``scan_en``. The gate is forced open while its domain's reset is asserted,
because a synchronous reset never reaches a register whose clock is stopped.
The exceptions are the word register of each handshake and the counter
reply word of the register file, which must keep the word that the other
domain may still read, so their gates stay closed in reset.

The SRAM clock gates follow the same rules. While ``scan_en`` is 1 every
gate is open, so the macros are clocked on each shift edge with whatever the
bank request registers hold at that moment, as they were before the gates
were added. A shift can therefore write the macros, and the node table must
be loaded again after scan. In capture (``test_mode`` 1, ``scan_en`` 0) a gate follows its
enable, which is a scan flop, so the tester controls which macros are
clocked. An access registered before the ``clk`` domain's reset completes
at the first edge of that reset. From the second edge on, every SRAM clock
gate is open and the bank request registers hold no access, so the banks
see clock edges with the chip enable low.

Full scan uses 16 chains, stitched by location after global placement.
The chains never mix the two clocks, at least one of them serves ``pclk``,
and none ends on a synchronizer's first stage. Only the four flip-flops of
the two reset synchronizers stay off the chains, because they must follow
``rst_n`` and ``presetn`` in every mode.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Path
     - External delay
     - Internal budget
   * - Input stream data into its first register
     - 296 ps (revision B 385 ps, D 347 ps)
     - 423 ps (revision B 334 ps, D 297.6 ps)
   * - ``s_axis_tready`` from its register
     - 296 ps (revision D 267 ps)
     - 423 ps (revision D 377.6 ps)
   * - Output stream data from its register
     - 296 ps (revision B 370 ps, D 334 ps)
     - 423 ps (revision B 349 ps, D 310.6 ps)
   * - ``m_axis_tready`` to the output register's load enable
     - 296 ps (revision D 267 ps)
     - 423 ps, about 300 ps to a clock gate's enable (revision D 377.6 ps)
   * - APB, each way, on ``pclk``
     - 2.25 ns
     - 2.73 ns

The internal budget is the period less the external delay and the 22 ps
setup uncertainty, and it still loses 5% OCV and the registers' own
delays. Every stream data and valid port is a register pin with only a
buffer between it and the port, and ``s_axis_tready`` comes straight from a
register. ``m_axis_tready`` is the exception: the output register must hold
or advance at the edge at which a beat is taken, so the port drives the
load enable of the 147 output registers directly through a buffer tree and
their clock gate. Port delays count from the mean clock arrival at the
registers, and the port registers must sit within 30 ps of that mean.

Clock tree
----------

Insertion delay is at most 380 ps from the ``clk`` pin to every sink,
SRAM clock pins included, at every corner, and skew at most 60 ps. The
clock enters at the southwest corner, and the farthest sinks lie about
400 um of wire away. Five buffered binary levels with the 5% derate already
reach about 380 ps, so the tree is a planned trunk on M6 and M7 with a
non-default rule from the pin to the center of the die, then an H-tree of
large buffers with few levels, with the clock gates in the last level. The
SRAM clock pins join the register tree.

Floorplan
---------

The outline is a rectangle at 1.6:1, wide, sized for 56% starting
utilization (synthesized cell area with scan flops, plus macro area, over
core area). It is fixed at RTL freeze.

The 16 banks stand in two rows of eight, flush with the north, south and
east core edges. Within a row the banks pair up with their pin edges facing
(MY | R0) across a 15 um channel, which holds that pair's request and read
data registers, and pairs abut back to back. A row is four pairs,
4 x (2 x 16.72 + 15) = 193.8 um wide. ASAP7 rows shorter than 14 um get no
tap cells, so no gap between two macros, or between a macro and the core
edge, is narrower than that unless it is blocked for placement. The west
region holds the input port, the row writer, the coefficient interpolator
and the two coefficient macros, which are read once a frame. The southwest
corner is free of macros for the clock root, the APB logic and the reset
synchronizers.

The center band between the macro rows carries the data flow from west to
east: the input port and row writer at its west end, the coordinate
generator and scheduler in the middle, the crossbar and lanes to their
east, and the output buffer at the east end. For revision B the output
buffer sits in the northeast part of the band, and routing room is left on
M5 to M7 over the northeast bank pairs and in their channels.

Signals use M1 to M7. M8 and M9 belong to the top's power grid.

Revision C is laid out anew from the current sources on fix B1's outline
and pins. Its floorplan is not sized again: it reads the die, the core rows
and every pin from a pin view of B1's routed DEF
(``signoff/revc/b1_pins.def``, made by ``make revc-pin-view``). With
revision C's cells and scan flops the starting utilization is 56.12%.

The macros keep revision A's places, because the data flow that set them
has not changed: the input stream still enters the center band from the
west, the row writer and the coefficient macros stay in the west region,
and the output buffer sits in the northeast of the band, as revision B
put it for the output stream on the north edge. Its wires cross the north
bank row on M5 to M7, and revision C's output ports keep 87.3 ps of setup
slack at SS. Freeing the area under the output pins (x = 198.8 to
262.3 um) would move the north row about 64 um west, onto the coefficient
macros, which would then need that corner themselves.

Each SRAM's own clock gate stands in its bank pair's channel (or beside
its coefficient macro), in the row of the macro's clock pin, next to the
row's end cap and within 0.5 um of the pin. The clock pin is near the top
of the macro's pin edge, so the north row's gates are in the top row of
the core and the south row's in the row at the band's edge. The gate is an
ICGx4, which keeps the pin's slew within 60 ps at TT, and the clock tree
puts no buffer below it, so the gate is the last level of the tree. The
scheduler's bank request registers sit in the same channels, behind their
own request and data gates.

Revision D
^^^^^^^^^^

Revision D is laid out anew from the same sources, on the same pin view and
with revision C's floorplan. The macros, the SRAM clock gates' places and
every pin stay where revision C has them. Before any change, revision C's
routed layout was timed with revision D's constraints (``make
revc-timing-record``, ``runs/timing_rev_c_at_revd.txt``, ``runs/revd.rst``).
Wires were 2 to 7 ps of every worst failing path, whose ends lay within
28 um of each other, so placement did not limit the period. The misses came
from cells that synthesis had chosen and sized for 740.7 ps and from the
clock's gated branches. Moving macros or pins would have given up the data
flow arrangement above for no gain, and the sign-off configuration
freezes the pins.

The layout differs from revision C's in four points, each selected by
``FLOW_REVISION=d`` in ``flow/config.tcl``, ``flow/cts.tcl`` and
``flow/scan.tcl``:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Change
     - Reason
   * - Synthesis at the 666.6 ps clock
     - Gate choice and sizing follow the period, and the repair steps of
       the flow (after placement, after the tree and at global route, SLVT
       allowed) start from logic that fits it.
   * - Each SRAM's clock gate an ``ICGx8DC`` instead of an ``ICGx4``
     - Revision D's constraints limit every clock-path transition to 60 ps.
       An ``ICGx4`` gave the SRAM clock pin 71 ps at SS. The ``ICGx8DC`` has
       the same function and pins and adds 3.7 fF to the tree, and the gate
       stays the last level of the tree, beside its pin.
   * - A ``BUFx24`` repeater halfway along the ``clk`` trunk, between the
       southwest pin and the root
     - The trunk alone gave the root's input 86 ps of transition at SS.
   * - Scan chains ordered flop to nearest flop, a change of clock gate
       counting as 20 um of distance
     - A link between flops under different gates shares little of its
       clock path, so on-chip variation on the rest takes its hold margin
       and the link needs hold buffers. In revision C's routed layout 4,692
       of its 8,997 hold buffers drive scan inputs
       (``runs/hold_buffers_rev_c.txt``), and in revision D's 483 of
       4,081 (``runs/hold_buffers_rev_d.txt``). Each chain keeps its strip
       of flops and its ports.

No register stage is added and no RTL changes, so every cycle count of this
document holds for revision D as it stands.

Four-lane derivative
^^^^^^^^^^^^^^^^^^^^

The four-lane derivative (``descan_resampler_l4``) is the slice for the
processor's 50 kHz product: revision C's function, ports and registers at
``LANES`` = 4, at 1.35 GHz, on an outline of its own. The top reads its
lane count from the define ``DSR_LANES`` (6 where it is unset), and the
derivative's design file, synthesis and every check set it to 4, so the
bench runs the slice as built. The memories stay, because the 64-row
window and the node table are set by the frame and the map, so only the
logic shrinks.

The outline follows the rule above, computed by ``make l4-outline``
(``scripts/outline.tcl``) from the derivative's first synthesis with scan
flops. The same script gives revision A's frozen outline from revision A's
netlist.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells, with the scan twins of 12,557 flops
     - 8,554.5 um2 (915.4 um2 for scan)
   * - Macros (18 x 16.72 x 42.0 um)
     - 12,640.3 um2
   * - Core for 56% starting utilization
     - 37,847.9 um2
   * - Core height, 71 steps of 2.160 um (eight rows on the M4 track pitch)
     - 153.360 um
   * - Core width, 4,570 sites of 0.054 um
     - 246.780 um
   * - Die at 1.6:1, core margin 2.16 um top and bottom
     - 252.288 x 157.680 um, core from (2.754, 2.160) um
   * - Starting utilization
     - 56.00% (cells and macros over the core)

The plan expected 8,300 to 8,550 um2 of cells and a die of about 251 x
157 um. The cells came out at the top of that range, where the plan scaled
by flip-flops as well as by cells. The outline is fixed in
``flow/config.tcl`` from this synthesis, and ``make l4-check-floorplan``
fails on any other die, core size or core corner.

The banks keep revision A's arrangement, two rows of four facing pairs
flush with the north, south and east core edges (193.8 um wide). The
west region is then 53.0 um wide, more than a facing pair's 48.4 um, so
the coefficient pair stands in the northwest corner as in revision A, its
pins toward the logic, and the 4.6 um gap to the first bank pair is
blocked. Both macro rows are 42.0 um high, so the center band narrows
from 78.0 um to 69.4 um. The band still carries the data flow from the
input stream in the west to the output buffer in the northeast.

Every pin keeps fix B1's edge and order, found by query from fix B1's pin
view, at positions fitted to the new outline: the input stream and the APB
at 0.432 um pitch on the west edge, the output stream at 0.432 um packed to
the core's east end of the north edge, the clocks and resets at the
southwest corner and the test ports spread over the west half of the south
edge (spans in *Integration notes*, section Four-lane
derivative).

The clock work is revision D's at 1.35 GHz: a ``BUFx24`` repeater halfway
along the ``clk`` trunk, an ``ICGx8DC`` as each SRAM's gate beside its
clock pin, and scan chains ordered by clock gate. The constraints
(``constraints/l4``, made by ``scripts/l4_sdc.tcl``) are revision C's
with revision D's 60 ps limit on every clock-path transition. Two steps
are the derivative's own (``FLOW_REVISION=l4``):

- Before the trees are built, each clock gate that stands more than 20 um
  from the centroid of its registers is moved there. Placement puts a
  gate beside the logic of its enable, and a gate far from its registers
  needs a level of buffers more below it than its neighbors, which the
  tree above does not make up.
- Once the whole tree stands, a tree buffer whose loads see more than
  55 ps at SS by the placement estimate gets a twin beside it, which
  drives the loads east of the median. The builder had hung 19 leaf
  buffers on one ``BUFx24`` over a net 73 um wide.

``runs/l4.rst`` records each layout with its plan, and the figures of the
signed-off layout are in the README.

Spare cells
^^^^^^^^^^^

The base layers carry clusters of spare cells, so that a late functional
fix can be made by changing metal and vias alone. A fix in this design is
most likely a changed condition in the fetch scheduler's grant and release
logic, a select or enable in the read crossbar or a lane, a rounding or
carry bit in a lane's arithmetic, or a state bit that the row writer or the
APB registers lack. Every cluster holds the same mix, so that any fix finds
what it needs in the nearest cluster.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
     - Use in a fix
   * - ``inv``
     - INVx2
     - 2
     - Inverted select or enable, an XNOR with ``xor2``
   * - ``buf``
     - BUFx4
     - 2
     - Added load, a longer wire, a hold delay
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - Gating a condition, a synchronous reset on ``dff``
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 1 each
     - Grant, pending and release terms of the scheduler
   * - ``xor2``
     - XOR2x1
     - 1
     - Parity, a sum or carry bit, a comparison
   * - ``ao22``
     - AO22x1
     - 1
     - A 2-input multiplexer, with ``inv`` on its select
   * - ``dff``
     - DFFHQNx1
     - 2
     - A state bit without reset, or with the domain's synchronous reset
   * - ``dffr``
     - DFFASRHQNx1
     - 1
     - A state bit that must clear or set while its clock is stopped
   * - ``icg``
     - ICGx2
     - 1
     - An enable for a new or changed register group
   * - ``tielo``, ``tiehi``
     - TIELOx1, TIEHIx1
     - 1 each
     - The cluster's tie cells

The gates and flip-flops are LVT. The functional logic is mostly RVT, with
LVT and SLVT only where timing needed them, so a fix that lands on an
existing path, with the longer wires of a cell that was not placed for it,
needs the faster threshold to meet 1.35 GHz. SLVT would leak more and count
against the 25% share. The clock gate is SLVT, as every functional clock
gate is, because the slowest gated branch sets the depth of the tree.

The clusters are placed by a tiling of the core. The core is cut into tiles
of about 27 um, and a tile that holds more than 1,600 cells after global
placement is cut into four. Each tile with at least a quarter of its area in
rows gets one cluster, at the row point nearest the center of that row
area. Clusters therefore stand about 13 um apart where the logic is dense
and 27 um apart elsewhere. Half or more of the named registers of the lanes,
the coordinate generator, the coefficient interpolator, the fetch scheduler
and the read crossbar lie in split tiles, against 13% of the APB registers.
Revision A has 113 clusters, 79 of them in split tiles, and 2,034 spare
cells, 2.6% of the standard-cell instances. They take 293 um2, 0.70% of the
core area. The routed utilization is 60.4%, against 59.7% without
them (release 1.1 and release 1.0 sign-off). Every point of the
rows lies within 28 um (Manhattan) of a complete cluster, and within 15 um
in the split tiles. The farthest points are the core's southwest corner and
the narrow rows between macros. The spare report fails above 30 um. After
the fixes A1 and B1 of release 1.2, which use clusters 62 and 96, every row
point lies within 29.3 um of a complete cluster (the spare reports of A1
and B1).

Every input is tied to the cluster's own tie cells: the reset and set pins
of ``dffr`` to ``tiehi``, all others to ``tielo``. Outputs are left open.
A cell is named ``spare_c<cluster>_<kind>_<index>``, its ties
``spare_c<cluster>_tielo`` and ``spare_c<cluster>_tiehi``, and their nets
``spare_c<cluster>_lo`` and ``spare_c<cluster>_hi``, so that an ECO finds
them by name. The spares and their tie nets carry ``dont_touch`` and a
fixed placement. The gates are held as soon as they are legalized, the
flip-flops and clock gates once the clock tree is built, because the tree
builder stops on a held sink.

The spare flip-flops and clock gates are leaves of the clock tree, on
``clk`` or, in a tile where most registers are on ``pclk``, on ``pclk``. A
later metal-only change that uses one then changes neither a tree cell nor
a sink, and the bit is clocked with the skew of its neighbors. The cost is
448 more sinks on ``clk`` and 4 on ``pclk`` (3% of all sinks) and their
clock power. With the spares, sign-off's power on the workload at TT rose
from 166.3 mW to 166.8 mW, of which 16.0 mW is the clock's (estimates, on
the SRAM's typical view). A spare flip-flop is not a scan flop and
stays off the chains. The project's counts of registers and cells (scan
chains, clock-gated share of registers, SLVT share) find the spares by their
prefix and report the unused ones apart. A spare that a fix uses counts as a
functional cell, so a used spare flip-flop is held to the scan rule, which
it cannot meet without a scan input.

In revision C every spare flip-flop is a scan flop on a chain, so that a
later metal-only fix can add a register without breaking full scan. The
spare flops are inserted after global placement, ahead of the stitching,
with D tied low and SE on ``scan_en``; the location stitch then joins SI
and QN as it does for the functional flops, and hold repair may buffer
those links. The mix keeps its other cells, but ``dffr`` is gone and
``dff`` holds three SDFHx1. ASAP7 has no scan flop with an asynchronous
set or reset, so DFFASRHQNx1 cannot be on a chain. A bit that must clear
while its clock is stopped is instead built from a ``dff`` with the
domain's synchronous reset on D and the cluster's ``icg``, forced open in
reset as every functional gate is. Revision C has 113 clusters with 2,034
spare cells, 339 of them scan flops, and every row point lies within
27.8 um of a complete cluster. The project's checks accept the spare flops
on the chains in revision C only, where a spare flop left off them fails.

Metal-only fixes
^^^^^^^^^^^^^^^^

Release 1.2 makes ``STALL_COUNT`` and ``CONFLICT_COUNT`` saturate (see the
change record) without touching the base layers. Fix A1 is made on revision
A's routed layout and fix B1 on revision B's, each as it was signed off in
release 1.1. Both are rebuilt from the same committed sources, with the
release 1.1 copy of the APB register file, and must equal release 1.1's
layouts byte for byte before the fix is applied.

Each counter is clocked through its own clock gate, whose enable is a
NAND2 of the event register's inverted output and the inverted reset. The
fix gives that NAND2 a new input in place of the event, ``event_n | full``,
so the gate opens for ``(event & ~full) | reset``. The full count is built
from nets that the counter already has. Its incrementer has a carry chain
of OR gates over the flip-flops' QN outputs, and the node over bits 0 to 26
is reused. The chain's last node, over bits 0 to 30, arrives about 100 ps
later at SS, too late for the gate's setup. Seven spares of one cluster
make the rest:

.. list-table::
   :header-rows: 1

   * - Spare
     - Function
     - Inputs
   * - ``nor2_0``
     - bits 27 and 28 set
     - QN of bits 27 and 28
   * - ``aoi22_0``
     - bits 29 and 30 set
     - QN of bits 29 and 30, each on two pins
   * - ``ao22_0``
     - bits 27 to 30 set (an AND2)
     - the two above, each on two pins
   * - ``inv_0``
     - bit 31 set
     - QN of bit 31
   * - ``nand2_0``
     - not all of bits 27 to 31 set
     - the two above
   * - ``inv_1``
     - the event
     - QN of the event register
   * - ``oai22_0``
     - ``event_n | full``, to the gate's NAND2
     - the chain's node over bits 0 to 26, ``nand2_0``, and ``inv_1`` on two pins

The fix script (``eco/counters.tcl``) finds every net by query: the gate's
NAND2 and its event input, the counter's QN outputs by register name, and
the chain node by simulating the candidates in the fan-in of bit 27's D
input. It takes each counter's spares from the nearest complete cluster to
the cells that the fix joins. It moves each used spare's inputs from the tie
net to the design, and joins its output to the new net. No cell is added,
removed, moved or resized, and the tie cells stay.

Only the changed nets are routed, incrementally, on M2 to M4. Every other
net is held as special wiring while the router runs and gets its own wires
back afterwards, and the script fails if any of them differs. The changed
nets are the new ones, the nets that gain a spare's input (the chain node,
the QN outputs of bits 27 to 31 and the event register's output), the event
nets that lose the NAND2's pin, and the used clusters' tie nets. The router
routes them anew within M2 to M4, so a segment that one of them had on M5
is removed there. M1, which is inside the cells, and M6 to M9 stay as they
are. The fix's run record lists the masks that change, from a by-layer
comparison of each fix's GDS with its base's.

Power grid
^^^^^^^^^^

The grid uses M1 and M2 rails, M5 straps across the whole core (over the
macros they also reach the M4 supply pins), and M6 and M7 straps. M2 and M6
both run horizontally, so without M5 straps over the standard cells the
rails would be tapped only under the M7 straps, through stacks of single
cuts. The block's supply pins are its M7 straps. The supply is fed where the
M7 straps cross the top's M8 straps. Static IR drop is at most 3% per rail
at the typical corner, with 2.0 mW for each SRAM macro.

The straps are sized from a power estimate made before layout. The 18
SRAM macros take 18 x 2.0 = 36 mW. The logic at the typical corner and
1.35 GHz, with an activity of 0.2 on every net of the placed netlist, takes
about 74 mW, and the clock tree about 20 mW more (roughly 17,000 sinks at
1.5 fF each), which gives about 130 mW, or 186 mA a rail at 0.7 V. The
budget of 3% is 21 mV a rail.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch (each net)
   * - M1, M2
     - horizontal rails
     - 0.018 um
     - every row
   * - M5
     - vertical straps
     - 0.12 um
     - 5.4 um
   * - M6
     - horizontal straps
     - 0.288 um
     - 10.8 um
   * - M7
     - vertical straps, the block's supply pins
     - 0.544 um
     - 10.8 um

The vias between M6 and M7 use a cut pitch of 0.08 um, because the default
arrays break the via spacing rule. A hand estimate at average current
density gives 0.8 mV in the rails, 1.2 mV in M5, 0.8 mV in M6 and 1.9 mV
in M7, about 0.7% in all. The grid analysis of the placed design, with the
top's M8 straps feeding the M7 straps every 21.6 um, gave 1.24% on VDD and
1.04% on VSS at an activity of 0.2, and 1.82% and 1.51% at 0.4. An M5 pitch
of 10.8 um gave 4.05%, over the limit, and an M6 pitch of 5.4 um lowered the
drop to 0.64% but cost 40 ps of placed slack through congestion, so M6 stays
at 10.8 um. The sign-off command's IR check with the workload's activity
is the measurement that counts.

Change record
-------------

The specification was frozen together with the RTL. Each change after the
freeze is recorded here with its reason.

Release 1.2: saturating counters
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The acquisition software reads ``STALL_COUNT`` and ``CONFLICT_COUNT`` once
a scan. A 1024 x 1024 scan at the detector's 100 kHz frame rate lasts
10.5 s, while a 32-bit count of ``clk`` cycles at 1.35 GHz wraps every
3.18 s. A count read at the end of a long scan could therefore be small
after a long stall, with nothing to show that it had wrapped.

Each counter now stops at 2^32 - 1 (0xFFFFFFFF) and holds that value until
``rst_n`` resets it. Below that value both count exactly as before, and
nothing else changes. The register table of *Descan resampler interface*
gives the new behavior.

It is made in metal and vias alone, with the spare cells, on both
revisions: revision A1 on revision A's routed layout and revision B1 on
revision B's.

Release 2.0: SRAM clock gating (revision C)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The acquisition processor gives its four slices 540 mW together, so one
slice may take at most 135 mW on the workload at the typical corner.
Release 1.2 took 167 mW, 104 mW of it in the 18 SRAM macros, whose clock
pins are charged in every cycle. Revision C clocks each macro only when it
is read or written (section Memories), and holds an idle macro's inputs.
No cycle of behavior changes: every request reaches its macro at the same
edge as before, and a macro that is not clocked keeps its last read data,
which no result uses. Revision C is a new full-layer revision on
revision B's pins and outline.

Release 3.0: 1.5 GHz speed grade (revision D)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Revision D closes revision C's function, interface and power budget at
1.5 GHz (0.6666 ns). The grant-and-retire loop still closes in one cycle,
and no register stage is added between the grant and the output register.

The RTL is revision C's, unchanged. Revision D's constraints
(``constraints/revd/func.sdc`` and ``shift.sdc``) are made by
``scripts/revd_sdc.tcl`` from revision A's. They set ``clk`` to 666.6 ps
and every ``set_max_delay`` of one ``clk`` period to 666.6 ps. The stream
budgets keep their share of the period: data in 347 ps, data out 334 ps
and each ready signal 267 ps. The scan ports on ``clk`` take 267 ps in
``func`` as well. Chain 15 on ``pclk`` and the APB keep 2.25 ns. In ``shift`` the
clocks run at 10 ns with 4.0 ns on the scan ports, and the stream and APB
ports keep their ``func`` delays. A 60 ps limit on the transition of every
clock path (``set_max_transition -clock_path``) is new. The locked limits
are ``signoff/descan_resampler_revd.limits.toml``, and the sign-off
configuration ``signoff/descan_resampler_revd.toml`` freezes the ports, pins,
pin order and outline against fix B1's routed DEF. ``design.json`` now gives
``clk`` as 0.6666 ns, and revision C keeps its copy at 0.7407 ns
(``signoff/revc/design.json``). The generator stops on a line of revision A's
constraints that it does not know how to carry over: a leftover 740.7 ps,
a ``func`` port budget against ``clk`` without its revision D share, or
revision A's 296 ps budget on any line.

The layout changes are synthesis at the new clock, an ``ICGx8DC`` for each
SRAM's clock gate, a repeater halfway along the ``clk`` trunk and the scan
chains ordered by clock gate (section Floorplan, Revision D). The power
goal stays 135 mW on the workload at TT, now at 1.5 GHz. Revision C's
layout at the new period took 128.34 mW (sign-off power with revision D's
constraints), which leaves 6.66 mW for the upsizing and SLVT that the
speed grade needs.

Section Pipeline gave the pixel buffer write (cycle 9) as the output
register, which left one cycle of the bound apparently free. The count now
names the output register, loaded 10 cycles after the grant with the output
ready, and ``make grant-latency`` checks it on the RTL.

Grant-to-output bound at nine and ten lanes
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification accepts 4 to 10 lanes and fixes grant to output register
at 10 cycles, but release 3.0's RTL missed the bound at nine and ten lanes.
With the output ready ``make grant-latency`` measured 10 to 14 cycles on the
workload, and 23,509 (nine lanes) and 24,333 (ten lanes) of the 24,576
beats were late. Holding groups back while beats wait in the buffer could
not close it alone. A group of nine pixels that arrives on seven waiting
pixels, or one of ten on six or more, completes two beats in one cycle, and
the second beat reaches the output register a cycle late however empty the
buffer is.

At nine and ten lanes the coordinate generator now splits such a group
(section Pipeline). The split changes no stage between the grant and the
output register and leaves the grant-and-retire loop as it was. The
scheduler bounds the rows that a group reads by its last valid lane,
wherever the group ends, instead of assuming that only the last group of a
row is short. Both changes sit in a generate branch for ``LANES`` above
eight, so at four to eight lanes the logic is the released one. Synthesis
at four and six lanes gives netlists equal to release 3.0's byte for byte,
and the port traces of the two RTL versions were compared cycle by cycle in
six bench runs at each of four to eight lanes with no difference (a
simulation made for this change, not a project check). Revisions C and D
keep release 3.0's sources in ``rtl/release_3_0``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Now
   * - Cells at six lanes (synthesis of the RTL)
     - 63,885
     - 63,885, the same netlist
   * - Cells at four lanes
     - 49,004
     - 49,004, the same netlist
   * - Cells at nine lanes
     - 91,784
     - 91,161 (13 more flip-flops)
   * - Cells at ten lanes
     - 99,466
     - 100,189 (13 more flip-flops)
   * - Frame cycles at 4, 6 and 8 lanes (workload)
     - 16,393, 11,019 and 8,445
     - unchanged
   * - Frame cycles at nine lanes
     - 8,203
     - 8,226
   * - Frame cycles at ten lanes
     - 8,204
     - 8,209
   * - Grant to output register at nine and ten lanes
     - 10 to 14 cycles
     - 10 cycles for every beat

The cell counts come from synthesis of the RTL alone with the functional
constraints at 740.7 ps, and no layout was made at nine or ten lanes. The
frame cycles come from the locked bench's workload run, with the lane count
set by ``DSR_LANES``. At nine and
ten lanes a row now takes 32 groups (29 and 26 before), as at eight lanes,
and the output sets the frame time either way.

At nine and ten lanes ``CONFLICT_COUNT`` is counted over the groups as
split (*Descan resampler interface*, register table). With no row write in
the way, a split can only lower it against a count over whole groups. The first part's reads are granted in
the same cycles as in the whole group, because a read waits only for lower
ones, and the one pixel of the rest never conflicts with itself. A cycle in
which only the split-off pixel's reads were still waiting is therefore no
longer counted. Within the
throughput range a group's reads never conflict with each other, so the
count is the same there. The bench's frame read after its input, which is
built to conflict, gave the whole-group count at nine and ten lanes (2,893
and 2,615), but only because its split-off pixels at nine lanes read
outside the frame. Moved 231 pixels left, the same frame gives 3,245 and
3,132 against 3,444 and 3,143 over whole groups (review row 28), which is
the count over the split groups.

Four-lane derivative (in progress)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The 50 kHz product takes a smaller slice: four lanes, which the
specification accepts, at 1.35 GHz, within 110 mW on the workload at TT
(four slices in 440 mW). It is built from the current sources with
``DSR_LANES`` = 4 on an outline of its own (section Floorplan, Four-lane
derivative), and signed off by ``signoff/descan_resampler_l4.toml`` on the
specification's limits in ``signoff/descan_resampler_l4.limits.toml``. Its
frame takes 16,393 cycles (8,196.5 scaled to eight lanes, against 11,700),
12.1 us at 740.7 ps, which carries 82 kHz frames. The group split of nine
and ten lanes changes nothing at four lanes: with release 3.0's other
sources, the four-lane netlist is the same with and without it. It is not
a release: its outline is to be taken into the locked
limits as a die-area goal first.

Frame acceptance, STATUS across presetn and the counter reply
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Three changes make the RTL keep rules that the interface states, and
revisions C and D and the four-lane derivative are laid out anew from it.

- Each frame is accepted or discarded by the enable bit as its SOF beat
  moves at the port, and its map request leaves the port then, so that a
  frame whose SOF beat waits in the port's queue keeps that decision and
  the node table as it stood at that edge. The interpolator queues up to
  two requests, keeps up to three finished maps in frame order, and holds a
  node write while an accepted frame still has to read the table. The port
  lowers ``s_axis_tready`` before an accepted SOF beat can find no place
  (*Descan resampler interface*, Framing errors). This adds about 300
  flip-flops (two map registers, the request queue and the count of places).
- The synchronizers of the sticky error bits and of the ``clk`` reset in
  the ``pclk`` domain are no longer reset by ``presetn``, so that a
  ``STATUS`` read just after ``presetn`` returns the kept bits and
  ``CLK_RESET`` follows ``rst_n`` throughout.
- The counter reply word's clock gate stays closed in reset, as the request
  word's does (section Clock gating and scan), so that the word that the
  ``pclk`` side may still load holds still while ``rst_n`` is asserted.

The frame cycles of the workload stay 11,019 at six lanes and 16,393 at
four. The tests are ``make port-accept``, ``make status-presetn`` and
``make reply-hold``, and ``make rules-released`` requires each case to fail
on release 3.0's sources.
