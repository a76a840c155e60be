Release 1.2
===========

Release 1.2 makes ``STALL_COUNT`` and ``CONFLICT_COUNT`` saturate at
0xFFFFFFFF (*Descan resampler specification*, change record). The change is
made in metal and vias alone, on spare cells, on both revisions: fix A1 on
revision A's routed layout and fix B1 on revision B's, as release 1.1 left
them. A1 and B1 replace A and B for chip integration; nothing changes at
the pins. Release 1.1 stays buildable from commit c4a4416 and release 1.0
from commit 39b162b.

RTL, proof and tests
--------------------

Each counter's clock gate now opens for ``(event & ~full) | reset``, where
``full`` is all 32 bits set (``rtl/apb_regs.v``). Release 1.1's register
file is kept byte for byte as ``rtl/release_1_1/apb_regs.v``, and the
Makefile builds both bases from it. A kept copy was chosen over an
``ifdef`` guard because the sign-off command's RTL check and testbench read
the design's file list without defines, and because the bases must be
synthesized from byte-identical sources to be release 1.1's layouts.

- ``make counter-proof`` proves on the RTL unit, with SBY, that a full
  counter holds until reset, that below 2^32 - 1 it counts each event by
  exactly one and holds without one, and that reset clears it. The same
  run proves release 1.1's copy and requires it to fail, which it does at
  the hold of a full count.
- ``make counter-sim`` loads each counter to a few counts below the top by
  writing its register in simulation (the test says so as it runs), drives
  stall and conflict cycles through the ports past 2^32 - 1, reads both
  registers over APB and expects 0xFFFFFFFF, then again later, and 0 after
  reset. It runs on the RTL and on the routed netlists of A1 and B1, whose
  counter flops it finds by name. It is a test of its own, not a run of
  the sign-off bench, because the bench runs unchanged on the RTL and on
  netlists in which the counter's register has other names and polarity.
  On release 1.1's RTL and routed netlist it fails with "STALL_COUNT
  wrapped" (self-test case ``counters_wrap``).
- The model saturates the counter value that the bench compares, and the
  sign-off bench keeps all nine runs at BENCH PASS.
- ``make synth-fix`` synthesizes the current sources as ``files.synth`` of
  A1 and B1 (62,691 cells). The sign-off equivalence and ``make a1-eq`` and
  ``make b1-eq`` compare each routed netlist with the new RTL.

The fix
-------

``eco/counters.tcl`` makes both fixes from the routed database of its base.
*Descan resampler specification*, section Metal-only fixes, gives the logic.
Three trials on revision A's working build decided it. Their slacks are
the router's extraction at SS, as the fix script reports them.

First trial, the whole carry chain
   Two spares per counter, a NOR2 for the full count from the chain's last
   node (bits 0 to 30) and bit 31, and an OAI22 on the clock gate's enable
   pin. Setup into the stall counter's gate missed by 51.4 ps at SS, and
   into the conflict counter's by 37.4 ps (router's extraction). The gate
   is clocked about 90 ps before the counter's flops, which sit behind it,
   and the ripple chain of the incrementer takes about 540 ps.

Second trial, an earlier chain node
   The node over bits 0 to 26 arrives about 100 ps before the last one, and
   five more spares combine bits 27 to 31 beside it: +29.0 ps (stall) and
   +14.6 ps (conflict). Taking the spares nearest the middle of the
   critical connection instead of the joined cells' centroid gave +27.8 and
   +12.3 ps and a worse layout overall, so the centroid stays.

Third trial, the gate's own NAND2
   The enable NAND2 takes the new ``event_n | full`` in place of the event,
   so that neither the gate's pin nor the large inverted-reset net (routed
   on M2 to M7) gains a connection: +31.7 and +17.8 ps on the router's
   extraction. This is the released fix.

The routing is kept to the changed nets. Every other net is held as special wiring
while the router runs and gets its own wire back afterwards. Per-net layer
ranges of the layout tool were not kept (new wires reached M7), and a full
global route rerouted every changed net, so the fix opens an incremental
global route before the edits and sets the design's layer range to M2 to
M4. The nets that gain a pin are then routed anew within M2 to M4, which
removes one M5 segment of conflict bit 28's output net.

