Descan resampler interface
==========================

The descan resampler takes a stream of 256 x 256 detector frames of 16-bit
pixels and returns each frame resampled through an affine map. The map is
interpolated, once per frame, from a 16 x 16 table of nodes at the frame's
scan position. This page gives everything that can be seen at the ports and
registers, so that you can build a model or a testbench from it alone.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Main clock, 1.35 GHz (740.7 ps) in revisions A to C, 1.5 GHz
       (666.6 ps) in revision D, which behaves cycle for cycle as
       revision C.
   * - ``rst_n``
     - in
     - async
     - Reset of the ``clk`` domain, active low.
   * - ``pclk``
     - in
     -
     - APB clock, 200 MHz, asynchronous to ``clk``.
   * - ``presetn``
     - in
     - async
     - Reset of the ``pclk`` domain, active low.
   * - ``s_axis_tvalid``
     - in
     - ``clk``
     - Input beat valid.
   * - ``s_axis_tready``
     - out
     - ``clk``
     - Input beat accepted. Driven from a register.
   * - ``s_axis_tdata[127:0]``
     - in
     - ``clk``
     - Eight pixels. Pixel k of the beat is in bits 16k+15 to 16k.
   * - ``s_axis_tuser[16:0]``
     - in
     - ``clk``
     - Bit 0 is start of frame (SOF). Bits 16 to 1 are the scan index,
       read only on the SOF beat.
   * - ``s_axis_tlast``
     - in
     - ``clk``
     - End of a row. Checked, but never used to place a beat. Dropped
       beats are not checked.
   * - ``m_axis_tvalid``
     - out
     - ``clk``
     - Output beat valid.
   * - ``m_axis_tready``
     - in
     - ``clk``
     - Output beat accepted.
   * - ``m_axis_tdata[127:0]``
     - out
     - ``clk``
     - Eight output pixels, packed as on the input.
   * - ``m_axis_tuser[16:0]``
     - out
     - ``clk``
     - Bit 0 is set on the first beat of each output frame. Bits 16 to 1
       carry the frame's scan index on every beat of the frame.
   * - ``m_axis_tlast``
     - out
     - ``clk``
     - Set on the last beat (beat 31) of each output row.
   * - ``paddr[11:0]``, ``psel``, ``penable``, ``pwrite``, ``pwdata[31:0]``
     - in
     - ``pclk``
     - APB3 request.
   * - ``prdata[31:0]``, ``pready``, ``pslverr``
     - out
     - ``pclk``
     - APB3 response.
   * - ``test_mode``
     - in
     - static
     - 1 in every test mode. Bypasses the reset synchronizers.
   * - ``scan_en``
     - in
     - static
     - Scan shift enable. Opens every clock gate.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - both
     - Scan chains. ``scan_out`` is 0 in the RTL, since the chains are
       stitched in the layout.

Both streams follow AXI4-Stream. A beat moves on a rising edge of ``clk``
at which both valid and ready are 1. Once ``m_axis_tvalid`` is 1, it stays 1
and the beat stays unchanged until it moves. ``s_axis_tready`` can fall
while ``s_axis_tvalid`` is 1.

Normal operation
----------------

Input frames
^^^^^^^^^^^^

A frame is 256 rows of 32 beats (8,192 beats), sent row by row, with SOF on
its first beat. Beat b of row r holds pixels 8b to 8b+7 of that row. The
input port counts beats itself: the beat count since the last SOF alone
gives each beat's row and position. ``s_axis_tlast`` is only checked
against that count.

The enable bit (``CTRL.ENABLE``) is sampled as each SOF beat moves at the
port. A frame whose SOF beat sees the enable bit set is accepted, and it
always runs to its end, whatever the enable bit or ``presetn`` does later.
Its map is interpolated from the node table as it stands when the SOF beat
moves (see Where requests meet). A frame whose SOF beat sees the enable bit
clear is discarded: its beats are taken at full rate and produce nothing.
The input port holds up to two beats that wait for the row window, or for
the frame being output (see Framing errors), so the beats of any frame, a
discarded one too, can wait behind them.

Coefficient map
^^^^^^^^^^^^^^^

Each node of the table holds six 20-bit two's complement coefficients:

.. list-table::
   :header-rows: 1

   * - Node bits
     - Name
     - Format
     - Meaning
   * - 19:0
     - ``a00``
     - s2.17
     - x step per output column
   * - 39:20
     - ``a01``
     - s2.17
     - x step per output row
   * - 59:40
     - ``a10``
     - s2.17
     - y step per output column
   * - 79:60
     - ``a11``
     - s2.17
     - y step per output row
   * - 99:80
     - ``b0``
     - s9.10
     - x offset
   * - 119:100
     - ``b1``
     - s9.10
     - y offset

