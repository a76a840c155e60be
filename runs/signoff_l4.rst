Four-lane derivative sign-off
=============================

The four-lane derivative was signed off from a clean clone of commit
12f0cd1 with an empty build folder: ``make signoff-l4
SIGNOFF_ARGS=--record THREADS=8``, with an empty ``HOME``, beside a CI run
on the same machine, in 45 minutes. It built the derivative from synthesis
with ``DSR_LANES=4``, wrote its hand-off views, ran its project checks
(``make checks-l4``) and the RTL's own checks, then the sign-off command on
``signoff/descan_resampler_l4.toml`` and the power breakdown of that run
(``runs/power_l4.rst``). The derivative is work in progress, not a release.

The routed DEF and the synthesized netlist equal those of the sixth layout
in ``runs/l4.rst`` (commit aa15785) byte for byte (DEF
``83a85ee9...``, netlist ``986cc21b...``), and the synthesized netlist also
equals the one that release 3.0's sources give at four lanes.

The sign-off command's report:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  size         2 of 2 items passed, 36 s
   N/A   antenna      the kit has no antenna rules
   PASS  structure    6 of 6 items passed, 56 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  bench        13 of 13 items passed, 80 s
   PASS  coverage     3 of 3 items passed, 116 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  grid         7 of 7 items passed, 246 s
   PASS  macros       7 of 7 items passed, 284 s
   PASS  placement    4 of 4 items passed, 292 s
   PASS  crossings    9 of 9 items passed, 334 s
   PASS  electrical   13 of 13 items passed, 410 s
   PASS  parasitics   3 of 3 items passed, 410 s
   PASS  slack        36 of 36 items passed, 419 s
   PASS  corners      11 of 11 items passed, 421 s
   PASS  lvs          7 of 7 items passed, 519 s
   PASS  gatesim      18 of 18 items passed, 679 s
   PASS  rtl          7 of 7 items passed, 750 s
   PASS  routing      6 of 6 items passed, 800 s
   PASS  power        4 of 4 items passed, 851 s
   PASS  clocks       16 of 16 items passed, 915 s
   PASS  constrained  19 of 19 items passed, 915 s
   PASS  exceptions   3 of 3 items passed, 915 s
   PASS  sdc          21 of 21 items passed, 916 s
   PASS  drc          3 of 3 items passed, 935 s
   PASS  mutants      2 of 2 items passed, 982 s
   PASS  ir           2 of 2 items passed, 1116 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS descan_resampler_l4: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run (``runs/signoff.csv``): 16,393 frame cycles at four
lanes (8,196.5 scaled to eight against 11,700), ``FIGURE lanes 4``, 96.24
mW on the workload at TT at 1.35 GHz against the goal of 110 mW, setup
+23.2 ps at SS and hold +5.2 ps at FF in both modes, IR drop 1.49%, 61,072
placed cells at 60.3% utilization, die 252.288 x 157.680 um.

The mutant check passed with 26 of 30 over all modules and 19 of 20 in
control logic, counting the project's extra bench
(``tests/l4_bench/queue_tb.sv``). The report's own note gives 83.3% for
the design's bench alone, which is what binds at a release, so ``make
release-l4`` would fail that bar today. The survivors are the output
buffer's reset gate (``force_open`` of one pixel gate), the conflict
counter's saturation detect, and two of the row writer's queue and slot
paths.

The project checks in the same run, each in its ``make`` section: the
floorplan check (outline, core corner, fix B1's pin order), the clock
report (PASS in every mode at every corner), the design targets (SLVT
18.92% of functional cells, 292 clock gates, every SRAM clock pin on its
own gate), routed slack and router violations, scan shift (16 chains),
the port report, the hand-off views check, the spare report, the lane
paths, equivalence of the routed netlist (EQUIVALENT), the counter test,
the early sign-off run, the self-test (10 of 10 planted faults caught),
the timing record, the hold buffer report, the macro clock test on the
routed netlist and the write queue bench with its self-test.
