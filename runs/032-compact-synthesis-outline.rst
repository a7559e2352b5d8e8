032: first synthesis of the compact layout and its outline
============================================================

The compact layout ``hoodoo_rmd_compact`` was synthesised at 889 ps from the changed copy of the RTL at one pixel a cycle, with ``RMD_PIXELS_PER_CYCLE`` = 1 taken from its design description (``make synth GRADE=hoodoo_rmd_compact``, inputs as committed in 49b5e33). The outline was taken from this netlist by the rule of the base, at the compact's planned utilisation of 65%, before the floorplan was drawn.

Size
----

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - registers
     - area of the synthesis report (um2)
     - worst slack, unplaced (ps)
   * - ``hoodoo_rmd_compact`` (changed copy, one pixel a cycle)
     - 43,266
     - 8,138
     - 11,732.2
     - -63.6

The changed copy adds the register rule of release 1.3 in the decoder, so the netlist holds 386 cells more than the released base netlist (42,880). The register count is the same.

Area after scan by unit (``make unit-area GRADE=hoodoo_rmd_compact``: each flop counted at its scan twin's LEF area, each unnamed gate given to the unit of the first register, clock gate or SRAM whose fan-in cone reaches it):

::

   unit               cells  registers   cells um2    scan um2 after scan um2   SRAM um2
   u_guided           28687       4530      3996.7       330.2        4326.9        0.0
   u_white             9852       1523      1398.2       111.0        1509.2        0.0
   u_combined_rows     1796        943       343.3        68.7         412.0     2809.0
   u_decoder           1396        435       213.8        31.7         245.5        0.0
   u_raw_lines          444        259        87.4        18.9         106.3     1404.5
   u_packer             448        199        84.1        14.5          98.6        0.0
   u_noise_table        319        246        78.7        17.9          96.6     1404.5
   unreached            274          0        23.0         0.0          23.0        0.0
   top                   46          1         2.7         0.1           2.8        0.0
   u_reset_sync           4          2         0.7         0.1           0.8        0.0
   all                43266       8138      6228.4       593.3        6821.6     5617.9
   outline at 65%: 256 rows, core 276.48 x 69.12 um, die 285.12 x 71.28 um, 20323.4 um2

Outline
-------

Standard cells after scan (6,821.6 um2) and the eight SRAMs (5,617.9 um2) over 65% give a core area of 19,138 um2. At 4:1 that is a core height of 69.17 um, which rounds to 256 rows of 0.27 um.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hoodoo_rmd`` (54%)
     - ``hoodoo_rmd_compact`` (65%)
   * - rows
     - 281
     - 256
   * - core (um)
     - 303.48 x 75.87
     - 276.48 x 69.12
   * - die (um)
     - 312.12 x 78.03
     - 285.12 x 71.28
   * - die area (um2)
     - 24,355
     - 20,323 (83.4% of the base, goal at most 20,700)
   * - planned utilisation
     - 53.9%
     - 65.1%

The 256 rows stand as the compact's setting in ``flow/layouts.json``. The plan had expected 256 or 257 rows. Two more rows (258) are the most that the goal allows, and the floorplan checks would still pass them at 64.1%. We keep the rule's figure.
