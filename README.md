# FERMONT-DSR descan resampler

The descan resampler is one slice of a 4D-STEM acquisition processor. It
takes one detector readout stream of 256 x 256 frames of 16-bit pixels and
returns each frame resampled through an affine map that corrects the beam's
descan error. The map is bilinearly interpolated once a frame from a 16 x 16
node table at the frame's scan position. The block is one flat level,
`descan_resampler`, in ASAP7 at 1.35 GHz, with 16 SRAM banks for a 64-row
window and 2 for the node table. It is built with six lanes (`LANES = 6`).

![Routed layout of revision A](runs/layout_rev_a.png)

**Status: not signed off.** The last whole sign-off run of revision A (commit a397334, runs/signoff.csv) ended SIGNOFF OPEN with every check passing but mutants (25 of 30); the added tests catch 27 of 30 in a partial run, and no clean whole run has confirmed it yet. Revision B passed a partial sign-off only.

## Targets and results

Figures come from commit a397334, run *port_buffers* (`runs/port_buffers.rst`),
unless the row says otherwise.

| Target | Limit | Measured |
| --- | --- | --- |
| Clock | 740.7 ps at SS | setup slack +30.9 ps (sign-off) |
| Hold at FF | 8 ps uncertainty | hold slack +4.9 ps (sign-off) |
| Throughput, scaled to 8 lanes | 11,700 cycles | 8,264 (11,019 at 6 lanes) |
| clk insertion, every corner | 380 ps | 292 ps at SS (clock report) |
| clk skew | 60 ps | 34.4 ps at SS |
| SLVT share | 25% | 17.4% |
| Starting utilization, outline | 56%, 1.6:1 | 56.00%, 266.112 x 166.320 um |
| Static IR drop | 3% | 1.95% VDD, 1.75% VSS |
| Power on the workload | none | 167.6 mW at TT |
| DRC, LVS, router | no marker | pass, pass, 0 |
| Mutants | 85% of 30 | 25 of 30 in the whole run; 27 of 30 after added tests (partial run) |

## What is closed and what is open

Closed for revision A: RTL at full size, bench (nine runs), coverage, protocol
models, floorplan, grid, scan, clock tree, routing, GDS, views, and every
sign-off check of the whole run except mutants. Project checks pass: floorplan,
clock report, design targets, routed slack, scan shift through all 16 chains
(tests/scan), four-state reset, LANES 4, 6 and 10.

Open: a clean whole sign-off run for SIGNOFF PASS; equivalence of the routed
netlist in CI now uses the synthesis hints and has not yet run in CI;
revision B (eco/, runs/revb.rst) has passed only the frozen, slack, sdc,
clocks, electrical, routing and placement checks, and needs its whole run.
RTL freeze is not yet declared.

## Using the repository

You need the machine's installed tools: the sign-off command `signoff`, the
synthesis, layout, simulation and equivalence tools named in
[tools/README.rst](tools/README.rst), and the open tools Verilator,
OpenROAD, Yosys and KLayout. Build results go to `build/`, which you can make
a link to a cache folder.

| Command | What it does |
| --- | --- |
| `make test` | The test command of CI: sign-off bench, layout through routing and GDS, the project's layout checks, the early sign-off run, equivalence of the routed netlist with the RTL, and the project tests. `.ci/run` runs it step by step. |
| `make final views` | Synthesis, floorplan, power grid, placement with scan, clock tree, routing, fill, GDS, and the hand-off views (LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) in `build/final/`. |
| `make signoff` | Everything above from a clean checkout, the project's checks and tests, then the whole sign-off run of revision A. |
| `make bench`, `make lanes`, `make reset-x` | The sign-off bench; the bench at LANES 4, 6 and 10; the four-state reset simulation. |
| `make model` | The protocol models of the row window (outside CI; needs Debian's `rumur`). |

The design is flat, so there is one sign-off level and no flat-timing
script across a hierarchy.

## Documents

- [doc/spec.rst](doc/spec.rst): architecture, sizes and margins, clocking, floorplan, power grid.
- [doc/interface.rst](doc/interface.rst): ports, registers and behavior, enough to verify from.
- [doc/units.rst](doc/units.rst): the units and the signals between them.
- [doc/protocol.rst](doc/protocol.rst): the model-checked row-window protocol.
- [doc/design_review.rst](doc/design_review.rst): the review table.
- [runs/README.rst](runs/README.rst): the table of runs and their records.
- [tools/README.rst](tools/README.rst): which tool runs each step, and their versions.
