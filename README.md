# FERMONT-DSR descan resampler

The descan resampler is one slice of a 4D-STEM acquisition processor. It
takes one detector readout stream of 256 x 256 frames of 16-bit pixels and
returns each frame resampled through an affine map that corrects the beam's
descan error. The map is bilinearly interpolated once a frame from a 16 x 16
node table at the frame's scan position. The block is one flat level,
`descan_resampler`, in ASAP7 at 1.35 GHz, with 16 SRAM banks for a 64-row
window and 2 for the node table. It is built with six lanes (`LANES = 6`).
Revision A has the output stream on the east edge. Revision B, an I/O ECO on
revision A's routed layout, moves it to the east half of the north edge and
tightens both stream budgets. Release 1.2 makes the two event counters
saturate, as metal-only fixes A1 of revision A and B1 of revision B on
spare cells, which replace A and B.

![Floorplan of revision A as routed](runs/layout_rev_a.png)

Revision A as routed: SRAMs (B0 to B15 the row window's banks, C the node
table), standard-cell area in grey, the spare-cell clusters in green, the
`clk` trunk on M6 and M7 from the southwest pin to the root, the `clk` and
`pclk` trees without their leaf nets, and the pins by interface. The
router's view of all wires is
[runs/layout_rev_a_routing.png](runs/layout_rev_a_routing.png); revision B's
pictures are in [runs/revb.rst](runs/revb.rst). Fixes A1 and B1 change
only a few wires near the APB registers (clusters 62 and 96 in the west),
which do not show at this scale.

**This is release 1.2.** `STALL_COUNT` and `CONFLICT_COUNT` now stop at
0xFFFFFFFF until reset. The change is made in metal and vias alone on
release 1.1's base layers: fix A1 on revision A and fix B1 on revision B,
each with 14 spare cells, and eight masks change (V1 to M5). Both were
signed off from a clean clone of commit d691128 with an empty build
folder: `make signoff` rebuilt both bases, found them equal to release
1.1's byte for byte, made and checked both fixes, and gave SIGNOFF PASS on
A1 (29 checks passed) and B1 (29 passed), its figures
recorded in `runs/signoff.csv` and the table below. Then `make release` ran
the sign-off command with `--release` on both: SIGNOFF PASS on A1
(30 passed) and B1 (30 passed), the record check
matching all 18 figures of each. The record is
[runs/release_1_2.rst](runs/release_1_2.rst).

Release 1.1 (spare cells, commit c4a4416,
[runs/release_1_1.rst](runs/release_1_1.rst)) and release 1.0 (commit
39b162b, [runs/release_1_0.rst](runs/release_1_0.rst)) stay buildable:
`make signoff` in a checkout of either commit rebuilds it. Their
configurations, `signoff/descan_resampler.toml` and
`signoff/descan_resampler_revb.toml`, now read release 1.1's sources
through `rtl/release_1_1/design.json`.

## Targets and results

Both columns come from the release run of release 1.2 (`make signoff` in a
clean clone of commit d691128, [runs/release_1_2.rst](runs/release_1_2.rst)):
the sign-off reports of the configurations of A1 and B1 and the project's
checks that `make signoff` ran on the same layouts. Setup is timed at SS
and hold at FF unless the row says otherwise. Paths through the SRAMs, the
IR drop and power rest on the SRAM's typical view and are estimates. A
port row gives the worst setup slack at SS and hold slack at FF of that
interface in `func` mode.

