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

**This is release 2.0.** Revision C was signed off from a clean clone of
commit 034b44d with an empty build folder. `make signoff
SIGNOFF_ARGS=--record` built fix B1 (whose routed DEF its pin checks
start from), built revision C from synthesis, ran its project checks and
the RTL's tests, and gave SIGNOFF PASS on
`signoff/descan_resampler_revc.toml` (29 checks passed), with 119.51 mW
on the workload at TT against the goal of 135 mW (release 1.2's B1:
166.98 mW), setup +28.0 ps at SS and hold +9.2 ps at FF. Its figures are
recorded in `runs/signoff.csv` and the table below. Then `make release`
ran the sign-off command with `--release`: SIGNOFF PASS (30 passed), the
record check matching all 18 figures. Both took 85 minutes. The record is
[runs/release_2_0.rst](runs/release_2_0.rst), and the power work is in
[runs/power_rev_c.rst](runs/power_rev_c.rst).

Release 1.2 (fixes A1 and B1, figures from commit d691128,
[runs/release_1_2.rst](runs/release_1_2.rst)) stays buildable in this
checkout: `make signoff-1.2` rebuilds revisions A and B, checks them
against release 1.1's checksums, makes both fixes with their checks and
runs the sign-off command on both fixes' configurations, which now read
release 1.2's sources through `rtl/release_1_2/design.json`, and
`make release-1.2` runs the release bars on them. In the release 2.0 build, whose
`make signoff` had rebuilt revisions A and B equal to release 1.1's
checksums and made fix B1, a whole sign-off run of B1's configuration
(`make synth-fix`, then the command alone) gave SIGNOFF PASS (30 passed),
its record check matching release 1.2's 18 figures. Fix A1 was not made
there; the CI run of commit 034b44d made both fixes and passed their
equivalence, target, scan, counter, spare and mask checks, but
`make signoff-1.2` as a whole has not been run in this checkout. Release 1.1 (spare cells,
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

The Revision C column comes from the release 2.0 run (`make signoff` in a
clean clone of commit 034b44d, [runs/release_2_0.rst](runs/release_2_0.rst))
and the Fix B1 column from the release 1.2 run (`make signoff` in a clean
clone of commit d691128, [runs/release_1_2.rst](runs/release_1_2.rst)):
the sign-off report of each configuration and the project's checks that
each `make signoff` ran on the same layout. Setup is timed at SS and hold at
FF unless the row says otherwise. Paths through the SRAMs, the IR drop and
power rest on the SRAM's typical view and are estimates. A port row gives
the worst setup slack at SS and hold slack at FF of that interface in
`func` mode, with revision B's stream budgets in both columns. In revision
C the SRAM clock pins, which the insertion and skew rows include, are
reached at 298.4 to 310.6 ps at SS, and the spare flip-flops are scan flops
on the chains.

<!-- Written by scripts/results_table.py from the make signoff runs of release 1.2 (B1, commit d691128) and release 2.0 (revision C, commit 034b44d). -->
| Target | Limit | Fix B1 (release 1.2) | Revision C | Source |
| --- | --- | --- | --- | --- |
| clk 1.35 GHz at SS, 0.63 V, 100 C, 5% OCV, 22 ps setup uncertainty | setup slack >= 0 | +22.4 ps | +28.0 ps | sign-off |
| Hold at FF (and SS, TT), 8 ps hold uncertainty | hold slack >= 0 | +6.7 ps | +9.2 ps | sign-off |
| s_axis data in, setup / hold slack | input 296 ps (B: input 385 ps) | +85.2 / +19.9 ps | +74.9 / +14.0 ps | port report |
| s_axis_tready out, setup / hold slack | output 296 ps | +188.5 / +56.1 ps | +211.4 / +52.3 ps | port report |
| m_axis data out, setup / hold slack | output 296 ps (B: output 370 ps) | +40.7 / +45.9 ps | +87.3 / +41.6 ps | port report |
| m_axis_tready in, setup / hold slack | input 296 ps | +48.3 / +48.4 ps | +76.8 / +32.6 ps | port report |
| APB in, setup / hold slack | input 2.25 ns | +1940.7 / +23.6 ps | +1901.3 / +22.3 ps | port report |
| APB out, setup / hold slack | output 2.25 ns | +2301.5 / +54.4 ps | +2277.6 / +63.1 ps | port report |
| pclk 200 MHz, asynchronous | timed, crossings synchronized | pass | pass | sign-off slack, crossings |
| clk insertion from the pin, every mode and corner | <= 380 ps | 289.0 ps | 310.6 ps | clock report |
| clk skew, every mode and corner | <= 60 ps | 27.6 ps | 31.6 ps | clock report |
| Scan shift mode at 100 MHz | setup and hold met | +5706.0 / +6.7 ps | +5698.6 / +9.2 ps | sign-off |
| Full scan | every flop but the reset synchronizers on a chain | 16 chains shift | 16 chains shift | scan shift |
| Clock gating throughout | SRAM read registers gated | 263 gates, 81.5% of registers | 314 gates, 89.5% of registers | design targets |
| SLVT share of cells | <= 25% | 9.76%, 9.65% with spares | 8.65%, 8.58% with spares | design targets |
| Spare cells for metal-only fixes | complete clusters, every row point within 30 um | 14 used in 2 clusters, 111 of 113 clusters complete, within 29.3 um | 113 clusters, 2,034 cells, within 27.8 um | spare report |
| Outline 1.6:1, 56% starting utilization, fixed at RTL freeze | 266.112 x 166.320 um | 266.112 x 166.320 um, 56.00% | 266.112 x 166.320 um, 56.12% | sign-off, floorplan check |
| Signal layers | M1 to M7 | M8 0 um, M9 0 um | M8 0 um, M9 0 um | sign-off |
| Static IR drop per rail, 2.0 mW per SRAM | <= 3% | 1.86% (estimate) | 1.32% (estimate) | sign-off |
| Throughput, cycles a frame | <= 11,700 at 8 lanes, scaled by the lane count | 11019 at 6 lanes (limit 15,600), 8264 scaled to 8 | 11019 at 6 lanes (limit 15,600), 8264 scaled to 8 | sign-off bench |
| Power on the workload at TT, 1.35 GHz | <= 135 mW | 166.98 mW (estimate) | 119.51 mW (estimate) | sign-off power |
| Power: SRAM macros, 2.0 mW each included |  | 104.14 mW | 59.76 mW | sign-off power |
| Power: clock tree |  | 16.02 mW | 16.27 mW | sign-off power |
| Power: registers |  | 25.31 mW | 22.49 mW | sign-off power |
| Power: combinational logic |  | 21.52 mW | 21.00 mW | sign-off power |
| Power: leakage |  | 2.49 mW | 2.49 mW | sign-off power |
| Energy of the workload run |  | 4332 nJ in 25942 ns | 3100 nJ in 25942 ns | sign-off power |
| Cells, placed standard-cell utilization | <= 150,000 | 79259, 60.4% | 83188, 61.3% | sign-off |
| Frozen ports, pins, pin order and outline | fix B1's | n/a | pass | sign-off frozen |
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

Closed:

- Release 2.0, revision C. The power of fix B1 is broken down by unit and
  kind by a committed script (`make power-breakdown`), and each SRAM's
  share of accessed cycles comes from a simulation of the workload on the
  RTL (`make bank-activity`): each bank is read or written in about 36% of
  the workload's cycles and each node-table macro in 0.2%. The savings
  expected before the change and measured after it are in
  [runs/power_rev_c.rst](runs/power_rev_c.rst).
- The RTL change: one clock gate per SRAM macro, enabled only by its
  accesses, bank request registers that load only on an access and write
  data only on a write, and a node table that holds its address and write
  enable while idle. Release 1.2's copies of the three changed files are
  kept in `rtl/release_1_2/`. The specification's change record, its
  Memories and Clock gating sections and the units document say what the
  gates do in operation, reset, scan shift and capture. The locked bench
  passes all nine runs (frame cycles 11,019 at six lanes), the counter
  proof, the protocol models (`make model`), the reset, lane, discard and
  slot-claim tests pass, no register stage is added on any path (the
  grant-and-retire loop still closes in one cycle and grant to output
  register takes 10 cycles, 9 to the pixel buffer), and `make macro-clocks` shows on the RTL and on
  the routed netlist that every access has its clock edge and that idle
  macros are neither clocked nor see their inputs change, failing on seven
  planted RTL faults and two netlist faults. The change was read before
  the layout against the cases of the review table (rows 16 to 19): one
  Medium finding, a node write meeting a node read, led to
  `make node-table`, and three Low ones to corrected text.
- Revision C's layout from synthesis on fix B1's pins, pin order and
  outline, with the macros in revision A's places (the reason is in the
  specification's floorplan section), each SRAM clock gate an ICGx4 beside
  its macro's clock pin as the last level of the tree, full scan with the
  spare flip-flops as scan flops on the chains (339, the resettable spare
  flop replaced by a third scan flop), and the spare plan kept (every row
  point within 27.8 um of a complete cluster). Two implementation power
  measures were judged with the power estimate and not kept: an LVT clock
  tree (0.2% less power, 530 more hold buffers) and power recovery at
  placement (nothing recovered); [runs/revc.rst](runs/revc.rst) has the
  runs.
- Revision C's project checks, its hand-off views with the LEF's outline
  and pins equal to B1's byte for byte, and its sign-off (see above).

Open, or passed with a known gap:

- No further RTL change was made. The breakdown's other candidates (the
  row writer's ungated registers, the lanes while their data is not
  valid, the crossbar, the interpolator) are each expected to save under
  1 mW ([runs/power_rev_c.rst](runs/power_rev_c.rst)), and the spare flops,
  which are now on the scan chains, keep their clock.
