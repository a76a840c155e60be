Integration notes
=================

The descan resampler is delivered as a hard block with a GDS, a LEF
abstract, a Liberty timing model for each corner (SS, TT, FF), the routed
netlist, its SPEF and the SDC of each mode. ``make final views`` writes them
to ``build/final/``. Revision B, with the output stream on the north edge,
comes from the ECO of revision A and has its own views.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Revision A
   * - Die
     - 266.112 x 166.320 um
   * - Core
     - 259.416 x 162.000 um, at (3.348, 2.160)
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south edge, within 5 um of the southwest corner
   * - APB
     - west edge, y from 5.9 to 40.4 um
   * - Input stream
     - west edge, in bit order
   * - Output stream
     - east edge, northeast part, in bit order (revision B: east half of
       the north edge, same order)
   * - Test ports
     - south edge, west half
   * - Signal layers
     - M1 to M7; pins on M4 and M5
   * - Supply pins
     - VDD and VSS straps on M7

M8 and M9 are yours. The block leaves them empty.

Power
-----

Feed the block's M7 straps from your M8 straps. The block's IR analysis
assumes M8 straps of each net every 21.6 um across the block, with VDD
starting 5.4 um and VSS 16.2 um above the core's lower edge. At a coarser
pitch the drop rises: at 43.2 um the analysis of the placed design gave
2.4% against the block's 3%, which leaves you nothing of a shared budget.
The IR-drop limit is shared between the block and the top, since their drops
add, so budget your own grid against what remains.

Clocks and timing
-----------------

The clock tree's insertion delay from the ``clk`` pin is at most 380 ps at
every corner, to balance with the other slices. The figures measured on the
routed layout are in the README. Port delays of the block count from the
mean clock arrival at its port registers, so the Liberty model's arcs
include the block's own insertion delay. The timing views were each written
in a session with one corner loaded, from an SDC without driving cells.

Resets
------

``rst_n`` and ``presetn`` are synchronized inside the block. Hold each low
for at least the lengths in *Descan resampler interface*, section Resets.
The output stream's data is not reset. In a four-state simulation of your
top, ``m_axis_tdata`` and ``m_axis_tuser[16:1]`` stay unknown until the
first beat, while every other output is known once the resets end (same
section).
Keep ``test_mode`` and ``scan_en`` at 0 in functional operation.
