Row window protocol models
==========================

The row window is shared by three parties: the row writer fills slots with
input rows, the fetch scheduler reads them for the output groups, and the
scheduler's low-water mark hands slots back to the writer. Two Murphi models
in ``model/protocol`` check this protocol before the scheduler and row writer
are written. ``window_messages.m`` models the messages between the parties,
with any order of delivery that the handshakes allow. ``window_pipeline.m``
models the scheduler cycle by cycle, with its tables and the bank pipeline.
Both are checked with rumur.

Running the models
------------------

You need rumur (the Debian package ``rumur``) and a C compiler. From
``model/protocol``:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Command
     - What it does
   * - ``make all``
     - Checks both models and fails on any violation, on a cover that is
       never hit, on a missing tool, and on a run longer than
       ``TIME_LIMIT`` (300 s).
   * - ``make messages``, ``make pipeline``
     - Checks one model.
   * - ``make broken``
     - Checks every broken variant below and fails unless each one fails
       with its own message.
   * - ``make clean``
     - Removes the build folder.

The generated C, the verifiers and their logs go to ``build/model``
(``BUILD``). Each verifier is compiled with ``cc -O2 -mcx16`` and runs with
4 threads (``THREADS``), or with one thread in ``make broken``, which gives
the shortest trace and the same trace on every run. ``check.sh`` selects a
variant by rewriting the ``FAULT`` constant, so you can repeat any
counterexample with, for example,
``THREADS=1 ./check.sh window_pipeline.m FAULT_OWN_AT_WRITE stuttering pass``,
which fails and leaves the trace in the log.

What the models contain
-----------------------

Both models carry the same protocol state. Every field that is not in use is
undefined, which keeps the state count down.

* The input port, which opens a frame at an SOF, delivers its words in
  order, ends it after its last row or early at the next SOF (at any word,
  including before the first), and holds an SOF while two frames are in
  flight.
* The write buffer, whose words may be granted in any order.
* The slot table (busy, frame tag, row, words written).
* Two frame contexts, selected by the frame tag (map, complete rows, ended,
  frame rows, fully read).
* The scheduler: the group being read, its pending requests, and the mark.
* The bank contents, as the frame and row that last wrote each word, for
  the data check.

The message model delivers each message (write grant, row complete, group
request, read grant, release, frame start, frame end, frame read) as one
step, so every interleaving is explored. Its handlers assert the state in
which they may receive a message. Grants enter a bank queue of two accesses
that the banks serve in order after any delay.

The pipeline model steps all parties once a clock cycle. Cycle -1 holds the
next group until its rows are complete or outside the frame, the credit
covers its valid lanes, and cycle 0 is free. Cycle 0 grants reads unless a
priority write holds the bank, then gives the free banks to buffered writes,
and retires the group when its pending mask is empty. Cycle 1 holds the bank
request registers, and the SRAM is accessed at the end of cycle 1, as cycle
2. A group's pixels reach the output buffer one cycle after its last bank
request, the buffer sends a beat when the output is ready, and every beat
returns its pixels as credit. Only these stalls exist: the input waits for a
free write buffer entry and a free slot, an SOF waits for a place, a group
waits in cycle -1, and a read retries behind a priority write.

Sizes
^^^^^

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Size
     - Design
     - Message model
     - Pipeline model
   * - Window slots
     - 64
     - 4
     - 4
   * - Rows a frame, in and out
     - 256
     - 6
     - 6
   * - Words a row
     - 64
     - 2
     - 2
   * - Banks
     - 16
     - 2
     - 2
   * - Groups an output row
     - 32 at eight lanes
     - 2
     - 2
   * - Rows a group reads
     - up to 3
     - 2
     - 2
   * - Write buffer entries
     - several
     - 2
     - 2
   * - Wait before a priority write
     - 16 cycles
     - not modeled
     - 2 cycles
   * - Output buffer
     - 16 beats of 8 pixels
     - not modeled
     - 2 beats of 2 pixels
   * - Frames a run
     - unbounded
     - 3, then restart
     - 3, then restart

