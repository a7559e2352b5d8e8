033: floorplans and placement of the compact layout
=====================================================

The compact layout takes the outline of run 032 (256 rows, core 276.48 x 69.12 um) and the base's SRAM order, orientation and pin edges. Every floorplan below was judged at placement (``make place-report``, ``make place-classes``, ``make unit-fill``) and at global route (the stage's congestion report) before any was routed in detail. Placement to global route takes about a minute on 8 threads, so each idea was run once, from a cause read in the run before.

The channel floors (halos and the 33 slice columns) take 90.6 um of the 142.7 um that the SRAMs leave, so at most 52 um of width is left to share. A unit's home region is its channel with the bands above and below the two SRAMs beside it (``flow/unit_fill.py``). The demand is the unit's cell area after scan over that region.

Floorplan A: channels by cell area after scan
----------------------------------------------

The first floorplan shares the width by each channel's cell area after scan (``make unit-area``) in place of the base's register counts. The placement density was raised from the base's 0.60 to 0.70, since the cells after scan (6,822 um2) and the cells that placement adds fill 57% of the 12,440 um2 of rows off the SRAMs and halos, against 43% in the base.

- The guided channel (C1 to C2) is 43.8 um wide and the white lane's (RAW0 to RAW1) 38.6 um.
- The guided lane's home region is 3,764 um2, so its 4,324 um2 of cells ask for 115% of it. The white lane asks for 44% of its 3,436 um2.
- Placed setup at SS was -16.8 ps (TNS -99.7 ps, 1.9% of the period). The worst class was the guided lane's difference and magnitude, from ``u_guided.sample_q[6]`` through an inverter that drives 31 loads on 26.1 fF.
- 45% of the guided lane's cells were placed outside its home region.
- Global route left 26 gcell edges over adjusted capacity by one track each, all south of C1's east corner (x 180 to 190 um, y 0 to 20 um).

Floorplan B: channels for even fill (taken)
---------------------------------------------

The guided region was overfull while the white region was under half full, so the width is now shared to fill every channel's home region evenly, with no channel below its floor (``channel_weights`` = ``fill`` in ``flow/layouts.json``, ``even_fill`` in ``flow/floorplan.py``). The small channels and the white lane's channel fall to their floors, and the guided channel takes the rest.

.. list-table::
   :header-rows: 1

   * - channel (um)
     - west
     - RAW0 to RAW1
     - NT0 to NT1
     - C0 to C1
     - C1 to C2
     - C2 to C3
     - east
   * - ``hoodoo_rmd``
     - 8.6
     - 43.6
     - 9.8
     - 21.5
     - 54.7
     - 16.8
     - 6.3
   * - A, by area
     - 6.2
     - 38.6
     - 6.1
     - 19.5
     - 43.8
     - 14.8
     - 5.1
   * - B, even fill
     - 4.3
     - 26.2
     - 4.3
     - 18.4
     - 62.7
     - 13.7
     - 4.3

``make unit-fill GRADE=hoodoo_rmd_compact`` on the placed DEF of B:

::

   unit             cells um2  home um2  demand  placed fill  at home  median x  median y  home x span
   u_decoder            245.0     668.2     37%          21%      13%      64.9      64.7  4.3-25.4
   u_raw_lines          106.6    2539.7      4%          59%      97%      48.6      30.6  8.6-68.1
   u_white             1509.1    2539.7     59%          59%      80%      40.2      22.3  8.6-68.1
   u_noise_table         96.7    1046.7      9%          56%      62%      91.6      42.3  72.6-110.5
   u_combined_rows      411.8    4722.7      9%          58%      88%     113.1      59.3  72.6-110.5 114.9-166.6 229.4-276.4
   u_guided            4323.3    5077.8     85%          61%      70%     196.3      34.7  149.9-246.1
   u_packer              98.6     677.1     15%          19%       0%     131.4       4.7  259.6-280.8
   cells added after synthesis (scan, repair, spares, taps): 274.0 um2; all cells 7093.2 um2 over 12440.4 um2 of rows off the SRAMs and halos, 57%

The guided lane asks for 85% of its home, as it did in the base (84%), and keeps 70% of its cells there. Placed setup at SS came within 0.5% of the period:

::

   mode func, corner SS (0.63 V, 100 C), derates of the SDC, placed, ideal clocks, wires estimated from placement
   setup worst slack -4.1 ps, total negative slack -11.2 ps
   hold worst slack -6.9 ps, total negative slack -179.5 ps