- The sign-off power counts no energy on the SRAMs' address and write data
  pins, about 5.3 mW at B1's toggle rates and 1.0 mW at revision C's, so
  the saving from holding an idle macro's inputs does not show in the
  sign-off figure. Every power
  figure rests on the SRAM's typical view and is an estimate, as are the
  paths through the SRAMs and the IR drop.
- The frozen check of revision C starts from fix B1's routed DEF rather
  than from the committed pin view, because the check turns its start into
  a netlist and stops on a DEF without cells. `make signoff` therefore
  builds revisions A and B and fix B1 before it signs off revision C.
- The slew at the SRAM clock pins (53.4 ps at SS, within the 60 ps that
  sign-off holds register clock pins to) is printed by the clock report
  but judged by no check, since sign-off judges register clock pins only
  and the constraints set no clock slew limit.
- The macro clock checks run without delays, cycle by cycle, so gate skew,
  glitches and the gates' enable setup are left to timing analysis. The
  bank activity was simulated in the four-state simulator, while sign-off
  takes its activity from Verilator; the counts agree with the activity
  that sign-off used for B1.
- The sign-off bench catches 26 of its 30 mutants in revision C (the bar
  is 85%). Each of the four survivors is caught by a project check, listed
  in [runs/release_2_0.rst](runs/release_2_0.rst); the new one, a bit left
  out of the conflict counter's full count, is caught by the counter proof
  in case `conflict_full` of `make survivors`. The
  sign-off command's RTL comparison rests 22 of 46,262 points on random
  cycles, and its DRC ran on 92 of the die's 459 windows.