Word w of row r lies in bank (r + w) mod 2 at the entry of slot r mod 4, so
a beat's two words use both banks, as at full size. Group g of an output row
reads word g of two adjacent rows, which lie in different banks. The first
group of a row has three valid lanes and the second one.

Every frame takes one of four maps, each given by the source row y that
group g of output row v reads first (it also reads y + 1).

.. list-table::
   :header-rows: 1
   :widths: 15 30 55

   * - Map
     - Row read
     - Case
   * - down
     - v + 2
     - Shift of +24 rows. Rows 0 and 1 are never read.
   * - up
     - v - 2
     - Shift of -24 rows. Row 5 is never read, so the frame is fully read
       before its input ends.
   * - falling
     - v + 1 at the row start, v at the row end
     - y falls along the row (a10 < 0).
   * - far
     - v + 3
     - The first group reads row 4, which needs slot 0, so rows 0 to 2
       must be released before any group is granted.

What the models leave out
^^^^^^^^^^^^^^^^^^^^^^^^^

* Merging of equal requests and conflicts between one group's own reads.
  Two rows in two banks never conflict, so the lower-request rule is in
  the pipeline model but never decides.
* The read crossbar and lanes. Their fixed latency is shortened to one
  cycle, which leaves the credit count unchanged.
* Beats that ``stream_in`` drops (input before the first SOF, long frames
  and rows, discarded frames), TLAST checks, rejected maps and resets.
  None of them reaches the window. A rejected map behaves like a map whose
  rows all lie outside the frame.
* Credits, priority writes and cycle timing in the message model.

Properties
----------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - A granted write goes to a slot that its own frame and row hold
       (``ownership:``).
   * - Data
     - A read is granted only for a complete row in a slot that holds it,
       and the bank word it reaches holds that frame and row (``data:``).
   * - Order
     - No read is granted from a released slot, and a write reaches a slot
       only after every read of an older row of that slot has reached it,
       counting reads in the bank queue, pending in cycle 0 and in every
       later group of the map (``order:``).
   * - Messages
     - Each handler accepts only the messages that its state expects
       (``unexpected message:``), for example a row complete out of row
       order or a write of a frame that has been fully read.
   * - Banks and credits
     - One access per bank a cycle (``bank:``) and no output buffer
       overflow (``credit:``), in the pipeline model.
   * - Deadlock
     - Deadlock detection (``stuck`` in the message model, ``stuttering``
       in the pipeline model), and the liveness property that from every
       state the frame being read can finish.

Covers confirm that the runs reach a partial row at an early end, a frame
read before its input ends, a third frame on the first frame's tag, the next
frame's input waiting for a slot of the frame being read, and (in the
pipeline model) a read retrying behind a priority write.

Results
-------

Both models pass with rumur 2025.02.02. The times are wall-clock times with
4 threads, and most of
each run is the liveness proof. ``make all`` takes about 4 minutes, and
``make broken`` about 6 minutes, in which every one of the 25 runs fails as
expected.

.. list-table::
   :header-rows: 1
   :widths: 25 20 20 15 20

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``window_messages.m``
     - 6,593,643
     - 22,507,962
     - 148 s
     - No error
   * - ``window_pipeline.m``
     - 299,718
     - 1,312,541
     - 80 s
     - No error

A pipeline model with frames of eight rows also passes (538,691 states,
162 s), but it is not part of ``make all``, to leave room under the time
limit on a loaded machine.

Broken variants and testbench cases
-----------------------------------

Each variant below fails in ``make broken`` with the message shown. Every
counterexample is a testbench case, and the cases are given at full size.
Output pixels are compared with the reference model in every case.