<!-- Written by scripts/results_table.py from the make signoff run of release 1.2 on commit d691128. -->
| Target | Limit | Fix A1 | Fix B1 | Source |
| --- | --- | --- | --- | --- |
| clk 1.35 GHz at SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty | setup slack >= 0 | +22.4 ps | +22.4 ps | sign-off |
| Hold at FF (and SS, TT), 8 ps hold uncertainty | hold slack >= 0 | +6.7 ps | +6.7 ps | sign-off |
| s_axis data in, setup / hold slack | input 296 ps (B: input 385 ps) | +174.2 / +19.9 ps | +85.2 / +19.9 ps | port report |
| s_axis_tready out, setup / hold slack | output 296 ps | +188.5 / +56.1 ps | +188.5 / +56.1 ps | port report |
| m_axis data out, setup / hold slack | output 296 ps (B: output 370 ps) | +102.9 / +29.7 ps | +40.7 / +45.9 ps | port report |
| m_axis_tready in, setup / hold slack | input 296 ps | +69.9 / +33.2 ps | +48.3 / +48.4 ps | port report |
| APB in, setup / hold slack | input 2.25 ns | +1940.7 / +23.6 ps | +1940.7 / +23.6 ps | port report |
| APB out, setup / hold slack | output 2.25 ns | +2301.5 / +54.4 ps | +2301.5 / +54.4 ps | port report |
| pclk 200 MHz, asynchronous | timed, crossings synchronized | pass | pass | sign-off slack, crossings |
| clk insertion from the pin, every mode and corner | <= 380 ps | 289.2 ps | 289.0 ps | clock report |
| clk skew, every mode and corner | <= 60 ps | 27.0 ps | 27.6 ps | clock report |
| Scan shift mode at 100 MHz | setup and hold met | +5706.0 / +6.7 ps | +5706.0 / +6.7 ps | sign-off |
| Full scan | every flop but the reset synchronizers on a chain | 16 chains shift | 16 chains shift | scan shift |
| Clock gating throughout | SRAM read registers gated | 263 gates, 81.5% of registers | 263 gates, 81.5% of registers | design targets |
| SLVT share of cells | <= 25% | 9.72%, 9.61% with spares | 9.76%, 9.65% with spares | design targets |
| Spare cells for metal-only fixes | complete clusters, every row point within 30 um | 14 used in 2 clusters, 111 of 113 clusters complete, within 29.3 um | 14 used in 2 clusters, 111 of 113 clusters complete, within 29.3 um | spare report |
| Outline 1.6:1, 56% starting utilization, fixed at RTL freeze | 266.112 x 166.320 um | 266.112 x 166.320 um, 56.00% | 266.112 x 166.320 um | sign-off, floorplan check |
| Signal layers | M1 to M7 | M8 0 um, M9 0 um | M8 0 um, M9 0 um | sign-off |
| Static IR drop per rail, 2.0 mW per SRAM | <= 3% | 1.85% (estimate) | 1.86% (estimate) | sign-off |
| Throughput, cycles a frame | <= 11,700 at 8 lanes, scaled by the lane count | 11019 at 6 lanes (limit 15,600), 8264 scaled to 8 | 11019 at 6 lanes (limit 15,600), 8264 scaled to 8 | sign-off bench |
| Patched paths into the counters' clock gates, setup / hold | slack >= 0 | +22.5 / +93.7 ps | +22.5 / +93.7 ps | patched path report |
| Base layers: cells added, moved or resized | none | 0 changed, 0 added | 0 changed, 0 added | fix, sign-off frozen |
| Masks changed | fewest; cell layers, M1, M6 to M9 unchanged | M2, V1, V2, M3, V3, M4, V4, M5 | M2, V1, V2, M3, V3, M4, V4, M5 | mask comparison |
| Frozen base layers, ports, pins, outline, clock tree, M6 to M9 | unchanged | pass | pass | sign-off frozen |
| Sign-off | SIGNOFF PASS | PASS | PASS | sign-off |

## RTL freeze

The RTL was frozen at commit 80a2cde. The one change after the freeze is
release 1.2's saturating counters (commit 0e116ff), recorded with its
reason in the specification's change record and made in metal on both
revisions. The outline is fixed with the freeze: die 266.112 x 166.320 um (1.6:1), core
259.416 x 162.000 um, from a starting utilization of 56.00% (synthesized
cells with scan flops, 10,894.5 um2, plus macros, 12,640.0 um2, over the
core). The specification's locked limits hold the die area, and
`make check-floorplan` fails on any other die or core.

