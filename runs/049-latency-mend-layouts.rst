049: every layout built again from the mended RTL
=================================================

The latency mend (runs 047 and 048) changes the RTL under every layout, so every configuration was built again from a clean build folder at commit ``3080368`` with ``make gds`` and signed off with ``make signoff SIGNOFF_ARGS=--record`` (8 threads each, two sign-offs side by side).

Decisions
---------

- The tape-out layouts, the derivative and the compact layout are new layout runs of their RTL, with their layout settings unchanged.
- The layouts of release 1.6 (``hoodoo_rmd_eco2``, ``hoodoo_rmd_1200_eco2``) are whole layout runs of the release-1.6 copy. Their start, the 1.3 layouts, changes with the tape-out layouts, and nothing in the specification's limits asks them to be a change. Their frozen tables go, and the ECO scripts of releases 1.6 and 1.7 stay in the tree, outside the build.
- The layouts of release 1.3 were first laid out whole too. Their sign-off failed ``goals`` alone, because the specification's limits of ``hoodoo_rmd_eco1`` and ``hoodoo_rmd_1200_eco1`` hold a metal-only change on the tape-out layout (``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized`` at most 0), which only a frozen comparison measures. They are metal-only changes again, made on the new tape-out layouts with new plans.

Plans of the metal-only change
------------------------------

The tape-out nets changed names with the new synthesis. ``flow/eco_taps.py`` finds them by random simulation: every register output gets the vector that the functional change's simulator gives it, the RTL signals are computed from the same registers, and every net whose vector equals a signal or its complement is listed with its loads. Each signal had one candidate of the needed polarity, and ``make tap-proof`` proved all six equal to their RTL signals on both grades:

.. code-block:: text

   prove_taps: PASS, every tap equals its RTL signal over the same registers and ports

The 1.125 GHz grade's counter reads the drop condition's complement at one AO32 pin (``_75385_/B2``). The 1.2 GHz grade's reads it at one AO32 pin (``_076928_/B2``) and through one inverter (``_076929_``), whose input moves too.

Routing of the change:

- 1.125 GHz, with the markers turned into keep-outs as release 1.3 did there: the second round kept one violation for more than 40 iterations and was stopped. With the unchanged net of each marker kept regular instead, the second round left one corner-spacing marker and the third none. ``check_eco_wiring``: 10 changed and 5 new nets, all listed.
- 1.2 GHz, first plan (every spare in decoder group 0): each round left a corner-spacing marker between ``eco1_drop_n`` and ``_040504_`` beside ``_076928_``, whose pins ``A1`` and ``B1`` that net already reaches, and the third round failed on it. The second plan took the inverter that drives ``eco1_drop_n`` from decoder group 1, east of the counter, and kept the same marker. The third swaps the AO32's symmetric inputs ``B1`` and ``B2``, so that ``_040504_`` changes pins and is routed with ``eco1_drop_n``. Its markers then moved to ``_040504_`` against held neighbours (``_040506_``, ``_040505_``, ``_039410_``, ``_006343_``), and with the rounds raised from three to five the last two rounds each left one corner-spacing marker, ``_006343_`` against ``_040504_`` on M2 at (81.97, 69.21). Each round's first scratch route also spends about 20 minutes on four end-of-line violations between the tapped ``_040526_`` and a held net at one of its far pins, which the next round clears. A fourth try of the third plan with keep-outs in place of regular neighbours kept four violations through more than 20 iterations of its second round and was stopped. The plan committed is the third, with regular neighbours.

.. code-block:: text

   eco_markers: Corner Spacing between _006343_ _040504_ on M2 at (81.9680, 69.2100) - (81.9850, 69.2280)
   eco_markers: 1 markers on changed nets in 16 reports
   make: *** [flow/eco.mk:57: build/hoodoo_rmd_1200_eco1/flow/6_final.def] Error 1

Sign-off
--------

The verdict lines, as printed:

.. code-block:: text

   SIGNOFF PASS hoodoo_rmd: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hoodoo_rmd_1200: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hoodoo_rmd_eco1: 31 passed; not applicable: antenna, levels, record
   hoodoo_rmd_1200_eco1: not built (the change's routing fails), no sign-off run
   SIGNOFF PASS hoodoo_rmd_eco2: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hoodoo_rmd_1200_eco2: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hoodoo_rmd_x2: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hoodoo_rmd_compact: 30 passed; not applicable: frozen, antenna, levels, record

The project's checks passed on every layout but ``released-def``, which compared the new DEFs with the hashes of release 1.7 and failed as expected. ``flow/released.json`` now holds the hashes below.

========================  =================  ================  ===============  ==================  ========
layout                    setup SS / FF, ps  hold SS / FF, ps  skew, port skew  workload power, mW  DEF
========================  =================  ================  ===============  ==================  ========
``hoodoo_rmd``            +35.8 / +349.1     +20.7 / +6.1      23.7, 12.4       28.68               1bf338f2
``hoodoo_rmd_1200``       +14.1 / +288.1     +14.5 / +5.0      24.8, 13.4       30.80               8ae8c88e
``hoodoo_rmd_eco1``       +35.8 / +349.1     +20.7 / +6.1      23.7, 12.4       28.68               9139c4ef
``hoodoo_rmd_eco2``       +21.7 / +350.4     +16.2 / +4.6      22.9, 11.9       28.78               c4c685c7
``hoodoo_rmd_1200_eco2``  +18.7 / +329.9     +18.5 / +3.5      24.9, 13.9       31.64               1dfdc8c4
``hoodoo_rmd_x2``         +24.1 / +323.1     +18.3 / +5.3      27.8, 16.3       49.73               bbe4f84a
``hoodoo_rmd_compact``    +21.1 / +374.7     +17.6 / +6.5      19.4, 11.5       28.71               eb2e4676
========================  =================  ================  ===============  ==================  ========

Every layout measures 987 pixels per thousand cycles (1,975 for the derivative), 32 and 36 cycles of workload latency (35 and 34), and at most 35 cycles with source pauses. The control mutants caught fall from 17 to 14 of 20 at one pixel a cycle (20 of 20 at two). Synthesis removes the window bits that the white lane no longer reads, so 1,076 registers are sliced (1,129 in the derivative), and the block has 82 clock gates, one more than before. ``make parent-timing`` on ``hoodoo_rmd``, ``hoodoo_rmd_x2`` and ``hoodoo_rmd_compact``: every endpoint more than 1 ps from sign-off is a port path, and hold at FF is +6.08, +5.32 and +6.54 ps, flat and stitched. The derivative's output pins stand one pitch (0.432 um) west of release 1.4's, because its packer sits in the middle of the guided channel, which follows the units' synthesised area.

Not checked here
----------------

- ``hoodoo_rmd_1200_eco1`` is not built or signed off, and stays in ``signoff/pending``.
- No release run from a clean clone was made, so the DEF hashes above come from one build each.
- ``make parent-timing`` was not run on ``hoodoo_rmd_1200`` or on the layouts of releases 1.3 and 1.6.
- Hold at FF is +3.5 ps in ``hoodoo_rmd_1200_eco2``, the thinnest of the layouts.