.. list-table::
   :header-rows: 1
   :widths: 22 10 26 42

   * - Variant
     - Model
     - First failure
     - Testbench case
   * - ``MARK_NO_ROW_END``, the mark without y(255, v)
     - both
     - ``order: read of a slot after its release``. A one-row frame with
       the falling map. The row start reads only rows outside the frame,
       the mark rises to 1 and releases row 0, and the row end reads it.
     - A short frame of one complete row and one beat, with a10 = -6860
       (-3 degrees), a11 = 1.0 and b1 = +13.4 rows, so that only the end of
       output row 0 reads row 0. The next frame follows at once with other
       data and must not show in output row 0.
   * - ``RELEASE_BEFORE_GRANT``, the mark taken from the group in cycle -1
       while the group in cycle 0 still has a read pending
     - both
     - ``order: read of a slot after its release``. In the pipeline, a full
       write buffer makes a priority write that holds bank 1 against the
       read of row 0 at the end of output row 0, and the mark of the next
       group releases slot 0 meanwhile.
     - Input always valid, so that the write buffer fills, at 3 degrees
       and +24 rows, for three frames. Assertion in ``fetch_sched``: no
       slot is released while a pending read in cycle 0 targets it.
   * - ``RELEASE_AFTER_READ``, a slot released only after a group read it
     - both
     - Deadlock, and with deadlock detection off, the liveness property.
       Rows 0 to 2 of the far map are never read, so row 4 never gets
       slot 0.
     - Shifts of +24 and -24 rows at 3 and -3 degrees, three frames back to
       back, with a time-out of three frame times.
   * - ``MARK_AT_ENTRY``, the mark moved only when a group passes cycle -1
     - both
     - Deadlock. The first group of the far map waits for row 4 with the
       mark at 0, and row 4 waits for slot 0.
     - Identity matrix with b1 = +100 rows, which the map range check
       accepts. Output rows 0 to 155 read rows 100 to 255, the rest reads
       zero. Time-out of three frame times.
   * - ``RELEASE_INCOMPLETE``, every busy slot below the mark released, as
       the Row window section words it
     - both
     - The down map's mark is 2 before any row is written. Message model:
       ``ownership: write to a released slot``, because slot 0 is released
       between accepting and writing row 0's first word. Pipeline model:
       deadlock, because rows 0 and 1 are released after their first word,
       lose it and never complete.
     - The b1 = +100 rows map with gaps in ``s_axis_tvalid``, and a short
       frame cut in the middle of a row followed by a full frame.
   * - ``KEEP_READ_WORDS``, buffered words of a fully read frame kept
     - both
     - ``unexpected message: write of a frame that has been read``. In
       the message model a frame cut after one word has no complete row and
       is fully read at once while that word is buffered. In the pipeline
       model the up map is fully read while row 5's first word is
       buffered.
     - Shift of -24 rows with the input slower than the output, so that
       the frame is fully read before rows 233 to 255 arrive, then a third
       frame on the same tag. Assertion: no write of a frame after its last
       grant.
   * - ``ROW_CHECK_ONE_AHEAD``, a group admitted when its row is the next
       to complete
     - both
     - ``data: read of a row that is not complete``.
     - Shift of -24 rows with the input throttled to one beat every four
       cycles and the output always ready.
   * - ``NO_SLOT_CHECK``, a word accepted without checking its slot
     - messages
     - ``ownership: write to a slot that holds another row``.
     - A frame cut after one beat, followed at once by a full frame.
   * - ``OWN_AT_WRITE``, ownership from the first write, as the Row window
       section words it
     - both
     - ``ownership: write to a slot that holds another row``. See the
       first fault below.
     - Frame B at +24 rows and 3 degrees is cut one beat into row 64,
       after its mark has passed row 0, and frame C starts at once. C's
       output must be correct.
   * - ``COUNT_ANY_ORDER``, the row count raised by any completed row
     - messages
     - ``unexpected message: rows complete out of order``. The buffer
       grants both words of row 1 before the second word of row 0.
     - Assertion in ``row_writer``: the complete-row count rises in row
       order. The pipeline model never reached this order (see decision 5).
   * - ``WRITE_BYPASS``, writes sent to the bank ahead of queued reads
     - messages
     - ``order: write reached a slot before the last read of its old
       row``.
     - Assertion on the bank request registers: reads and writes leave
       cycle 1 in grant order.
   * - ``WRONG_ENTRY``, a row's last word written at the next slot's entry
     - both
     - ``data: bank word holds no row`` or ``holds another row``.
     - Covered by every frame compared with the reference model.
   * - ``PRIORITY_NO_HOLD``, a priority write that does not hold its bank
     - pipeline
     - ``bank: two accesses in one cycle``.
     - Input always valid at 3 degrees. Assertion on the bank request
       registers: a bank never gets a read and a write in one cycle.
   * - ``CREDIT_ANY``, a group admitted on any nonzero credit
     - pipeline
     - ``credit: output buffer overflow``.
     - Random ``m_axis_tready`` with long low stretches at ``LANES`` 6 and
       10. Assertion: the output buffer never overflows.