## What is closed and what is open

Closed:

- Release 1.2, the saturating counters: the specification's change record,
  the register table of the interface document, the RTL (release 1.1's
  register file kept as `rtl/release_1_1/apb_regs.v`), the SBY proof, which
  also fails on release 1.1's wrapping counters, the model, and a
  simulation test that loads each counter near the top and reads 0xFFFFFFFF
  over APB on the RTL and on the routed netlists of A1 and B1.
- The metal-only fixes A1 and B1 (`eco/counters.tcl`): both bases rebuilt
  and equal to release 1.1's byte for byte, nets found by query, spares
  taken from the nearest complete clusters, routing on M2 to M4 with every
  other wire held, no cell added, moved or resized, the router's whole-die
  DRC clean, eight masks changed (`runs/masks_a1.txt`), patched paths at
  +22.5 ps setup and +93.7 ps hold or more, equivalence with the new RTL,
  spare reports with the used spares (`runs/spares_a1.txt`), and hand-off
  views with the LEF of each base byte for byte. Sign-off with a frozen
  base passed on both (see above).
- Releases 1.1 and 1.0, each signed off in full from a clean clone (see
  their run records).
- Revision A and revision B with every project check, as in release 1.1,
  rebuilt unchanged in this release. The checks that count spares now
  count a used spare as a functional cell, and each catches a planted
  fault of a used spare. The self-test has 38 cases.
- The lane path figures of the release 1.1 record now come from a
  committed script (`make lane-paths`, `runs/lane_paths_rev_a.txt`).
- The layout scripts keep to OpenROAD's commands and options; the layout
  tool's own ones stand in hooks under `tools/` (`make check-commands`).

Open, or passed with a known gap:

- The sign-off bench catches 27 of its 30 mutants (the bar is 85%). The
  other three change no port value that its runs read. Each is caught by a
  project check that looks inside the design (`make survivors`), not by the
  sign-off bench.
- The sign-off command's equivalence rests 22 of 46,022 compare points on
  random cycles in release 1.1; the project's own equivalence run proves
  each routed netlist equal to its RTL in functional mode (`scan_en` and
  `test_mode` held at 0), without glitches on clocks and resets. Release
  1.1's netlist against the new RTL ends with no answer (exit 2, a
  failure), not a counterexample, since the two differ only after 2^32
  events.
- Paths through the SRAMs, their power and IR drop rest on the SRAM's
  typical view and are estimates. The sign-off DRC ran on 92 of the die's
  windows, and most of the fixes' changed wiring lies outside them
  (`runs/drc_windows_a1.txt`); the router's check of the whole die covers
  it. Crossings were not searched in `shift` mode.
- The fixes change M5 and V4 as well as the layers that they route on,
  because the router routes a net that gains a pin anew within M2 to M4
  and so removes one M5 segment of it. M1 is left out of the frozen
  layers of the sign-off configurations, since the check counts each new
  via's M1 enclosure as an M1 shape; the mask comparison shows M1
  unchanged.
- The spare flip-flops are not scan flops, and the scan checks hold a used
  one to the scan rule, so a fix that adds a bit with one would fail
  `make check-floorplan` and `make scan-shift`. After the fixes, every row
  point lies within 29.3 um of a complete cluster, against a bound of
  30 um on all clusters.
- The Liberty models' clock-to-output arcs are scaled by the block's
  derate after the layout tool writes them. The `shift` models differ from
  the `func` models only at the reset inputs, so a `func` model in a
  `shift` model's place is caught only by its library name. The `shift`
  check's handling of `scan_en` at the clock gates was tried on a small
  case only.
- The port report times with the router's extraction, a few picoseconds
  off sign-off's. `make check-commands` does not read options passed in a
  list expanded with `{*}`. The picture scripts have no planted-fault test.
- A clean-clone CI run of commit d691128 passed 36 of 36 steps in 58
  minutes on 8 threads, beside the release run on the same machine; CI
  aims at 30 minutes. The fixes and their checks add about 9 minutes, the
  hand-off view checks take about 15 and the self-test about 12.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the open tools Verilator,