- Revision C has 8,644 hold buffers, most of them on scan paths.
- The node table's held address and write enable save fewer pin toggles
  than their nine flip-flops cost (review row 19). They are kept because
  an idle macro's inputs must hold.
- Release 1.2's open items stand for fixes A1 and B1: M1 left out of their
  frozen layers and the M5 and V4 segments that they remove, the
  inconclusive equivalence of release 1.1's netlist against release 1.2's
  RTL, and the DRC windows. Crossings were not searched in `shift` mode in
  any revision. `make check-commands` does not read options passed in a
  list expanded with `{*}`, and the picture scripts have no planted-fault
  test.
- A clean-clone CI run of commit 034b44d passed 47 of 47 steps in 81
  minutes on 8 threads, beside the release run on the same machine,
  within the 120 minutes set for this release but over the 30-minute aim.
  Revision C's steps take about 30 minutes of it, the hand-off view
  checks of all three layouts about 20 and the self-tests about 15.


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
| `make selftest`, `make survivors` | Each project check on a copy of revision A's build with one planted fault, which it must catch (39 cases, and 8 more for revision C in `revc-selftest`); the four mutants that the sign-off bench left in release 2.0, each on a copy of the RTL. |
| `make grant-latency`, `grant-latency-selftest` | Each output beat of the bench's two throughput runs reaches the output register exactly 10 cycles after its group's last grant, with the output ready; the same check on copies of the RTL with a lane stage added and one removed, which it must catch. |
| `make model` | The protocol models of the row window (outside CI; needs Debian's `rumur`). |

CI (`.ci/run`) runs, one step each: the sign-off command's lock, design,
bench, coverage and mutant checks on revision C's configuration; revision
C's layout and views, its project checks, scan shift, equivalence, early
sign-off run, counter test, macro clock test on the routed netlist and
self-test; the node table, macro clock, bank activity and grant latency tests; then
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
