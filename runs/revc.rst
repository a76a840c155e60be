Revision C layout
=================

Revision C is the low-power respin: every SRAM macro is clocked through a
gate of its own, and the slice is laid out anew from the current sources on
fix B1's pins and outline (*Descan resampler specification*, section
Floorplan). The runs below were made with ``make revc THREADS=8`` and the
revision C targets on the working tree of the branch, each named by the
commit that holds its flow. Slack is the router's extraction unless a line
says sign-off; power is the sign-off command's (``--only power``) on the
bench's workload at TT, an estimate because the SRAM model has a typical
view only.

First build
-----------

Commit f821d90. Synthesis of the current sources with revision B's
constraints gave 63,598 cells (18 macros), 14,839 flops and 314 clock
gates. The floorplan read B1's pin view, so die and core are B1's, and the
starting utilization came out at 56.12%. Each SRAM's clock gate was
placed within 0.45 um of its clock pin. The route finished with no
violations and timing met:

.. code-block:: text

   Routed, ss corner: setup slack 26.4 ps, TNS 0.0 ps, hold slack 24.5 ps, TNS 0.0 ps
   Routed, ff corner: setup slack 213.2 ps, TNS 0.0 ps, hold slack 8.0 ps, TNS 0.0 ps
   Clock report: func ss clk: insertion 281.2 to 315.7 ps (limit 380), skew 34.5 ps (limit 60)
   Clock report: func ss clk: largest slew 135.3 ps at g_bank[6].u_clock_gate.u_icg/GCLK, 101.6 ps at a sink
   Clock report: func tt clk: largest slew 91.3 ps at g_bank[6].u_clock_gate.u_icg/GCLK, 68.5 ps at a sink

Two faults of the flow showed on the way. Stitching failed on a held SRAM
gate whose scan enable the scan enable tree rewires, so the gate is now held
only after that step and let go while the clock tree is built. Hold repair
after the tree then left -18.2 ps at FF, at scan inputs fed by spare flops:
the spare hold gave dont-touch to every net whose name starts with the
spare prefix, which in revision C includes each spare flop's scan output.
The hold now keeps only the tie nets, and hold met.

The sign-off command passed slack, electrical and clocks (setup +32.8 ps,
hold +7.8 ps) and measured 121.94 mW. Its clock pin slew check holds the
register clock pins to 60 ps at TT and passed, but the SRAM clock pins,
which it does not judge, had 68.5 ps at TT behind their ICGx2.

ICGx4 on the SRAM clock pins
----------------------------

Commit f35056e. The SRAM's clock pin is 25 fF, and the gate drives it
alone. An ICGx4 has the same clock input capacitance as the ICGx2 (2.35 fF
at TT) and twice the drive, so it costs the tree nothing.

.. list-table::
   :header-rows: 1

   * - Figure
     - ICGx2 (f821d90)
     - ICGx4 (f35056e)
   * - Largest clock slew at a sink, SS / TT
     - 101.6 / 68.5 ps
     - 53.4 / 36.4 ps
   * - clk skew at SS / TT / FF
     - 34.5 / 31.5 / 32.4 ps
     - 31.6 / 24.3 / 23.3 ps
   * - clk insertion at SS, SRAM clock pins
     - 281.2 to 315.7 ps, 281.2 to 296.2 ps
     - 278.9 to 310.6 ps, 298.4 to 310.6 ps
   * - Routed setup at SS, hold at FF
     - +26.4 ps, +8.0 ps
     - +22.9 ps, +9.2 ps
   * - Sign-off setup at SS, hold at FF, both modes
     - +32.8 ps, +7.8 ps
     - +28.0 ps, +9.2 ps
   * - Sign-off clock skew, register clock pin slew at TT
     - 30.0 ps, 29.3 ps
     - 27.5 ps, 26.6 ps
   * - Cells, SLVT share
     - 88,538, 10.5%
     - 83,188, 8.6%
   * - Power at TT
     - 121.94 mW
     - 119.51 mW

The cell count differs mostly in hold buffers (11,206 against 8,644 in the
power run's instance list), which follow from where the tree's leaves
landed.

Power
-----

Release 1.2 measured 166.98 mW on fix B1, of which 104 mW in the SRAMs. The
final revision C build measures 119.51 mW against the goal of 135 mW:

.. list-table::
   :header-rows: 1

   * - Part
     - mW
   * - SRAMs, their Liberty clock and access power
     - 23.76
   * - SRAMs, 2.0 mW each that the limits add
     - 36.00
   * - Flip-flops
     - 21.92
   * - Logic, ports and scan enable tree
     - 19.63
   * - Clock tree buffers
     - 15.26
   * - Hold buffers
     - 1.27
   * - Clock gates
     - 1.01
   * - Spare cells
     - 0.66
   * - Leakage, all cells (included above)
     - 2.49

Two implementation measures were judged with ``make revc-power-estimate``
(``scripts/power_estimate.tcl``) on the final flow's stages, with the
workload's activity from the first sign-off power run. The estimate runs in
openroad, because the layout tool's ``set_power_activity`` stopped on a
missing command. Its totals leave out the 36 mW that the limits add for the
SRAMs.

.. list-table::
   :header-rows: 1

   * - Measure
     - Stage
     - Before
     - After
     - Kept
   * - Clock tree of LVT buffers in place of SLVT
     - clock tree
     - 85.20 mW, tree buffers 16.15 mW, 5,023 hold buffers
     - 85.04 mW, tree buffers 15.79 mW, 5,554 hold buffers
     - no: 0.2% of power, for more hold buffers and a slower tree
   * - ``repair_timing -recover_power 100`` after setup repair
     - placement
     - 68.04 mW, logic 20.43 mW
     - 68.11 mW, logic 20.50 mW
     - no: nothing recovered

The clock tree and the flops' clock pins are now the largest parts that the
layout could still move, but with the goal met by 15 mW no further measure
was taken.

Checks
------

On the final build (commit f35056e) these passed: ``revc-check-pin-view``,
``revc-lef`` (417 pins and the outline equal B1's byte for byte),
``revc-check-floorplan``, ``revc-check-clocks``, ``revc-check-targets``,
``revc-check-slack``, ``revc-scan-shift`` (16 chains, 339 spare flops on
them), ``revc-port-report`` (output stream +87.3 ps, input stream +74.9 ps
of setup at SS), ``revc-check-views``, ``revc-spare-report`` (113
clusters, 27.82 um to the farthest row point), ``revc-lane-paths``,
``revc-eq``, ``revc-counter-sim``, ``revc-early`` and ``revc-selftest``
(8 of 8 faults caught). The sign-off command, with ``--only
slack,electrical,clocks,frozen``, passed all four groups. Its ``frozen``
check could not take the pin view as its start ("start.v holds no cell"),
so the configuration starts from B1's routed DEF.

The flow changes are inert for the other revisions: after the last of them
``make base-check`` matched release 1.1's checksums of revisions A and B,
and fix B1's rebuilt DEF, database and LEF equalled the release build's.

Not run: a whole sign-off run, IR drop, DRC and LVS on revision C, and the
bench on its netlist other than the power workload.
