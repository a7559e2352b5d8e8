007: trial synthesis at one pixel a cycle
=========================================

The sizing rule sets ``PIXELS_PER_CYCLE``, within 1 and 2, to the value whose count comes nearest the estimate of 48,000 placed cells. Until this run the parameter was declared and used by no module. Commit 94e0102 makes it real. At 1 a beat lasts two cycles, one guided lane rebuilds the even pixel and then the odd pixel of a pair over eight sample slots, and the packer joins them. The same commit cuts one cycle from the white lane, one from the guided lane at 1, and one from the packer, for the row-end latency of review R12.

Both values were synthesised from the same RTL at commit 94e0102 with the same script (``make synth`` at 1, ``make synth-other`` at 2), at 889 ps on the SS libraries.

.. list-table::
   :header-rows: 1

   * - synthesis
     - ``PIXELS_PER_CYCLE``
     - cells
     - registers
     - area (um2)
     - worst slack (ps)
   * - first synthesis, run 001 (71fa8c8)
     - 2
     - 66,578
     - 9,783
     - 14,752
     -
   * - frozen RTL, run 006 (fbdbbe5)
     - 2
     - 62,417
     -
     -
     -
   * - 94e0102
     - 2
     - 61,253
     - 10,491
     - 14,089
     -
   * - 94e0102
     - 1
     - 43,270
     - 8,138
     - 11,733
     - -60.7

At 2 the frozen RTL placed at 73,847 cells after the tree, hold and repair buffers (run 006), 18% above its synthesis. At 1 the first placement of the same flow, with the floorplan resized to the new area, reached 45,365 cells after the scan swap and placement, and 49,314 after the clock tree and its repair (3,738 hold buffers). The value 1 is therefore much nearer 48,000 and is the one built, signed off and frozen. The synthesis slack of -60.7 ps is on the chroma kernel product of the guided lane, which the placement's repair closes (below).

The placement at 1, with the outline of 281 rows (303.48 by 75.87 um core, 54.0% planned and 54.6% placed), gave

::

   mode func, corner SS (0.63 V, 100 C), derates of the SDC, placed, ideal clocks, wires estimated from placement
   setup worst slack 8.1 ps, total negative slack 0.0 ps
   hold worst slack -2.9 ps, total negative slack -20.3 ps

which is within 5% of the period before routing, as the closure plan asks.

The bench at 1 on the same commit, workload run: 987 pixels per thousand cycles (goal 984), latency 34 cycles in mid-row and 38 at a row end (bound 40). All twelve bench runs pass at both values of the parameter.