OpenROAD, Yosys with SBY and Yices, and KLayout. Build results go to
`build/`, which you can make a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make` | Synthesis, floorplan, power grid, placement with scan, clock tree, routing, fill and GDS of revision A, the revision B ECO, the hand-off views of both revisions in `build/handoff/rev_a` and `build/handoff/rev_b`, and the layout pictures under `runs/`. |
| `make signoff` | From a clean checkout: both revisions with their views and project checks, the check of both against release 1.1's checksums, the fixes A1 and B1 with theirs, then the sign-off command on the configurations of A1 and B1. It fails unless both give SIGNOFF PASS. `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. |
| `make release` | The sign-off command's release bars on the configurations of A1 and B1, on the build that `make signoff` left. |
| `make a1`, `b1`, `a1-views`, `b1-views` | The metal-only fixes of revisions A and B (`eco/counters.tcl`) and their hand-off views in `build/handoff/a1` and `build/handoff/b1`. `make base-check` compares the rebuilt bases with release 1.1. |
| `make a1-masks`, `a1-fix-paths`, `a1-lef`, `a1-eq`, `a1-spare-report`, `a1-counter-sim`, and the same for `b1` | The changed masks, the patched paths' slack, the LEF against the base's, equivalence with the current RTL, the used spares and the counter test of each fix; `a1-check-targets`, `a1-check-clocks`, `a1-scan-shift`, `a1-port-report` and `a1-check-views` run the revision checks on it. |
| `make test` | The test command of CI: the sign-off bench, the layout of revision A, its project checks, the self-test, the early run, equivalence, the reset, lane-count, discard, counter and slot-claim tests, and the revision B ECO with its equivalence, clock, target, port and view checks, and the spare reports and the lane path reports of both. `.ci/run` runs the same steps one by one, then both fixes with their equivalence, target, scan, counter, spare and mask checks. |
| `make check-floorplan`, `check-commands`, `check-targets`, `check-clocks`, `check-slack`, `port-report`, `check-views`, `spare-report`, `lane-paths` | The project's checks of revision A; the `revb-` targets run them on revision B. [doc/checks.rst](doc/checks.rst) says what each holds. |
| `make bench`, `lanes`, `reset-x`, `scan-shift`, `discard-proof`, `counter-proof`, `slot-claims` | The sign-off bench; the bench at LANES 4, 6 and 10; the four-state reset simulation; the scan shift through all 16 chains; the proof that no discarded word is written; the proof of the saturating counters, which must also fail on release 1.1's wrapping ones; the slot-claim check on every bench run. |
| `make selftest`, `make survivors` | Each project check on a copy of the build with one planted fault, which it must catch (38 cases); the three mutants that the sign-off bench leaves, each on a copy of the RTL. |
| `make mask-diff`, `make gds-same` | The by-layer mask comparison of two GDS files, with their cells and placements, and their identity apart from the timestamps. [doc/checks.rst](doc/checks.rst) gives the variables and options. |
| `make model` | The protocol models of the row window (outside CI; needs Debian's `rumur`). |

The design is flat, so there is one sign-off level and no flat-timing
script across a hierarchy.

## Documents

- [doc/spec.rst](doc/spec.rst): architecture, sizes and margins, clocking, floorplan, power grid.
- [doc/interface.rst](doc/interface.rst): ports, registers and behavior, enough to verify from.
- [doc/integration.rst](doc/integration.rst): pins, budgets, clocks, power and views of both revisions and of the fixes A1 and B1.
- [doc/units.rst](doc/units.rst): the units and the signals between them.
- [doc/protocol.rst](doc/protocol.rst): the model-checked row-window protocol.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/checks.rst](doc/checks.rst): the project's own checks and the fault that each is seen to fail on.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
- [tools/README.rst](tools/README.rst): which tool runs each step, the hooks that hold their own commands, and their versions.
