Units and their interfaces
==========================

The block is one flat level, ``descan_resampler``, with the parameter
``LANES`` (4 to 10). Every unit below is written for any value in that
range. Signals are active high and clocked by ``clk`` unless the table says
otherwise. ``reset`` is the synchronized, active-high reset of the unit's
domain, and every register that is reset uses it synchronously.

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Instance
     - Module
     - Function
   * - ``u_reset_clk``, ``u_reset_pclk``
     - ``reset_sync``
     - Synchronize ``rst_n`` and ``presetn`` to their clocks.
   * - ``u_stream_in``
     - ``stream_in``
     - Input port, skid buffer, frame and beat counting, framing errors.
   * - ``u_row_writer``
     - ``row_writer``
     - Write buffer, row completion, slot ownership.
   * - ``u_coord``
     - ``coord_gen``
     - Source coordinates of each group, and the row-end values for the
       low-water mark.
   * - ``u_sched``
     - ``fetch_sched``
     - Word requests, merge, conflict matrix, grant-and-retire loop, credits,
       bank request registers.
   * - ``u_bank[0..15]``
     - ``sram_256x64``
     - Row window banks.
   * - ``u_xbar``
     - ``read_xbar``
     - Read data registers, two crossbar stages, lane capture registers.
   * - ``u_lane[0..LANES-1]``
     - ``bilinear_lane``
     - Horizontal and vertical interpolation and rounding.
   * - ``u_out``
     - ``out_buffer``
     - Pixel packing, beat buffer, output register, credit return.
   * - ``u_coef_table``
     - ``coef_table``
     - Two ``sram_256x64`` holding the node table, each behind its own
       clock gate, and the held address and write enable of the last access.
   * - ``u_coef``
     - ``coef_interp``
     - Map interpolation, range check, the next frame's map.
   * - ``u_apb``
     - ``apb_regs``
     - APB registers, their crossings, sticky bits and counters.

Wrappers
--------

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Module
     - Ports and behavior
   * - ``sram_256x64``
     - ``clk``, ``ce``, ``we``, ``addr[7:0]``, ``wdata[63:0]``,
       ``rdata[63:0]``. Wraps ``fakeram_256x64``. Read data appears one
       edge after the request. It is undefined after a clocked cycle
       without ``ce``, and holds while the macro is not clocked.
   * - ``clock_gate``
     - ``clk``, ``enable``, ``force_open``, ``scan_en``, ``gated_clk``.
       Wraps the kit's ICG cell. ``force_open`` is the domain's reset, so
       that a synchronous reset always reaches the gated registers.
   * - ``sync_bit``
     - ``clk``, ``reset``, ``d``, ``q``. Two flip-flops, parameter
       ``RESET_VALUE``. For single bits and quasi-static levels only.
   * - ``sync_handshake``
     - A four-phase request and acknowledge from a source domain to a
       destination domain, which carries a word that the source holds
       steady until the acknowledge returns (parameter ``WIDTH``).
   * - ``reset_sync``
     - ``clk``, ``rst_n``, ``test_mode``, ``reset``. Two flip-flops that
       assert and release ``reset`` on ``clk``. With ``test_mode`` set,
       ``reset`` follows ``rst_n`` directly. These are the only flip-flops
       left off the scan chains.

Frame flow
----------

``stream_in`` places every beat of an accepted frame and hands it to
``row_writer`` as ``beat_valid``, ``beat_ready``, ``beat_data[127:0]``,
``beat_row[7:0]`` and ``beat_index[4:0]``. Dropped and discarded beats never
reach it. The port accepts or discards a frame by ``enable`` in the cycle
after its SOF beat moves, keeps that decision with the beat in its queue,
and for an accepted frame raises ``map_request`` for one cycle with
``map_request_index[15:0]`` toward ``coef_interp``. When an accepted SOF
beat reaches the head of the queue and ``coef_interp`` reports
``next_free``, the frame opens: ``frame_start`` rises for one cycle toward
``coef_interp`` and ``row_writer``. The end of an accepted frame (its
8,192nd beat, or the SOF that ends it early) raises ``frame_end`` with
``frame_rows[8:0]``, its number of complete rows. The previous frame ends as
soon as the SOF beat reaches the head of the queue. The port counts the
maps of accepted frames that ``coord_gen`` has not taken (``map_take``),
three at most, and lowers ``s_axis_tready`` before a fourth SOF beat can
move.

