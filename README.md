# FERMONT-DSR descan resampler

The descan resampler is one slice of a 4D-STEM acquisition processor. It
takes one detector readout stream of 256 x 256 frames of 16-bit pixels and
returns each frame resampled through an affine map that corrects the beam's
descan error. The map is bilinearly interpolated once a frame from a 16 x 16
node table at the frame's scan position. The block is one flat level,
`descan_resampler`, in ASAP7 at 1.35 GHz, with 16 SRAM banks for a 64-row
window and 2 for the node table. It is built with six lanes (`LANES = 6`).

Revision C (`descan_resampler_revc`) is the current design, a low-power
respin laid out anew from the current RTL. Each SRAM macro is clocked only
in the cycles in which it is read or written, which brings the slice within
the 135 mW that each of the processor's four slices may take. It keeps
revision B's interface: fix B1's ports, pins, pin order and outline, and
revision B's stream budgets, and it replaces B1 for the next tapeout.

Earlier layouts: revision A has the output stream on the east edge.
Revision B, an I/O ECO on revision A's routed layout, moves it to the east
half of the north edge and tightens both stream budgets. Release 1.2 made
the two event counters saturate, as metal-only fixes A1 of revision A and
B1 of revision B on spare cells.

![Floorplan of revision C as routed](runs/layout_rev_c.png)

Revision C as routed: SRAMs (B0 to B15 the row window's banks, C the node
table), standard-cell area in grey, the spare-cell clusters in green, the
`clk` trunk on M6 and M7 from the southwest pin to the root, the `clk` and
`pclk` trees without their leaf nets, and the pins by interface. Each SRAM's
clock gate stands beside its clock pin, too small to show here. The
router's view of all wires is
[runs/layout_rev_c_routing.png](runs/layout_rev_c_routing.png); revision
A's and B's pictures are in [runs/README.rst](runs/README.rst).

RELEASE_PARAGRAPH

Release 1.2 (fixes A1 and B1, figures from commit d691128,
[runs/release_1_2.rst](runs/release_1_2.rst)) stays buildable and signed
off in this checkout: `make signoff-1.2` rebuilds revisions A and B, checks
them against release 1.1's checksums, makes both fixes with their checks
and runs the sign-off command on both fixes' configurations, which now read
release 1.2's sources through `rtl/release_1_2/design.json`, and
`make release-1.2` runs the release bars on them. Release 1.1 (spare cells,
commit c4a4416, [runs/release_1_1.rst](runs/release_1_1.rst)) and release
1.0 (commit 39b162b, [runs/release_1_0.rst](runs/release_1_0.rst)) are
rebuilt by `make signoff` in a checkout of their commits.

The specification's locked limits now include revision C's
(`signoff/descan_resampler_revc.limits.toml`), which the checkouts of
releases 1.0, 1.1 and 1.2 lack. Their sign-off from their own commits
therefore stops at its first check, `lock`, with SIGNOFF FAIL (run here on
each commit with `--only lock`): at 00d5bce (release 1.2) the revision C
limits file is missing, and at c4a4416 and 39b162b (releases 1.1 and 1.0)
the bench and model files differ from the locked ones as well, since the
lock took release 1.2's bench. No other check runs in those checkouts.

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

The RTL was frozen at commit 80a2cde. Two changes followed, each recorded
with its reason in the specification's change record: release 1.2's
saturating counters (commit 0e116ff), made in metal on revisions A and B,
and release 2.0's SRAM clock gating (commit d1b93e1), laid out as revision
C. The outline is fixed with the freeze: die 266.112 x 166.320 um (1.6:1),
core 259.416 x 162.000 um, from a starting utilization of 56.00% in
revision A (synthesized cells with scan flops, 10,894.5 um2, plus macros,
12,640.0 um2, over the core). Revision C takes the same die and core from
fix B1's pin view (`signoff/revc/b1_pins.def`), and its own cells give a
starting utilization of 56.12%. The specification's locked limits hold the
die area, and the floorplan checks fail on any other die or core.

## What is closed and what is open

