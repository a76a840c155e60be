Lane count from the first synthesis
===================================

The whole RTL was synthesized at the slow corner at every lane count from 4
to 10 (commit 0fd87cc, 8 threads, about 14 s each) to choose ``LANES``, the
only sizing parameter. The target is about 75,000 placed instances plus the
18 macros.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Flops
     - Clock gates
     - SLVT
     - WNS, synthesis estimate
   * - 4
     - 48,150
     - 12,549
     - 241
     - 3.7%
     - -100 ps
   * - 5
     - 55,187
     - 13,680
     - 252
     - 4.8%
     - -211 ps
   * - 6
     - 63,255
     - 14,827
     - 263
     - 4.9%
     - -264 ps
   * - 7
     - 72,050
     - 15,990
     - 274
     - 4.8%
     - -74 ps
   * - 8
     - 80,059
     - 17,169
     - 285
     - 5.8%
     - -141 ps
   * - 10
     - 100,018
     - 19,575
     - 307
     - 4.9%
     - -92 ps

The counts include the 18 macros. The crossbar dominates: at eight lanes
it is 27,578 cells, most of them the 16:1 selection of a 64-bit bank word for
each of the 32 neighbors.

Growth from synthesis to the routed design was estimated at 1.12 to 1.19
times: about 4,300 tap cells, 400 port buffers, 1,000 clock buffers, and
2,000 to 9,000 repair and hold buffers. That put eight lanes at 90,000 to
95,000 instances, seven at 81,000 to 86,000 and six at 71,000 to 75,000.
Six lanes came nearest, and ``LANES`` was set to 6 in the top level.

The estimate was then measured. A development run of the eight-lane netlist
ended at 102,180 cells, 9,726 of them hold buffers. The six-lane layout of
the port-buffer run ended at 76,846 cells without fill, 1.22 times its
63,187 synthesized cells.

Six lanes need 43 groups a row (the last one with four valid lanes), so the
ideal frame is 11,008 cycles, 8.15 us, still within the 10 us of a 100 kHz
frame rate. The bench's workload run measures 11,019 cycles, which the
locked goal scales to 8,264 against 11,700.

The synthesis estimates of WNS were not acted on: the placed and routed
design met the period at every lane count that was laid out (see
*first_layout*), with the estimate's worst paths, from the row writer to
the scheduler's credits, closing in placement.