``coef_interp`` queues up to two requests, reads the four nodes of each in
turn, interpolates the map, checks its range and keeps up to three finished
maps in frame order. The oldest is offered as ``map_valid``, ``map_take``,
``map_a00`` to ``map_b1`` (20 bits each), ``map_ok`` and
``map_scan_index[15:0]`` once its frame has opened. ``next_free`` is 1
while no opened frame waits for ``coord_gen`` to take its map.
``coord_gen`` takes the map when the previous frame's last group has been
granted. ``hold_writes`` holds node writes in ``coef_table`` from a request
until its map has read the table.

At most two frames are open at a time, so ``row_writer`` and ``fetch_sched``
keep two frame contexts, selected by a one-bit frame tag. A context holds
the number of complete rows of its frame, whether its input has ended, and
whether its output has been fully read. Once a frame has been fully read,
the rest of its input is taken and dropped, and its words still in the
write buffer are discarded.

Row window
----------

Row r of a frame lives in slot s = r mod 64. Word w (pixels 4w to 4w+3)
of that row is stored in bank 4 (r mod 4) + (w mod 4), at entry
16 (s div 4) + (w div 4). A beat's two words therefore go to two different
banks of the same row group.

``row_writer`` claims a slot when it accepts the first beat of the slot's
row into its write buffer, and it accepts a beat only while the slot is free
or already held by the same frame and row. Claiming at the first write
instead would let a word of the previous owner, still queued, land in a slot
that already belongs to the next row. Each slot holds a busy bit, the frame
tag and the row number. A row is complete when the write of its last word
has been granted. The context's complete-row count rises in row order, so a
row that completes before an older one is counted with it.

``fetch_sched`` releases slots by a low-water mark, which is the lowest
source row that any remaining group of the frame can read. It is taken from
the oldest group that has not been fully granted: the group in cycle 0
while it has pending requests, and otherwise the group waiting in cycle -1,
even while that group waits for rows or credit. For a group that starts at
column u0 of row v it is

.. code-block:: text

   mark = max(previous mark, min(floor y(u0, v), floor y(255, v),
                                 floor y(0, v+1), floor y(255, v+1)))

clamped to 0 to 256. Row v+1 = 256 of the last output row is extrapolated.
The term y(255, v) keeps the rows that the rest of the current row still
reads when y falls along the row (a10 < 0). Raising the mark only when a
group enters cycle 0 would deadlock a map whose first rows lie past the
window, such as a shift of +100 rows, because the first group would wait
for a row whose slot only the mark can free.

The mark is a register. In every cycle each busy slot of the frame being
read whose row lies below both the mark and the frame's complete-row count
is released, so a row that completes after the mark has passed it is still
released. A row that is still being written is never released by the mark.
At a frame's last grant all its slots are released, including the partial
row of a short frame, and its words still in the write buffer are
discarded, while a write granted in that same cycle still completes.
``row_writer`` sees a release one cycle later, so a write to a released slot
reaches the SRAM at least three cycles after the last read of the old row.

A frame opens while fewer than two frames are open, that is, opened and not
fully read. A frame context is freed when its frame has been fully read and
its input has ended. At an early end, ``frame_rows`` counts the rows whose
words have all been accepted. The scheduler waits for those rows and reads
the rest as 0. The first group of the next frame enters cycle -1 in the
cycle after the previous frame's last grant.

Fetch scheduler
---------------

A group is up to ``LANES`` adjacent output pixels of one row. Groups end at
the row's end, so the last group of a row carries a lane-valid mask. At nine
and ten lanes ``coord_gen`` also splits a group that would complete two
output beats in one cycle (*Descan resampler specification*, section
Pipeline), so a group can end at any lane, and the scheduler bounds the
rows that a group reads by its first and last valid lanes. Lane i
of a group needs its four neighbors n = 4i + k, with k = 0 for (x0, y0),
1 for (x0+1, y0), 2 for (x0, y0+1) and 3 for (x0+1, y0+1). A neighbor
outside the frame, or in a row that the frame's input never completed,
reads 0 and makes no request.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Work
   * - -3 to -2
     - ``coord_gen`` steps the coordinates. Neighbors and word requests
       are formed.
   * - -1
     - Equal requests are merged. The conflict matrix of the group's
       requests (same bank, different entry) is registered. The group may
       enter cycle 0 only when every row that it reads is complete or lies
       outside the frame, and when the output credit covers its valid
       lanes.
   * - 0
     - Grant and retire: a pending request is granted unless a lower
       pending request conflicts with it or a priority write holds its
       bank. The new pending mask is the old one less the grants. Pending
       row writes then take the banks that no read uses. The group leaves
       when its pending mask is empty, and the next group enters in the
       following cycle.
   * - 1
     - Bank request registers: ``bank_ce[15:0]``, ``bank_we[15:0]``,
       ``bank_addr``, ``bank_wdata``. Read metadata registers (below).
       ``bank_ce[b]`` loads in every cycle and enables bank ``b``'s clock
       gate. ``bank_we[b]`` and the bank's address load only in a cycle that
       accesses the bank, and its write data only in one that writes it.