The sign-off command's frozen check counts the M1 enclosure of every new
via to a cell pin as an M1 change, so M1 is not in the configurations'
frozen layers. The GDS comparison shows that M1's mask does not change.

The release run
---------------

A clean clone of commit d691128 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` and then ``make release``, on
8 threads, in 2 h 57 min with a CI run beside it on the same machine. Every figure below comes from that run unless it says otherwise.

Base layers
^^^^^^^^^^^

Both bases were rebuilt from synthesis with release 1.1's sources and
``make base-check`` found them equal to release 1.1's, byte for byte
(``eco/release_1_1.sha256``, from the clean-clone run of commit c4a4416):

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/final/descan_resampler.def``
     - ``b8ba44153ea9f2ac18594eb0677c681eda5481b27a0f4a33aeb7b893fc132c0d``
   * - ``build/final/descan_resampler.odb``
     - ``6d6d706598c9259dd27071f77338f1152e39e35c44d2f525432dc14fa158ae48``
   * - ``build/final/descan_resampler.v``
     - ``9e0c05b17db69ba58d40ca78f2be61ec126c27da82e4819d4ef411929d146f09``
   * - ``build/final/descan_resampler.lef``
     - ``8841de224c509fce13834af8c6b8e9b9b6e26296ff352a05d4bd37bcddfa0185``
   * - ``build/revb/final/descan_resampler.def``
     - ``b909d6f166feee2c03a0e7ac998f93f113fb676a1ef8cd39d516db6ad184fa4e``
   * - ``build/revb/final/descan_resampler.odb``
     - ``df0b7b157c85b5c9508c0a9d1336091246f4d228690a004513ecb944c3c17c75``
   * - ``build/revb/final/descan_resampler.v``
     - ``9b55a2167173f2633e511e6c7a1cc8f5a73ee7cc3ea8413e87f505f97a06a5a6``
   * - ``build/revb/final/descan_resampler.lef``
     - ``34fe012fa2d6c46596cae48e8712c7fbe48e215bb89ee64051bbf681cbcd139f``

The GDS files carry their dates and never agree byte for byte. Revision A's
rebuilt GDS on the working build agreed with release 1.1's apart from the
dates (``make gds-same``, run by hand before the release run).

Each fix added, removed, moved and resized no cell (654,820 instances with
fill), gave new wires to its 30 changed nets alone, and left the router no
violation on the whole die and no open (``build/a1/logs/fix.log``):

.. code-block:: text

   Fix: 0 base cells changed, 0 cells added, 30 nets with new wires, 0 of them unchanged nets
   Fix: whole die, 0 router violations, 0 wiring faults

Changed masks
^^^^^^^^^^^^^

``make a1-masks`` and ``make b1-masks`` compared each fix's GDS with its
base's, layer by layer (``runs/masks_a1.txt``, ``runs/masks_b1.txt``).
Both fixes change the same eight masks, and no cell definition or
placement:

.. list-table::
   :header-rows: 1

   * - Layers
     - A1
     - B1
   * - V1, M2, V2, M3, V3, M4
     - changed, the patch's wiring
     - changed, the patch's wiring
   * - V4, M5
     - changed, one segment of conflict bit 28's output net removed
     - the same
   * - Cell layers, M1, V5, M6, V6, M7 (M8 and M9 hold no shape)
     - unchanged
     - unchanged

The sign-off DRC ran on 92 of the die's windows. ``runs/drc_windows_a1.txt``
and ``runs/drc_windows_b1.txt`` list, net by net, which of them hold the
changed wiring: in each fix, none of the 30 changed nets lies wholly inside
a window, and 6 of them cross window 58 (9.3 to 20.3 um by 97.2 to
108.4 um), at the west end of their wires. The router's check of the whole die, in the fix
script, is the one that covers every changed net.

Spares
^^^^^^

Each fix uses seven spares in each of clusters 96 (stall) and 62
(conflict), 14 in all, and leaves 2,020. After the fix, 111 of the 113
clusters are complete and every row point lies within 29.3 um of a
complete cluster (``runs/spares_a1.txt``, ``runs/spares_b1.txt``). The
checks that count spares apart count the 14 as functional cells: the SLVT
share of functional cells stays 9.72% in A1, and the five planted faults of
used spares (self-test) were caught.

Patched paths
^^^^^^^^^^^^^

``make a1-fix-paths`` and ``make b1-fix-paths`` time the paths into each
counter's clock gate on the hand-off SPEF (``runs/fix_paths_a1.txt``,
``runs/fix_paths_b1.txt``). A1 and B1 give the same figures:

.. list-table::
   :header-rows: 1

   * - Path
     - Release 1.1 (A and B)
     - A1 and B1
   * - Into the stall gate's enable, setup at SS
     - +432.6 ps, from the reset synchronizer
     - +38.1 ps, from ``stall_count[1]``
   * - Into the conflict gate's enable, setup at SS
     - +432.6 ps, from the reset synchronizer
     - +22.5 ps, from ``conflict_count[1]``
   * - Into the stall gate's enable, hold at FF
     - +72.1 ps
     - +104.4 ps
   * - Into the conflict gate's enable, hold at FF
     - +76.2 ps
     - +93.7 ps

Sign-off
^^^^^^^^

``make signoff`` gave SIGNOFF PASS on both configurations, 29 checks passed
on each (not applicable: antenna, rebuilt, levels, faults, and record, which
``--record`` wrote). The frozen check held the base layers, ports, pins,
pin order, outline, clock tree and the layers V5 to M9 on each. From
``runs/signoff.csv``, beside release 1.1's sign-off:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, A
     - Release 1.2, A1
     - Release 1.1, B
     - Release 1.2, B1
   * - Setup slack at SS
     - +22.4 ps
     - +22.4 ps
     - +22.4 ps
     - +22.4 ps
   * - Hold slack at FF
     - +6.7 ps
     - +6.7 ps
     - +6.7 ps
     - +6.7 ps
   * - Wire length
     - 742,580 um
     - 742,765 um
     - 754,263 um
     - 754,448 um
   * - Cell area
     - 12,575.5 um2
     - 12,575.5 um2
     - 12,578 um2
     - 12,578 um2
   * - Power on the workload at TT (*estimate*)
     - 166.833 mW
     - 166.834 mW
     - 166.976 mW
     - 166.977 mW
   * - IR drop, worst rail (*estimate*)
     - 1.85%
     - 1.85%
     - 1.86%
     - 1.86%

Both margins are release 1.1's: the worst paths lie elsewhere, and the
patched paths keep +22.5 ps of setup and +93.7 ps of hold or more. The
fixes add 185 um of wire each.

``make release`` then ran the sign-off command with ``--release`` on both
configurations of the same build: SIGNOFF PASS on A1 (30 passed) and on B1
(30 passed), with the record check matching all 18 figures of each.

Beside the release run, a clean-clone CI run of the same commit passed 36
of 36 steps in 58 minutes, on the same machine.

Not run or left open
^^^^^^^^^^^^^^^^^^^^

- The fix's own checks hold the base layers and the unchanged nets' wires
  shape for shape in the database, and the mask comparison holds the GDS.
  A metal-only change that adds a bit on a spare flip-flop was not tried:
  the spare flip-flops have no scan input, and the scan checks would fail
  it.
- Release 1.1's routed netlist against the new RTL gave no answer from the
  project's equivalence within 300 s (exit 2, a failure), rather than a
  counterexample, because the two differ only after 2^32 events. The
  simulation test and the proof's failing run on release 1.1's copy are
  the checks seen to fail on a wrapping counter.
- The stall count of the simulation test is checked exactly 932 counts
  below the top, not a few, because the length of a stall follows the
  design's recovery; the conflict count is checked exactly 5 below the top.
