025: first synthesis of the derivative and its outline
=======================================================

The derivative ``hoodoo_rmd_x2`` was synthesised with the current script and constraints at 889 ps (``make synth GRADE=hoodoo_rmd_x2``, commit 34326fc), from the changed copy of the RTL with ``RMD_PIXELS_PER_CYCLE`` = 2 taken from its design description. A synthesis of the same files by hand just before, with the value given to the script directly, gave the same netlist byte for byte. The lane check passed on it and failed on the one-lane netlist of ``hoodoo_rmd``:

::

   lane_registers: PASS 10491 registers, guided lane registers by lane: lane 0 214, lane 1 214, 2 lanes expected
   lane_registers: FAIL 8138 registers, guided lane registers by lane: lane 0 214, 2 lanes expected

Size
----

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - registers
     - area (um2, SRAMs included)
     - worst slack, unplaced (ps)
   * - ``hoodoo_rmd``, one pixel a cycle (release 1.2 netlist)
     - 42,880
     - 8,138
     - 11,705.4
     - -150.4
   * - ``hoodoo_rmd_x2``, two pixels a cycle
     - 62,876
     - 10,491
     - 14,239.5
     - -110.5

By unit (``make unit-area``, which gives each unnamed gate to the unit of the first register, clock gate or SRAM whose fan-in cone reaches it, and the LEF area of each cell):

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 1
     - cells at 2
     - registers at 1
     - registers at 2
     - area at 1 (um2)
     - area at 2 (um2)
   * - ``u_guided``
     - 28,370
     - 48,256
     - 4,530
     - 6,897
     - 3,971.5
     - 6,510.6
   * - ``u_white``
     - 9,779
     - 9,924
     - 1,523
     - 1,523
     - 1,396.6
     - 1,399.8
   * - ``u_combined_rows`` (four SRAMs)
     - 1,815
     - 1,812
     - 943
     - 945
     - 3,152.8
     - 3,152.0
   * - ``u_raw_lines`` (two SRAMs)
     - 443
     - 445
     - 259
     - 259
     - 1,491.9
     - 1,491.9
   * - ``u_noise_table`` (two SRAMs)
     - 317
     - 316
     - 246
     - 243
     - 1,483.1
     - 1,481.9
   * - ``u_decoder``
     - 1,386
     - 1,396
     - 435
     - 434
     - 213.2
     - 213.3
   * - ``u_packer``
     - 450
     - 409
     - 199
     - 187
     - 84.2
     - 78.2
   * - top, reset synchronizer and ties
     - 320
     - 318
     - 3
     - 3
     - 26.3
     - 26.0

The second guided lane accounts for nearly all of the growth: 19,886 cells and 2,367 registers. The white lane, the row buffers, the tables and the decoder are the same at both values, as the plan expects, because they already ran at the full sample rate.

Outline
-------

We sized the outline by the rule of release 1.0 before the first floorplan was drawn: standard cells after the scan swap plus the SRAMs, over 54%, at 4:1 with the long edges north and south, in whole rows of 0.27 um, taking the first row count at or under 54%.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hoodoo_rmd`` (281 rows)
     - ``hoodoo_rmd_x2`` (310 rows)
   * - standard cells (um2)
     - 6,201.6
     - 8,735.8
   * - added by the scan flops (um2)
     - 593.3
     - 764.8
   * - SRAMs (um2)
     - 5,617.9
     - 5,617.9
   * - core area needed at 54% (um2)
     - 22,987
     - 27,997
   * - core, width x height (um)
     - 303.48 x 75.87
     - 334.80 x 83.70
   * - core area (um2)
     - 23,025
     - 28,023
   * - planned utilisation
     - 53.9%
     - 54.0%
   * - die, width x height (um), 4.32 and 1.08 um margins
     - 312.12 x 78.03
     - 343.44 x 85.86
   * - die area (um2)
     - 24,355
     - 29,488

The plan's estimate was a core near 332 by 83 um and a die near 29,000 um2. The derived core is 0.8% wider and taller and the die 1.7% larger, because the synthesised cells came out at 8,736 um2 against the plan's figure of about 8,500 um2, and the scan flops at 765 um2 against about 760. The row count is kept in ``flow/layouts.json`` with the other per-layout settings, and the die area of 29,487.8 um2 is the figure for the derivative's die goal in the lock. The run before the one-pixel freeze (run 006) had reached the same 310 rows from the frozen two-pixel RTL of that time.

Not run here: placement, routing and sign-off, which follow in runs 026 and 027.