The write buffer is four bank-column queues of four words. The head of
each queue is the registered write candidate of its bank. A head that has
waited 16 cycles, or a full queue, makes its write a priority write, which
holds its bank against reads in cycle 0. Any other bank that no granted read
uses takes its candidate. Credits are counted in pixels. ``fetch_sched`` starts
with ``OUT_BEATS`` x 8 credits, spends a group's valid lanes when the
group enters cycle 0, and gets 8 back for every ``credit_return`` from
``out_buffer``.

Read metadata
-------------

``fetch_sched`` registers, with the bank requests of each grant cycle:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Signal
     - Meaning
   * - ``rd_capture[4 LANES]``
     - Neighbor n is delivered by this cycle's reads.
   * - ``rd_bank[4 LANES][3:0]``, ``rd_pixel[4 LANES][1:0]``
     - Bank and pixel position of each neighbor.
   * - ``grp_done``
     - This grant cycle completes a group.
   * - ``grp_lane_valid[LANES]``
     - Valid lanes of the completed group.
   * - ``grp_zero[4 LANES]``
     - Neighbors that read 0.
   * - ``grp_fx[LANES][7:0]``, ``grp_fy[LANES][7:0]``
     - Interpolation weights of each lane.
   * - ``grp_first``, ``grp_scan_index[15:0]``
     - First group of a frame, and that frame's scan index.

Back end of the pipeline
------------------------

``read_xbar`` delays the metadata to match the bank pipeline. Its read data
register of bank b (cycle 3) loads through a clock gate whose enable is
``bank_ce[b] & ~bank_we[b]`` of cycle 1. Crossbar stage A (cycle 4)
selects each neighbor's 64-bit word by ``rd_bank``, and stage B (cycle 5)
selects its pixel by ``rd_pixel`` into that neighbor's capture register,
which loads only when ``rd_capture`` is set. When ``grp_done`` reaches
cycle 5, each valid lane receives its four captured pixels, with the zero
mask applied, and its weights.

``bilinear_lane`` interpolates horizontally (cycle 6), vertically
(cycle 7) and rounds (cycle 8). ``out_buffer`` writes the lane results into
its pixel buffer in cycle 9, packs them into eight-pixel beats, and moves
beats into the output register. ``m_axis_tready`` drives the output
register's load enable through its clock gate. Every beat that leaves the
buffer raises ``credit_return``. The buffer holds ``OUT_BEATS`` beats (16),
and the pipeline from cycle 1 onward never stalls.

The pixel buffer write is therefore 9 cycles after the grant, and with the
output ready the completed beat loads the output register at the next edge,
10 cycles after the grant. That is the whole bound that the row-release
credit relies on, and it holds because no group completes more than one
beat. An assertion in ``out_buffer`` checks that every
``grp_done`` reaches the pixel buffer exactly 8 cycles after the bank
request registers, and ``make grant-latency`` measures the count from the
grant to the output register at 4, 6, 8, 9 and 10 lanes.

Control and status
------------------

``apb_regs`` holds the ``pclk`` registers and the ``clk``-side sticky
bits and counters. It drives ``enable`` (through ``sync_bit``) and the node
write toward ``coef_table`` (``node_wr_valid``, ``node_wr_ready``,
``node_wr_addr[7:0]``, ``node_wr_data[119:0]``). It counts the pulses
``stall_event`` (from ``stream_in``) and ``conflict_event`` (from
``fetch_sched``), and sets its sticky bits from ``err_no_sof``,
``err_long_frame``, ``err_short_frame``, ``err_tlast_missing``,
``err_tlast_early`` (from ``stream_in``) and ``err_map`` (from
``coef_interp``). ``coef_table`` gives the interpolator's read priority over
a node write, which waits for the next free cycle.
