Whole sign-off of revision A
============================

Commit f73c756, clean working tree, on the layout that ``make final views``
had built from it (synthesis to views, 8 threads; every stage's content stamp
matched that commit). The command was ``signoff run
signoff/descan_resampler.toml --record``, every check, both modes (``func``
and ``shift``), every corner. It took 26 minutes. The figures it wrote to
``runs/signoff.csv`` equal those of the first whole run on commit a397334,
so that file did not change.

Repeated from a clean checkout
------------------------------

A fresh clone of commit 97b020f, with an empty build folder and an empty
``HOME``, ran ``.ci/run`` (11 passed, 0 failed, 11 minutes 15 seconds,
layout from synthesis to views included) and then ``make signoff`` (30.5
minutes: the project's checks and tests, then the whole sign-off run). The
layout came out the same, and the run compared its figures with
``runs/signoff.csv``:

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS descan_resampler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Result of the run on commit f73c756
-----------------------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    6 of 6 items passed, 54 s
   PASS  design       14 of 14 items passed, 60 s
   N/A   antenna      the kit has no antenna rules
   PASS  bench        13 of 13 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 100 s
   PASS  crossings    9 of 9 items passed, 241 s
   PASS  equiv        6 of 6 items passed, 251 s
   PASS  placement    4 of 4 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 325 s
   PASS  grid         7 of 7 items passed, 424 s
   PASS  macros       7 of 7 items passed, 470 s
   PASS  lvs          7 of 7 items passed, 690 s
   PASS  electrical   13 of 13 items passed, 697 s
   PASS  parasitics   3 of 3 items passed, 699 s
   PASS  corners      11 of 11 items passed, 703 s
   PASS  slack        36 of 36 items passed, 703 s
   PASS  rtl          7 of 7 items passed, 972 s
   PASS  gatesim      18 of 18 items passed, 991 s
   PASS  drc          3 of 3 items passed, 1096 s
   PASS  power        4 of 4 items passed, 1176 s
   PASS  routing      6 of 6 items passed, 1420 s
   PASS  clocks       16 of 16 items passed, 1544 s
   PASS  constrained  19 of 19 items passed, 1544 s
   PASS  exceptions   3 of 3 items passed, 1544 s
   PASS  sdc          21 of 21 items passed, 1545 s
   PASS  ir           2 of 2 items passed, 1559 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS descan_resampler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` is empty.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst over modes and corners
     - +30.9 ps (func, SS)
   * - Hold slack, worst over modes and corners
     - +4.9 ps (func and shift, FF)
   * - frame_cycles, lanes; scaled to 8 lanes
     - 11,019 at 6 lanes; 8,264
   * - Lines and branches covered
     - 99.5%, 99.3%
   * - Mutants caught, all and control logic
     - 27 of 30 (90.0%), 100%
   * - Cells placed, registers
     - 76,846, 14,830
   * - Die, core, utilization after routing
     - 266.112 x 166.320 um, 259.416 x 162.000 um, 59.9%
   * - Wire length, router violations, DRC
     - 747,070 um, 0, 0
   * - Power on the workload, at TT
     - 167.6 mW (macros 104.1 mW, clock 16.0 mW, leakage 2.5 mW)
   * - Static IR drop
     - 1.95% (13.6 mV)
   * - clk arrival at SS, skew (sign-off)
     - 259.3 ps, 29.5 ps

The project's own checks ran on the same layout after the run
(``make check-clocks check-targets check-slack``, then ``make scan-shift``
and ``make check-floorplan`` at the following commits, with no layout
input changed):

.. code-block:: text

   Clock report: func ss clk: insertion 257.8 to 292.2 ps (limit 380), skew 34.4 ps (limit 60)
   Clock report: func ss pclk: insertion 158.7 to 180.5 ps (limit 380), skew 21.8 ps (limit 60)
   Clock report: func ff clk: insertion 178.4 to 201.5 ps (limit 380), skew 23.1 ps (limit 60)
   Clock report: PASS in every mode at every corner
   Design targets: SLVT share 17.40% (limit 25%)
   Design targets: 263 clock gates (0 faulty), 12093 of 14830 registers gated (81.5%)
   Design targets: PASS
   check-slack: ss setup 26.5 ps, hold 14.5 ps
   check-slack: ff setup 232.4 ps, hold 5.2 ps
   check-slack: PASS
   scan: chain 15 on pclk, 322 flops, non-inverting, 256 bits passed
   16 passed, 0 failed
   Floorplan check: all passed

Weaknesses that the run's notes show
------------------------------------

These passed, but the command says what it left out:

- Equivalence: 22 of 46,022 compare points (``u_coef.product`` bits) rest on
  20,000 random cycles rather than a proof. The project's own equivalence
  run (``make eq-final``, after this run, 23 s) proved the routed netlist
  equal to the RTL with ``scan_en`` and ``test_mode`` held at 0, with the
  synthesis stages as hints.
- Mutants: three survive, and the sign-off bench has no test that catches them.
  The reasoning below was done on the RTL; it is not a proof. Project
  checks written after this run catch each of them, outside the command's
  score (*Project checks*, section Surviving mutants).

  - ``rtl/clock_gate.v`` line 13, a pixel gate's ``force_open`` (the
    reset) stuck at 0: the pixel register is then not loaded during reset.
    Every pixel is written before the beat that holds it is offered, so
    the difference shows only on ``m_axis_tdata`` while ``m_axis_tvalid``
    is low, which no check reads and the stream protocol leaves free.
  - ``rtl/row_writer.v`` line 168, ``next_dead`` stuck at 0 in column 0,
    entry 0: a killed word that shifts into the queue's head is written in
    place of dropped. Each bank is written by one column queue in order,
    so the next frame's write of the same row and half follows it and
    rewrites it before that row can be read; the queue is only slower.
  - ``rtl/row_writer.v`` line 88, ``~slot_taken`` stuck at 1 in
    ``claim``: a beat into a slot that its frame already owns claims it
    again with the same tag and row. It would differ only if the slot
    were released in that cycle, and a slot is released only below the
    reader's mark or when its frame has been read, neither of which
    happens while the writer still accepts beats into it.
- Crossings: the ``shift`` mode was not searched, and the reset and
  ``test_mode`` crossings stand on their written reasons only.
- DRC: the deck ran on 92 of the die's 459 windows.
- SRAM timing and power rest on the typical view and Liberty only, so paths
  through the banks, power and IR drop are estimates.
- Power comes from a simulation without cell delays, so glitch power is
  left out.