CLOSED_OPEN

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the open tools Verilator,
OpenROAD, Yosys with SBY and Yices, and KLayout. Build results go to
`build/`, which you can make a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make signoff` | From a clean checkout: revision C from synthesis with its views and project checks (fix B1 is built first, because the pin view check and the sign-off's frozen pins start from B1's routed DEF), the macro clock test on its routed netlist, the RTL's own tests, then the sign-off command on `signoff/descan_resampler_revc.toml` and the power breakdown of that run. It fails unless the command gives SIGNOFF PASS. `SIGNOFF_ARGS=--record` renews revision C's rows of `runs/signoff.csv`. |
| `make release` | The sign-off command's release bars on revision C, on the build that `make signoff` left. |
| `make signoff-1.2`, `make release-1.2` | The same for release 1.2: revisions A and B, their check against release 1.1, fixes A1 and B1 and the command on both fixes' configurations. |
| `make revc`, `revc-views` | Revision C's layout in `build/revc/` and its hand-off views in `build/handoff/rev_c/`. |
| `make checks-rev-c` | Revision C's project checks: `revc-check-pin-view`, `revc-lef`, `revc-check-floorplan`, `revc-check-clocks`, `revc-check-targets`, `revc-check-slack`, `revc-scan-shift`, `revc-port-report`, `revc-check-views`, `revc-spare-report`, `revc-lane-paths`, `revc-eq`, `revc-counter-sim`, `revc-early` and `revc-selftest`. |
| `make macro-clocks`, `node-table`, `bank-activity`, `power-breakdown` | The SRAM clock gates in every bench run and in reset, shift and capture (`NETLIST=` for a netlist, `revc-macro-clocks` on revision C's); the node table under colliding writes and reads; each macro's accesses in the workload; a sign-off run's power by unit and kind (`POWER_RUN=`). Each has a self-test target or planted faults of its own. |
| `make test` | The test command of CI: the targets that `.ci/run` runs below. |
| `make` | Revisions A and B with their views and pictures. `make a1`, `b1` and their `a1-`, `b1-` checks make and check the fixes of release 1.2. |
| `make check-floorplan`, `check-commands`, `check-targets`, `check-clocks`, `check-slack`, `port-report`, `check-views`, `spare-report`, `lane-paths` | The project's checks of revision A; the `revb-` and `revc-` targets run them on revisions B and C. [doc/checks.rst](doc/checks.rst) says what each holds. |
| `make bench`, `lanes`, `reset-x`, `scan-shift`, `discard-proof`, `counter-proof`, `slot-claims` | The sign-off bench on revision C's configuration; the bench at LANES 4, 6 and 10; the four-state reset simulation; the scan shift through all 16 chains; the proof that no discarded word is written; the proof of the saturating counters, which must also fail on release 1.1's wrapping ones; the slot-claim check on every bench run. |
| `make selftest`, `make survivors` | Each project check on a copy of revision A's build with one planted fault, which it must catch (38 cases, and 8 more for revision C in `revc-selftest`); the three mutants that the sign-off bench left in release 1.2, each on a copy of the RTL. |
| `make model` | The protocol models of the row window (outside CI; needs Debian's `rumur`). |

CI (`.ci/run`) runs, one step each: the sign-off command's lock, design,
bench, coverage and mutant checks on revision C's configuration; revision
C's layout and views, its project checks, scan shift, equivalence, early
sign-off run, counter test, macro clock test on the routed netlist and
self-test; the node table, macro clock and bank activity tests; then
release 1.2's layouts: revision A with its checks, self-test, early run,
equivalence and the RTL tests, the revision B ECO with its checks, and the
fixes A1 and B1 with theirs. It runs no whole sign-off, and
`power-breakdown-selftest`, which needs a sign-off run, runs in
`make signoff` only.

The design is flat, so there is one sign-off level and no flat-timing
script across a hierarchy.

## Documents

- [doc/spec.rst](doc/spec.rst): architecture, sizes and margins, clocking, floorplan, power grid.
- [doc/interface.rst](doc/interface.rst): ports, registers and behavior, enough to verify from.
- [doc/integration.rst](doc/integration.rst): pins, budgets, clocks, power and views of revisions A, B and C and of the fixes A1 and B1.
- [doc/units.rst](doc/units.rst): the units and the signals between them.
- [doc/protocol.rst](doc/protocol.rst): the model-checked row-window protocol.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [doc/checks.rst](doc/checks.rst): the project's own checks and the fault that each is seen to fail on.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
- [tools/README.rst](tools/README.rst): which tool runs each step, the hooks that hold their own commands, and their versions.