Format s2.17 has 17 fraction bits (range -4 to just under 4), and s9.10
has 10 (range -512 to just under 512).

The scan index s gives the scan column sx = s[7:0] and row sy = s[15:8].
Node (i, j) sits at scan position (16i, 16j) and has table address 16j + i.
With i = sx / 16, fx = sx mod 16, j = sy / 16, fy = sy mod 16,
i1 = min(i + 1, 15) and j1 = min(j + 1, 15), each coefficient c of the
frame's map is

.. code-block:: text

   sum = (16-fx)(16-fy) c(i,j) + fx(16-fy) c(i1,j) + (16-fx)fy c(i,j1) + fx fy c(i1,j1)
   c   = (sum + 128) >> 8        (arithmetic shift, so rounding is half up)

Scan positions past the last node therefore use the last node.

Output pixels
^^^^^^^^^^^^^

For output pixel (u, v), column u and row v from 0 to 255, the source
position in units of 2^-17 pixel is

.. code-block:: text

   X = a00 u + a01 v + b0 * 128
   Y = a10 u + a11 v + b1 * 128

These sums are exact. ``|X|`` and ``|Y|`` stay below 2552 pixels, so the block
carries 13 integer bits (s12.17) and never wraps. Then

.. code-block:: text

   x0 = X >> 17          fx = (X >> 9) & 255
   y0 = Y >> 17          fy = (Y >> 9) & 255
   h0 = P(x0, y0) (256 - fx)   + P(x0 + 1, y0) fx
   h1 = P(x0, y0+1) (256 - fx) + P(x0 + 1, y0+1) fx
   out = (h0 (256 - fy) + h1 fy + 32768) >> 16

where P(x, y) is input pixel x of row y, or 0 where x or y lies outside 0
to 255 or row y is not a complete row of the frame. The result never
exceeds 65535.

The output frame has the same shape as the input frame: 256 rows of 32
beats, SOF on its first beat, ``m_axis_tlast`` on beat 31 of each row, and
the input frame's scan index in ``m_axis_tuser[16:1]`` on every beat.
Output frames leave in the order in which their input frames were
accepted.

Map range check
^^^^^^^^^^^^^^^

A map can be streamed through the 64-row window only if the source rows
rise with the output rows and one output row reads a bounded span of rows.
At each accepted SOF the block checks, on the interpolated map,

.. code-block:: text

   a11 >= 0   and   255 |a10| <= 62 * 2^17     (|a10| <= 31868 in raw units)

The span of source rows that one output row reads is 255 ``|a10|`` plus 2
rows for the interpolation, and a span of at most 64 rows always fits the
window. A frame whose map fails the check is still sent in full, with
every pixel 0, at one group a cycle (256 x ceil(256 / ``LANES``) cycles a
frame with the output ready, 8,192 above eight lanes), and sets
``STATUS.MAP_REJECTED``.

Throughput
^^^^^^^^^^

With the output always ready, input offered at one beat a cycle, and a map
within shifts of 24 rows and rotations of 3 degrees at unit scale, the block
delivers a frame every 11,700 ``clk`` cycles or fewer at eight lanes. The
figure scales inversely with the lane count (``PARAM.LANES``).

Framing errors
--------------

The input port is in one of three states: no open frame, an accepted
frame, or a discarded frame. Reset leaves it with no open frame.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Event
     - Outcome
   * - A beat without SOF and no open frame, before any SOF since reset
     - Dropped. Sets ``NO_SOF``.
   * - A beat without SOF after the 8,192nd beat of an accepted frame
     - Dropped. Sets ``LONG_FRAME``.
   * - SOF before the 8,192nd beat of an accepted frame
     - Ends that frame at once. Its complete rows are kept, and its
       partial row and missing rows read as 0. Sets ``SHORT_FRAME``. The
       SOF beat starts the next frame.
   * - Beat 31 of a row without ``s_axis_tlast``
     - Kept in place. Sets ``TLAST_MISSING``. The next beat starts the
       next row.
   * - ``s_axis_tlast`` on a beat other than beat 31
     - Kept in place. Sets ``TLAST_EARLY``. The row continues.
   * - Any beat of a discarded frame
     - Dropped. No error.

Framing errors are never a reason to stall, and never write outside the
frame's own rows.

