First layout
============

The flow was first taken to GDS on the eight-lane netlist while the scripts
were written, then on the six-lane netlist from commit 9962669. Both routed
with no router violation and met setup at SS and hold at FF by the
router's own timing.

.. list-table::
   :header-rows: 1

   * - Figure
     - 8 lanes (development)
     - 6 lanes
   * - Die
     - 279.936 x 174.960 um
     - 266.112 x 166.320 um
   * - Starting utilization
     - 56.01%
     - 56.00%
   * - Placed setup WNS at SS
     - +15.5 ps
     - 0 (met)
   * - Global route, before repair
     - -4.6 ps setup, -8.7 ps hold
     - +3.5 ps setup, -0.1 ps hold
   * - Routed setup WNS at SS
     - +14.1 ps
     - +22.1 ps
   * - Routed hold WNS at FF
     - +7.2 ps
     - +8.8 ps
   * - Router violations
     - 0
     - 0
   * - Cells without fill
     - 102,180
     - 78,389
   * - clk insertion and skew at SS
     - 295 to 336 ps, 40.4 ps
     - 256 to 287 ps, 31.5 ps

The clock tree is a trunk on M6 and M7 under a double-width, double-space
rule from a BUFx24 beside the clk pin to a root buffer near the die center,
then each clock gate's subtree, then the tree below the root balanced with
the gates' delays. The 18 SRAM clock pins hang on the register tree.

The sign-off command was then run on the six-lane layout for every check
that does not need the bench (the bench build did not finish then, see
below). Its lines:

.. code-block:: text

   ERROR rtl        yosys exited with 1: final.v:358168: ERROR: Cannot add cell `\scan_en_l0_0' because
                    a signal with the same name was already created
   FAIL  electrical 42 ports meet logic with no buffer or pad between: m_axis_tready, paddr[0], ...
   FAIL  sdc        scan_in[0], ... : no [[timing.port]] gives input_ns

The scan-enable tree named each buffer after the net it drives, which the
netlist reader rejects, so the buffers now carry a ``_buffer`` suffix. The
flow buffered no port at all, so ``buffer_ports`` now runs after the scan
chains are stitched, which also buffers ``scan_out``. The scan ports got
their budgets in both modes. The run that followed is *port_buffers*.

The bench build also failed here: the sign-off command's build of the bench
emitted one 39 MB C++ function, because Verilator copies every task into
its caller, and the compiler had not finished after 48 minutes. The bench
now runs each test in its own process, and the build takes about 18 s.

Not checked in this run: power, IR drop, gate-level simulation, coverage
and mutants.