The bank-order check in the pipeline model cannot fail first. A release that
comes before the last read's grant is caught at that grant, and a write needs
three cycles from a release to reach the SRAM (decision 4). Its failure is
shown in the message model, where the bank delay is free.

Decisions for the specification
-------------------------------

The documents leave the following open. The models use these answers, and
the specification should state them.

1. The row writer owns a slot from the moment it accepts the row's first
   word into the write buffer, not from the first write. It accepts a word
   only when the slot is free or held by the same frame tag and row.
2. The mark follows the oldest group that has not been fully granted. That
   is the group in cycle 0 while it has pending requests, and otherwise
   the group waiting in cycle -1, even while it waits for rows or credit.
3. The mark releases a slot only when its row is below both the mark and
   the frame's count of complete rows. The partial row of a short frame is
   released with the rest of the frame at its last grant.
4. The mark is a register, updated at the end of each cycle. Every cycle,
   every busy slot of the frame being read is compared with the registered
   mark, so a row that completes after the mark passed it is still
   released. The row writer sees a release in the next cycle, so a write to
   a released slot reaches the SRAM at least three cycles after the last
   read of the old row.
5. The complete-row count rises in row order. A row whose words complete
   before an older row's is counted when the older row completes. In the
   pipeline model rows always completed in order, because aged and
   full-buffer writes go first, but the message model shows the case.
6. At an early end, ``frame_rows`` counts the rows whose words have all
   been accepted. The scheduler waits for those rows to complete and reads
   the rest as zero. Words of the partial row still in the buffer are
   written to its own slot.
7. The mark of the last output row uses row v + 1 = 256 (extrapolated) and
   is clamped to 256.
8. At a frame's last grant, its slots are released and its buffered words
   discarded at the end of that cycle. A write of the frame granted in
   the same cycle still completes.
9. A frame opens while fewer than two frames are open, that is, opened and
   not fully read. A frame context is freed when its frame is both fully
   read and ended.
10. At most one write is a priority write in a cycle: the oldest entry once
    it has waited the limit, or when the buffer is full. Each other bank
    that no read uses takes its oldest buffered write. A word enters only an
    entry that was free at the start of the cycle.
11. The first group of the next frame enters cycle -1 in the cycle after
    the previous frame's last grant.

Faults in the documented protocol
---------------------------------

These three follow the documents as worded and fail with a trace.

Ownership from the first write (Row window, "owns a slot from the moment it
writes the slot's first word"). In the pipeline trace (16 cycles), frame 0
with the down map is cut one word into row 4, after its mark has released
rows 0 and 1. Frame 1 is accepted at once as the next frame, and its row 0
word enters the buffer because slot 0 looks free. Frame 0's buffered word is
granted first and takes slot 0, and frame 1's word is then granted to a slot
that holds another row. Decision 1 removes this.

Release of every busy slot below the mark (Row window). With the mark
following the waiting group, which decision 2 needs, the down map's mark is
2 before row 0 is written. Row 0 is released after its first word, its word
count is lost, the row never completes, and the frame stops (pipeline trace,
11 cycles). With the mark taken only from started groups, the same rule
releases the partial row of a short frame while its word is still buffered,
and the word is later written into a released slot (a message model run with
both rules, made by hand). Decision 3 removes both.

The mark "for a group that starts" (Row window). If the mark moves only when
a group starts, a map whose first output row reads beyond the window
deadlocks. The map range check accepts a pure offset such as b1 = +100 rows.
Rows 0 to 63 fill the window, row 64 waits for slot 0, and the first group
waits for row 100. The far map shows this in both models. Decision 2 removes
it.

The y(255, v) term of the mark is needed. Without it the falling map
releases a row that the end of the current output row still reads, and with
it both models pass.
