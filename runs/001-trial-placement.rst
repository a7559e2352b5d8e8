001: first synthesis and placement
==================================

The first synthesis of the complete RTL at 889 ps, followed by the floorplan, the scan swap, the slice placement, global placement and scan stitching, all at commit 71fa8c8. Timing is read at SS with the 5% derates of the functional constraints, ideal clocks and wires estimated from the placement, with no timing repair.

Synthesis gave 66,578 cells (9,783 registers) and 14,752 um2 before the scan swap, against the plan's estimate of 48,000 cells and 7,000 um2. The guided reconstruction alone is about 52,000 cells, most of it in its 30 range kernels (exact 12 by 16 bit multiplies) and the min and max comparators of the centre estimate. The floorplan script sizes the outline from the netlist, so the core grew to 340.2 by 85.05 um instead of the plan's 306 by 77 um, at 53.8% planned and 54.7% placed utilisation.

The first placement missed setup by 157 ps. The paths ran from the guided window in the C0 to C3 channels to the weight and accumulator registers, which the slice script had put in the same channels, although they are fed by the lane logic between C1 and C2. Placement repair had also sized cells into the weak drive strengths that synthesis bars.

.. list-table::
   :header-rows: 1

   * - change
     - worst setup (ps)
     - total setup (ps)
   * - first placement
     - -157
     - -4,077
   * - weight and accumulator slices on the lane side of C1 and C2, weak cells barred in repair
     - -45
     - -1,115
   * - scan enable joined and buffered at stitching only
     - -47.9
     - -565.6

The remaining misses are logic depth in the guided unit (about twelve full-adder levels into the weight sums, and the weighted products) and a few in the white lane. They are being fixed in the RTL before the freeze. Hold at this stage is -2.1 ps on a few scan paths, which the clock tree stage repairs. The scan shift mode has 797 ps of setup slack.

Not checked in this run: the clock tree, routing, parasitics, the fast corner and power.

The RTL was then re-pipelined before the freeze (commit 4efc1f2). The guided lanes route the at most 11 samples of a pair into 11 slots instead of computing 15 sites, take the min and max as trees over two stages, and split the white distance, the weight products, the difference products and the sums over more stages. The white lane registers its six products before the pair sums. Latencies went from 10 and 13 beats to 11 and 15, and the bench's worst latency from 34 to 37 cycles against 40.

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - placed worst setup (ps)
     - placed total setup (ps)
   * - first synthesis
     - 66,578
     - -47.9
     - -565.6
   * - re-pipelined (4efc1f2)
     - 62,592
     - -16.2
     - -60.6
