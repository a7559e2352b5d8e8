026: floorplan and placement of the derivative
===============================================

The derivative takes the outline of run 025 (310 rows, core 334.80 x 83.70 um, die 343.44 x 85.86 um) and the base floorplan's SRAM order, orientation and channels. Its settings in ``flow/layouts.json`` differ from the base in three values: the row count, the channel that holds the packer, and the number of spare-group shares. The flow scripts are those of the base, and ``make place-report GRADE=hoodoo_rmd_x2`` ran the floorplan, the scan swap, the slices, global placement, the chains, the spares and the placement checks in 33 s on 8 threads.

Floorplan
---------

- The SRAMs keep their order (RAW0, RAW1, NT0, NT1, C0, C1, C2, C3 from west to east) and orientation. The channels are sized by the units' register counts as in the base, so the guided channel between the backs of C1 and C2 takes most of the added length and grows from 54.7 to 86.2 um.
- The packer's share moves from the 6 um channel east of C3 into the guided channel, and the 34 output stream pins stand on the south edge about the channel's middle (x 234.2 to 248.4 um). In the base they stand under the east end, because the packer sits there.
- The input stream pins stay at the west end of the north edge, over the decoder and the raw channel, and the clock at the middle of that edge. Scan, reset and the chains' pins stay on the west edge, one pair for each twelfth of the height.
- The grid has the same layers, widths and pitches. The M7, M8 and M9 straps repeat every 21.6 um over the longer die.
- The guided accumulator slice has one column on the back of C1 for each lane's 29 bits, lane 0 beside C1 and lane 1 beside C2. The slices hold 1,181 registers in 35 columns (1,128 in 33 in the base).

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
   * - ``hoodoo_rmd_x2``
     - 8.8
     - 44.5
     - 10.0
     - 21.6
     - 86.2
     - 16.9
     - 4.3

Placement against the data flow
-------------------------------

The placed picture (``doc/placed_layout_x2.png``, ``make picture GRADE=hoodoo_rmd_x2``) was read with the median place of each unit's named cells in the placed DEF:

.. list-table::
   :header-rows: 1

   * - unit
     - named cells
     - x, 10% / 50% / 90% (um)
     - median y (um)
   * - ``u_white``
     - 1,535
     - 32 / 51 / 69
     - 27
   * - ``u_raw_lines``
     - 301
     - 31 / 67 / 72
     - 38
   * - ``u_decoder``
     - 441
     - 46 / 67 / 109
     - 73
   * - ``u_noise_table``
     - 252
     - 71 / 117 / 120
     - 40
   * - ``u_combined_rows``
     - 972
     - 79 / 96 / 308
     - 48
   * - ``u_guided``
     - 6,914
     - 126 / 223 / 291
     - 40
   * - ``u_packer``
     - 193
     - 243 / 249 / 256
     - 6

The units follow the data flow from west to east. The decoder sits in the north half under the input pins, the white lane fills the raw channel, and the guided lanes fill their channel and spill over C1 and C2 in the rows above and below the SRAMs. The packer sits in the south rows of the guided channel, over its output pins. The east end past C3 holds little logic, which leaves the C3 row writes room.

Spares
------

The spare groups are laid out again by the same script, with 18 shares in place of 12. That gives 21 groups of 21 cells, 441 spares in 68,983 placed cells after routing (0.64%), against 15 groups and 315 spares in 48,048 in the base (0.66%). By unit: decoder 2, white lane 3, guided lanes 14 and packer 2 groups, against 2, 3, 8 and 2.

Placed timing
-------------

At SS in ``func``, with the scan flops, the clock gates, the derates of the SDC and the 27 ps uncertainty, ideal clocks and wires estimated from placement:

::

   mode func, corner SS (0.63 V, 100 C), derates of the SDC, placed, ideal clocks, wires estimated from placement
   setup worst slack -8.8 ps, total negative slack -38.9 ps
   hold worst slack -2.8 ps, total negative slack -8.1 ps

.. list-table::
   :header-rows: 1

   * - figure
     - ``hoodoo_rmd``, run 007
     - ``hoodoo_rmd_x2``
   * - worst setup slack (ps)
     - +8.1
     - -8.8 (1.0% of the period)
   * - total negative setup slack (ps)
     - 0.0
     - -38.9
   * - worst hold slack (ps)
     - -2.9
     - -2.8
   * - placed utilisation
     - 54.6%
     - 54.7%

This is within 5% of the period, so no RTL change was made. ``make place-classes GRADE=hoodoo_rmd_x2`` sorts every endpoint's worst path by class. The classes that the plan names first:

.. list-table::
   :header-rows: 1

   * - class
     - worst slack (ps)
     - worst endpoint
   * - guided range kernel (chroma product)
     - -8.8
     - ``u_guided.g_kernel[0].u_chroma.high_over_q``
   * - guided reciprocal
     - -8.3
     - ``u_guided.g_lane[1].u_reciprocal.reciprocal_q[14]``
   * - guided accumulate
     - -1.5
     - ``u_guided.weight_sum_q[21]``
   * - guided multiply
     - +3.8
     - ``u_guided.product_low_q[41]``
   * - white range kernel and reciprocal
     - +4.0, +5.4
     - ``u_white.weight_q[12]``, ``u_white.u_reciprocal.low_q[5]``
   * - NT1 address and enable
     - +88.0
     - ``u_noise_table.u_ram1.u_macro/addr_in[2]``
   * - row buffer inputs
     - +107.1
     - ``u_combined_rows.u_ram3.u_macro/ce_in``
   * - clock-gate enables (SRAM gates, stage gates)
     - +128.6
     - ``u_combined_rows.u_ram2.u_clock_gate.u_icg/ENA``
   * - inputs (``out_ready`` to the FIFO read pointer)
     - +294.7
     - ``u_packer.read_q[2]``
   * - ``out_ready`` to the output register's clock gate
     - +392.6
     - ``u_packer.u_out_gate.u_icg/ENA``
   * - outputs
     - +386.1
     - ``in_ready``
   * - SRAM capture (NT, rows, raw lines)
     - +586.2, +591.9, +593.4
     - ``u_noise_table.u_white_capture.capture_q[7]``

The SRAM capture and clock-gate figures are from ideal clocks. The SRAM clock arrives behind its gate after the tree, so those paths are read again at sign-off. The failing endpoints are all in the guided lanes' adder trees, the class that repair closes with SLVT cells in the base.

Not run here: the tree, routing and sign-off, which follow in run 027.