At most two frames are open at a time: the one being output and the next
one, whose input can run while the frame before it is output. A frame's
output starts when the last group of the frame before it has read the row
window (that frame's last beats can still be in the output buffer). The
block keeps the maps of up to three accepted frames whose output has not
started: the next frame and two more, whose beats wait in the input port
until the next frame's output starts. Because ``s_axis_tready`` is a
register, the port lowers it while a beat that can still move might find no
place. With the next frame's place taken, at most two more SOF beats move
before ``s_axis_tready`` falls, and an SOF beat that arrives once the three
places are taken is held at the port, with ``s_axis_tready`` low, until the
last group of the frame being output has read the row window. The previous
input frame ends as soon as the SOF beat that follows it has passed the
beats ahead of it in the port.

Registers
---------

Every register is 32 bits wide at a word address. Unlisted addresses read
0 and ignore writes, without an error. Reserved bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 66

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x44535231.
   * - 0x004
     - ``PARAM``
     - RO
     - Bits 7:0 ``LANES``. Bits 15:8 output buffer size in beats.
   * - 0x008
     - ``CTRL``
     - RW
     - Bit 0 ``ENABLE``, reset 0.
   * - 0x00C
     - ``STATUS``
     - RO, W1C
     - Sticky error bits, cleared by writing 1: bit 0 ``NO_SOF``, bit 1
       ``LONG_FRAME``, bit 2 ``SHORT_FRAME``, bit 3 ``TLAST_MISSING``,
       bit 4 ``TLAST_EARLY``, bit 5 ``MAP_REJECTED``. Bit 8
       ``CLK_RESET`` (read only) is 1 while the ``clk`` domain is in
       reset. A framing error's bit is set when its beat leaves the input
       port's queue, which is at once unless ``s_axis_tready`` is low, and
       ``MAP_REJECTED`` within 35 ``clk`` cycles after the SOF beat moves,
       plus 30 for each earlier frame whose map is still being computed (95
       at most). A bit that is set shows in a read that starts 4 ``pclk``
       cycles plus 6 ``clk`` cycles later. ``CLK_RESET`` reads 1 in a read
       that starts 3 ``pclk`` cycles or more after ``rst_n`` falls and ends
       before it rises, and 0 in one that starts 3 ``pclk`` cycles or more
       after ``rst_n`` rises.
   * - 0x010
     - ``NODE_ADDR``
     - RW
     - Bits 7:0 table address of the node to write, 16j + i.
   * - 0x014 to 0x020
     - ``NODE_DATA0`` to ``NODE_DATA3``
     - RW
     - Node bits 31:0, 63:32, 95:64 and, in bits 23:0 of ``NODE_DATA3``,
       119:96.
   * - 0x024
     - ``NODE_WRITE``
     - WO, reads 0
     - Any write copies ``NODE_DATA0`` to ``NODE_DATA3`` into the node at
       ``NODE_ADDR``.
   * - 0x028
     - ``STALL_COUNT``
     - RO
     - ``clk`` cycles in which ``s_axis_tvalid`` was 1 and
       ``s_axis_tready`` was 0. Saturates at 0xFFFFFFFF and holds
       that value until ``rst_n`` resets it. Cycles up to the third ``clk``
       edge after ``rst_n`` rises may or may not be counted.
   * - 0x02C
     - ``CONFLICT_COUNT``
     - RO
     - ``clk`` cycles in which the fetch scheduler held read requests of a
       group that it could not grant in that cycle. At nine and ten lanes
       a group that would complete two output beats at once is split, and
       the count is over the split groups. Saturates at 0xFFFFFFFF and
       holds that value until ``rst_n`` resets it.

The ``pclk`` registers (``ID``, ``PARAM``, ``CTRL``, ``NODE_ADDR``,
``NODE_DATA*``) and reads of ``STATUS`` complete without wait states.
Writes of ``STATUS`` and ``NODE_WRITE``, and reads of the two counters,
need the ``clk`` domain. They hold ``pready`` low while a request and
acknowledge handshake crosses to ``clk`` and back, which takes up to 4
``pclk`` cycles plus 6 ``clk`` cycles. A ``NODE_WRITE`` can take up to 120
``clk`` cycles more, while the interpolator reads the node table for frames
accepted before the write completes (24 cycles of reads a frame, 30 cycles
apart, for at most four frames in a row). An access of this kind that starts while ``rst_n`` is low, with
``rst_n`` still low 6 ``pclk`` cycles later, ends after 6 wait states with
``pslverr`` set and no effect. One that starts after ``rst_n`` has risen
is served normally, with up to 5 more wait states while the APB side sees
the end of the reset through its synchronizer. If ``rst_n`` falls during an
access, or less than 3 ``pclk`` cycles before it starts, or rises within 6
``pclk`` cycles after an access started while it was low, the access ends
either normally or with ``pslverr``. A ``NODE_WRITE`` that ends with
``pslverr`` in that case may or may not have written its node, since the
node table keeps its contents through the reset. No other access sets
``pslverr``.

A counter read returns the count at one ``clk`` edge that lies between the
access's setup phase and its last cycle. The node table keeps its contents
through both resets. It holds no defined value until you load it.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - A row write and a group's read on one bank in one cycle
     - The read is granted. The write waits for a free cycle of that bank,
       unless it has waited 16 cycles or the write buffer is full, in
       which case the write is granted and the read retries. The output is
       the same either way.
   * - Two reads of one group on one bank at different entries
     - The request of the lower lane is granted and the other retries.
       Equal words are read once for all lanes that need them.
   * - A ``NODE_WRITE`` and the interpolator's read of the table
     - A node write that completes before a frame's SOF beat moves is used
       by that frame's map. One that completes more than 32 ``clk`` cycles
       after that move is not. Between the two the order is free, node by
       node.
   * - An APB access that needs the ``clk`` domain (see Registers) during
       ``rst_n``
     - Ends with ``pslverr`` (see Registers for the in-flight node write).
       A ``STATUS`` read still completes, with ``CLK_RESET`` set.
   * - A counter read while the counter counts
     - Returns the count at one edge inside the access (see above).
   * - A ``STATUS`` write of 1 to a bit that an error sets in the same cycle
     - The order is free: the bit ends set or clear.
   * - A ``CTRL.ENABLE`` change and an SOF beat
     - An SOF beat that moves 8 ``clk`` cycles or more after the write's
       last ``pclk`` edge sees the new value. Before that, the order is
       free. ``presetn`` clears the enable bit at its third ``pclk`` edge,
       which counts here as the write's last ``pclk`` edge.
   * - SOF during a frame
     - Ends the frame as a short frame (see Framing errors).

Resets
------

Each reset input passes through a synchronizer, which asserts and releases
the domain's reset on its own clock. With ``test_mode`` set, the reset input
also asserts the domain's reset directly, and the release still takes two
edges.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 16 ``clk`` cycles and 3 ``pclk`` cycles
     - Clears the ``clk`` domain: every frame in flight is lost, the row
       window is emptied, the sticky bits and counters are cleared, and the
       input port waits for a new SOF. ``s_axis_tready`` and
       ``m_axis_tvalid`` are 0 from the third ``clk`` edge of the reset
       until it ends. ``CTRL.ENABLE`` is taken again from the ``pclk``
       domain when the reset ends. The node table keeps its contents.
   * - ``presetn``
     - 4 ``pclk`` cycles and 16 ``clk`` cycles
     - Clears the ``pclk`` registers (``CTRL``, ``NODE_ADDR``,
       ``NODE_DATA*``) and abandons an access in progress, whose effect in
       the ``clk`` domain may or may not occur. ``pready`` is 0 from the
       third ``pclk`` edge of ``presetn`` until it ends, and for the two
       ``pclk`` edges after it rises, while the synchronizer releases the
       domain. An access that starts in that time waits and is then served
       normally, with its setup phase taken to end at the third ``pclk``
       edge after ``presetn`` rises. Frames already accepted run to their
       end. Sticky bits and counters are kept.

Asserted together, the two resets clear the whole block. A reset shorter
than its minimum length is not supported. An access or a beat in the first
cycle after a reset ends is handled normally.

Outputs after reset
^^^^^^^^^^^^^^^^^^^

The control outputs are known in every cycle once the reset of their domain
has ended. The output stream's data is not reset, so in a four-state
simulation of your top it stays unknown until the first beat. Qualify
``m_axis_tdata`` and ``m_axis_tuser[16:1]`` with ``m_axis_tvalid`` before
you look for unknown values.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Output
     - State after reset
   * - ``s_axis_tready``, ``m_axis_tvalid``
     - 0 from the third ``clk`` edge of ``rst_n`` until it ends, then known
       in every ``clk`` cycle.
   * - ``m_axis_tlast``, ``m_axis_tuser[0]``
     - Known in every ``clk`` cycle after ``rst_n`` ends.
   * - ``m_axis_tdata``, ``m_axis_tuser[16:1]``
     - Defined on every beat. While ``m_axis_tvalid`` is 0 they can change
       and can be unknown. After power-up they stay unknown until the first
       beat, and after ``rst_n`` alone they keep older values.
   * - ``prdata``, ``pready``, ``pslverr``
     - Known in every ``pclk`` cycle after ``presetn`` ends.
   * - ``scan_out``
     - 0 in the RTL. In the netlist it follows the last flip-flop of each
       chain, so read it only in a test mode.