.. list-table::
   :header-rows: 1

   * - class (``make place-classes``)
     - A (ps)
     - B (ps)
   * - white range kernel
     - +0.2
     - -4.1
   * - guided difference and magnitude
     - -16.8
     - +22.8
   * - guided reciprocal
     - +6.5
     - +25.4
   * - guided multiply
     - +7.4
     - +22.6
   * - guided range kernel
     - +8.3
     - +25.4
   * - white reciprocal
     - +13.0
     - +15.4
   * - guided accumulate
     - +24.1
     - +10.4

The released base layout, placed by the same scripts, reads -33.1 ps (TNS -84.0 ps) at this point, with its white range kernel worst.

To check the density on B's channels, a placement at the base's 0.60 gave -18.3 ps (TNS -67.4 ps) with 62% of the guided lane at home, so 0.70 stays. The placed picture is ``doc/placed_layout_compact.png``.

Global route of B left 18 gcell edges over adjusted capacity, by one track each and all with free tracks. Setup at SS after repair on the global routes was +13.9 ps.

The packer in B
---------------

The packer's 206 named cells stand in the south rows under NT1 and C0 (x 120 to 145 um), not over their output pins at the east end (x 266 to 280 um). Its nets reach the decoder (160 pins, median x 65 um) and the guided lane's output stage (138 pins), which placement set down beside it west of C1. Its port paths keep wide margins at sign-off (output setup +241.5 ps at SS). This departs from the plan's place for the packer and is listed as open.

Floorplan C: B with the packer held to its home
-------------------------------------------------

A placement region (an ODB region and group over C3 and the east channel) held the packer's named cells. The packer then kept 75% of its cells at home (median x 259.3 um) and drew the guided output stage east. Global route left 59 edges over adjusted capacity, now also in the C0 to C1 channel (x 130 to 150 um, y 10 to 30 um), and setup after repair was +15.6 ps. We kept B, since C trebled the overflow, and took the region out of the scripts.

Congestion at C1 and C2
-----------------------

In every floorplan the overflow sits at C1's east edge in the south half. Excerpt of B's report (``reports/6_1_congestion.rpt``):

::

   capacity:15 usage:17  (245.67, 14.82)   C2's south-east corner
   capacity:18 usage:19  (166.44, 7.98)    south of C1's east corner
   capacity:23 usage:24  (165.87, 13.11)
   capacity:6  usage:7   (165.87, 15.39)   beside C1, M6 only
   capacity:6  usage:7   (165.87, 19.38)
   capacity:6  usage:7   (149.34, 24.51)   C1's west edge
   capacity:6  usage:7   (165.87, 27.36)

The SRAM's read data pins lie in its lowest 18.2 um (``rd_out``, y 0.06 to 18.2 um in the macro), and the guided window slices of C0 and C1 (432 registers) stand in the C0 to C1 channel in the rows of those pins. The guided logic that reads them lies east of C1. Over the SRAM only M6 runs across, six tracks a gcell after the 25% adjustment, so the window's traffic fills M6 over C1's lower half and spills into the south band at the corner. C2's window slices face C2 to C3 in the same way, which explains the one edge at C2.

Ideas tried against the overflow, each once, at global route:

.. list-table::
   :header-rows: 1

   * - idea
     - cause it answers
     - edges over
     - setup after repair (ps)
   * - B
     - (taken)
     - 18
     - +13.9
   * - SRAM row one step (2.16 um) north, south band 16.2 um as in the base
     - the crossing runs in the south band
     - 27, moved into C0 to C1
     - +11.2
   * - routability-driven placement flag
     - placement packs the corner
     - 18 (placement unchanged: the placer already estimates routing)
     - +13.9
   * - routability target of 1.05 of capacity (placer's estimate: top 1% at 1.21)
     - the placer pads cells only above its target
     - 15
     - +17.1
   * - M6 strap pitch 10.8 um in place of 5.4 um
     - the M6 straps take tracks over the SRAMs
     - 20
     - +11.5

None removed the overflow, and the SRAM row shift would also break the floorplan check (the row's middle 2.64 um off the core's). We kept B unchanged. Its detailed route ended with 0 violations (run 034). The bar of no overflow at global route is not met, and the figure is listed as open.
