# FERMONT-DSR descan resampler

The descan resampler is one slice of a 4D-STEM acquisition processor. It
takes one detector readout stream of 256 x 256 frames of 16-bit pixels and
returns each frame resampled through an affine map that corrects the beam's
descan error. The map is bilinearly interpolated once a frame from a 16 x 16
node table at the frame's scan position. The block is one flat level,
`descan_resampler`, in ASAP7 at 1.35 GHz, with 16 SRAM banks for a 64-row
window and 2 for the node table. It is built with six lanes (`LANES = 6`).

![Routed layout of revision A](runs/layout_rev_a.png)

**Status: revision A signed off** (SIGNOFF PASS, whole run on commit f73c756,
and again by `make signoff` from a clean clone of commit 97b020f, whose
figures matched `runs/signoff.csv`;
[runs/signoff_rev_a.rst](runs/signoff_rev_a.rst)). Revision B, the I/O ECO that moves the output stream to the north edge, is
signed off too (SIGNOFF PASS, whole run on the inputs of commit 62a427c,
[runs/revb.rst](runs/revb.rst)).

![Routed layout of revision B](runs/layout_rev_b.png)

## Targets and results

Figures come from the whole sign-off run of revision A on commit f73c756
(`runs/signoff_rev_a.rst`, `runs/signoff.csv`) and from the project's checks
on the same layout, unless the row says otherwise.

| Target | Limit | Measured |
| --- | --- | --- |
| Clock | 740.7 ps at SS | setup slack +30.9 ps (sign-off; paths through SRAMs are estimates) |
| Hold at FF | 8 ps uncertainty | hold slack +4.9 ps (sign-off; paths through SRAMs are estimates) |
| Throughput, scaled to 8 lanes | 11,700 cycles | 8,264 (frame_cycles 11,019 at 6 lanes) |
| clk insertion, every corner and mode | 380 ps | 292.2 ps at SS (clock report) |
| clk skew, every corner and mode | 60 ps | 34.4 ps at SS (clock report) |
| SLVT share | 25% of cells | 17.40% |
| Starting utilization, outline | 56%, 1.6:1 | 56.00%, 266.112 x 166.320 um |
| Static IR drop | 3% | 1.95% (estimate: SRAM power from its Liberty) |
| Power on the workload | none | 167.6 mW at TT (estimate: SRAM power from its Liberty) |
| DRC, LVS, router | no marker | pass, pass, 0 |
| Coverage, lines and branches | 90% | 99.5%, 99.3% |
| Mutants | 85% of 30 | 27 of 30 (90.0%); control logic 100% |

## RTL freeze

The RTL is frozen as of commit 80a2cde, the last that changed `rtl/`. The
outline is fixed with it: die 266.112 x 166.320 um (1.6:1), core
259.416 x 162.000 um, from a starting utilization of 56.00% (synthesized
cells with scan flops, 10,894.5 um2, plus macros, 12,640.0 um2, over the
core). `make check-floorplan` fails on any other die or core. A later RTL
change needs its reason from a report, a review or a failing test, named
in its commit.

## What is closed and what is open

Closed for revision B: the ECO (148 pins and port buffers moved, 48 buffers
added), its routing, equivalence, views, clock and target checks, scan
shift and the whole sign-off run (SIGNOFF PASS, nothing pending).

Closed for revision A: RTL at full size and frozen, bench (nine runs),
coverage, protocol models, floorplan, grid, scan (16 chains), clock tree,
routing, GDS, views, and the whole sign-off run (SIGNOFF PASS, nothing
pending). Project checks pass on the signed-off layout: floorplan and
outline, clock report, design targets, routed slack, scan shift through all
16 chains, equivalence of the routed netlist with the RTL, four-state
reset, and the bench at LANES 4, 6 and 10; each of these but the
equivalence checker's verdict catches the fault that `make selftest`
plants for it. `make signoff` and CI run
them.

Open, or passed with a known gap:

- Three mutants survive and have no directed test that catches them; the
  bar of 85% is met. By reasoning, not by proof, none of them changes a
  checked output: the pixel gate's force-open term only decides what a
  pixel register holds between reset and its first write, which
  `m_axis_tdata` shows only while `m_axis_tvalid` is low; a dead word that
  the row writer's queue forgets to drop writes a row that the next frame
  rewrites before any read, since each bank is written by one queue in
  order, and only delays that queue; and a claim of a slot that the frame
  already owns rewrites the same owner and row. See
  [runs/signoff_rev_a.rst](runs/signoff_rev_a.rst).
- The sign-off command's equivalence rests 22 of 46,022 compare points on
  random cycles; the project's own equivalence run proves the whole routed
netlist equal to the RTL in functional mode (`scan_en` and `test_mode`
held at 0), and does not look at glitches on clocks and resets.
- Paths through the SRAMs, their power and IR drop rest on the SRAM's typical
  view and are estimates; DRC ran on 92 of 459 windows; crossings were not
  searched in `shift` mode.
- The revision B frozen exceptions name revision A's port buffers by
  number; the ECO stops if a moved cell is not listed, so a revision A
  rerun that renumbers them needs the list renewed.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the open tools Verilator,
OpenROAD, Yosys and KLayout. Build results go to `build/`, which you can make
a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make test` | The test command of CI: sign-off bench (lock, design, bench, coverage, mutants), layout through routing and GDS, the project's layout checks (floorplan, targets, clocks, routed slack), the scan shift, the checks' self-test, the early sign-off run, equivalence of the routed netlist with the RTL, and the four-state reset and lane-count tests. `.ci/run` runs the same steps one by one. |
| `make final views` | Synthesis, floorplan, power grid, placement with scan, clock tree, routing, fill, GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/final/`. |
| `make signoff` | Everything above from a clean checkout, the project's checks and tests (floorplan, clocks, targets, slack, scan shift, self-test, early run, equivalence, reset, lanes), then the whole sign-off run of revision A. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
| `make bench`, `make lanes`, `make reset-x`, `make scan-shift` | The sign-off bench; the bench at LANES 4, 6 and 10; the four-state reset simulation; the scan shift through all 16 chains of the routed netlist. |
| `make selftest` | Each project check on a copy of the build with one planted fault, which it must catch (12 cases). |
| `make revb-signoff` | Revision B: the I/O ECO on revision A's routed layout, its views, equivalence, clock and target checks, and its whole sign-off run. |
| `make model` | The protocol models of the row window (outside CI; needs Debian's `rumur`). |

The design is flat, so there is one sign-off level and no flat-timing
script across a hierarchy.

## Documents

- [doc/spec.rst](doc/spec.rst): architecture, sizes and margins, clocking, floorplan, power grid.
- [doc/interface.rst](doc/interface.rst): ports, registers and behavior, enough to verify from.
- [doc/units.rst](doc/units.rst): the units and the signals between them.
- [doc/protocol.rst](doc/protocol.rst): the model-checked row-window protocol.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/checks.rst](doc/checks.rst): the project's own checks and the fault that each is seen to fail on.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
- [tools/README.rst](tools/README.rst): which tool runs each step, and their versions.
