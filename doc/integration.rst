Hoodoo-RMD integration
======================

Hoodoo-RMD (``hoodoo_rmd``) is a flat ASAP7 hard block of the main-camera ISP with one clock, ``clk``, and eight ``fakeram_256x64`` SRAMs in one row across its middle. These notes are for the team that places it in the ISP. The block is handed over as an abstract LEF, SS, TT and FF timing models, a GDS, the routed netlist, its SPEF, its port nets as a parent's SPEF and the constraints of both modes, all written by ``make views`` from the routed database.

The block comes in two speed grades, built from the same RTL and checkout into the same outline, pins, SRAM places and grid. Each grade is its own layout, with its own views. The derivative at two pixels a cycle and the compact layout have outlines of their own and sections of their own below.

=====================  ================  ====================  =====================  ======================================
grade                  ``func`` clock    ``scan_shift`` clock  views                  built with
=====================  ================  ====================  =====================  ======================================
``hoodoo_rmd``         889 ps            5 ns                  ``hoodoo_rmd*``        ``make views``
``hoodoo_rmd_1200``    833 ps            5 ns                  ``hoodoo_rmd_1200*``   ``make views GRADE=hoodoo_rmd_1200``
=====================  ================  ====================  =====================  ======================================

The cell is ``hoodoo_rmd`` in both, so the ISP's netlist takes either grade. The Liberty libraries are named after the grade and corner (``hoodoo_rmd_1200_ss``, say). The grades differ in their clock tree and timing, so the parent times and balances its tree against the views of the grade it uses.

Unless a figure names another source, it comes from the layouts of sign-off run 049 (both grades) through ``make views``, that is, from the views under ``build/flow/views/`` and ``build/hoodoo_rmd_1200/flow/views/`` and the logs of the sessions that wrote them (``views_ss.log``, ``views_tt.log`` and ``views_ff.log`` in their ``work`` folders).

Outline and placement
---------------------

The outline is 4:1 with the long edges north and south. The input stream enters on the north edge at the west end, the output stream leaves on the south edge at the east end, ``clk`` sits in the middle of the north edge, and the scan and reset pins are on the west edge. The core is inset 4.32 um from the east and west edges and 1.08 um from the north and south edges.

The LEF gives no ``SYMMETRY``, so the block is placed at R0. A mirrored block would put the pins on other edges, and it has not been tried.

We place the origin on a 0.432 um grid in x and a 2.16 um grid in y, as we do for the SRAMs inside the block. On that grid the block's rows (0.27 um), sites (0.054 um) and M4 and M5 tracks (0.048 um) fall on the parent's, provided the parent keeps the platform's track offsets, and every pin stays on a track.

Pins
----

The tables below are generated from the abstract LEF by ``flow/finish_views.py`` and included from ``doc/integration_pins.rst``. Positions are the centres of the pin shapes, measured from the block's origin (x on the north and south edges, y on the west edge). Signal pins are 0.024 um wide and reach 0.084 um into the outline.

.. include:: integration_pins.rst

The inputs were timed with a ``BUFx4_ASAP7_75t_L`` driving each, and the outputs with a load of 4 fF. The models give each pin's capacitance. At SS ``clk`` takes 8.30 fF and ``scan_en`` 16.73 fF in ``hoodoo_rmd``, against 6.69 fF and 6.44 fF in ``hoodoo_rmd_1200``. The other inputs take 0.62 to 0.84 fF and the outputs 0.10 to 0.35 fF, but ``scan_out[7]`` of ``hoodoo_rmd``, which takes 1.28 fF. The outputs' limit is 184.3 fF (92.2 fF on ``out_data[28]``, ``[29]`` and ``[31]``). At FF ``clk`` takes 8.76 fF and ``scan_en`` 17.05 fF in ``hoodoo_rmd``, and 7.15 fF and 6.69 fF in ``hoodoo_rmd_1200`` (models of run 049).

Supply and grid
---------------

``VDD`` and ``VSS`` are the block's only supplies, at 0.63 V at SS. The pins of each are vertical M9 straps (the supply rows above), with the ``VSS`` strap 3.2 um west of its ``VDD`` strap in each pair. They stop short of the north and south edges.

Below M9 the block has a separate grid: M1 and M2 rails on the rows, M5 and M6 straps at a pitch of 5.4 um (M5 at 2.16 um over the SRAMs), M7 straps at 21.6 um, and four M8 straps a rail, which join the M9 pins across the whole width. The M8 straps are listed among the obstructions.

The parent joins the pins on M9. Its M9 straps of the same width, pitch and order can run across the block on top of the pins, which needs the block's origin placed so that the parent's straps land on the centres in the supply rows. Vias from the Pad layer down onto the pins serve as well. Nothing of the parent may join the block's supplies below M9.

Routing over the block and keep-outs
------------------------------------

- M1 to M7 are blocked over the whole outline. The block routes its signals on M2 to M7 and its clock on M4 to M7.
- M8 is blocked only over the block's eight straps. The parent may route M8 in the gaps between them.
- M9 is free but for the supply pins. The parent may route M9 between them and run its own M9 straps over them.

The block's SPEF and models were extracted with nothing above M7 but the block's straps. A parent wire on M8 over the block couples to the block's M7 wires, which neither view then covers, so we keep critical and fast-switching parent nets off the block where we can.

The block itself needs no keep-out outside its outline. Its pins are on M4 and M5, above the layers of the parent's cells, and it holds its taps and end caps. We suggest a placement halo of 1.08 um (four rows) around it, the halo that the block gives its SRAMs, so that the parent's rows end with their end caps clear of the edge and its port buffers find room near the pins. The halo has not been tried at the parent.

Clock
-----

``clk`` enters on M5 in the middle of the north edge and drives one tree, built with the SRAM clock gates taken off it. Each SRAM is clocked through its own gate (ICGx8DC, beside its clock pin), which passes an edge only in the SRAM's access cycles. Each gate is then hung on the register tree above the registers' leaves, so that the SRAM's inputs keep their hold. In run 049 their worst hold slack at FF is 16.8 ps in ``hoodoo_rmd`` and 5.0 ps in ``hoodoo_rmd_1200`` (``make sram-report``). The number of buffer levels between a gate and the leaves was not counted again for run 049. The block has 82 clock gates. 97.2% of the flops (7,961 of 8,188) sit behind its 74 stage gates, and each of the other eight clocks one SRAM (project checks on both grades' layouts of run 049, the 15 spare flops left out).

==========================================  ===============  ===============  ===============  ======
figure                                      SS               TT               FF               source
==========================================  ===============  ===============  ===============  ======
``hoodoo_rmd``, 889 ps
-----------------------------------------------------------------------------------------------------
rising edge at the registers, least         208.5 ps         157.5 ps         128.7 ps         logs
rising edge at the registers, mean          220.9 ps         166.8 ps         136.7 ps         logs
rising edge at the registers, most          232.3 ps         175.6 ps         144.3 ps         logs
``min_clock_tree_path``, rise, 0 ps slew    126.0 ps         93.3 ps          74.7 ps          models
``max_clock_tree_path``, rise, 0 ps slew    238.2 ps         179.8 ps         147.8 ps         models
``minimum_period``                          853.6 ps         612.0 ps         496.2 ps         models
``hoodoo_rmd_1200``, 833 ps
-----------------------------------------------------------------------------------------------------
rising edge at the registers, least         207.8 ps         156.1 ps         127.5 ps         logs
rising edge at the registers, mean          219.1 ps         165.9 ps         135.9 ps         logs
rising edge at the registers, most          232.5 ps         177.8 ps         147.2 ps         logs
``min_clock_tree_path``, rise, 0 ps slew    146.8 ps         109.2 ps         88.0 ps          models
``max_clock_tree_path``, rise, 0 ps slew    267.7 ps         200.3 ps         163.2 ps         models
``minimum_period``                          819.1 ps         585.5 ps         462.3 ps         models
==========================================  ===============  ===============  ===============  ======

The arrivals are taken midway between early and late at each register, with an ideal edge at the ``clk`` pin. Their spread is the skew between registers before the derates split early from late, 23.8 ps at SS in ``hoodoo_rmd`` and 24.7 ps in ``hoodoo_rmd_1200`` (run 049). The models give the insertion delay on ``clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path``, in tables over the slew at the pin, for the parent's tree builder to balance against. The 1.2 GHz grade's registers are clocked 1.8 ps earlier at SS than the 1.125 GHz grade's. A parent that keeps the balance of one grade and takes the other misses the port budgets below by that much.

The port budgets count from the mean arrival at the block's registers, not from the ``clk`` pin (the constraints take it with ``at_mean_arrival``). The parent must therefore clock its registers on the port paths at the block's mean arrival. An input must arrive within its budget after that edge and not before it, and an output gives the parent its budget up to the next edge.

=============================================  ==========  ======================  =====
ports                                          mode        max                     min
=============================================  ==========  ======================  =====
``in_valid``, ``in_data``, ``out_ready``       func        330 ps input delay      0
``in_ready``, ``out_valid``, ``out_data``      func        350 ps output delay     0
``scan_en``, ``scan_in``                       func        20% of the period       0
                                                           input delay
``scan_out``                                   func        20% of the period       0
                                                           output delay
``scan_en``, ``scan_in``, ``scan_out``         scan_shift  1,000 ps                0
stream ports                                   scan_shift  1,000 ps                0
``rst_n``                                      both        one ``func`` period     none
                                                           from the pin
                                                           (``set_max_delay``)
=============================================  ==========  ======================  =====

The timing models are written from the ``func`` constraints without their driving cells, one corner to a session. Their setup and hold arcs carry the block's derates (5% on cells and nets, 10% either way on the SRAMs), while their clock-to-output arcs are nominal. The parent therefore derates the block's instance as it derates every cell, on cell delays, and leaves its checks underated, since cell-delay derates do not touch checks. Of the clock uncertainty, only the 27 ps for setup appears, in ``minimum_period``. ``scan_en`` is held at 0 in ``func``, so it has no arc in either model. Its paths are timed in the block's ``scan_shift`` mode, as the section on scan below gives. ``rst_n`` has a setup arc and no hold arc. The parent's sign-off times the block by these models as given, so it sees no path inside the block and does not compare the budgets above with those of the parent.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-flop synchroniser and one more register inside the block, so the parent may drive it from any domain. The clock must run while it is low, and every assertion must last at least four rising edges of ``clk``. The ports close from the third edge, the logic is reset from the fourth, and ``in_ready`` rises within 8 cycles after ``rst_n`` is first seen high. The noise tables are SRAM contents and survive a reset, so the parent's software loads them once after power-up. The interface note (Reset) gives the sequence edge by edge.

Scan
----

The block has full scan in 12 chains, ``scan_in[k]`` to ``scan_out[k]``, with ``scan_en`` active high. ``scan_en`` is high for the whole shift, at up to 200 MHz, and low for capture, which runs at the functional clock. It also opens every clock gate (their test enable).

The two modes time ``scan_en`` differently. In ``func`` it is held at 0 by case analysis. In ``scan_shift`` it has no case analysis and is timed from its port, with its 1,000 ps budget, through its buffer tree to the scan enable of every scan flop and the test enable of every clock gate, at the 5 ns shift clock. Both legs of every scan flop's multiplexer are timed there. The tester must therefore change ``scan_en`` at least one shift period (5 ns, the 1,000 ps budget included) before the next clock edge, the capture edge included. ``make scan-enable-report`` gives the worst of these paths from the sign-off layout. In run 049 they keep at least 3,352.9 ps of setup at SS and 47.9 ps of hold at FF in ``hoodoo_rmd``, and 3,337.8 ps and 52.0 ps in ``hoodoo_rmd_1200``. The SRAMs are not on the chains. The scan cell has only an inverted output, so a chain of odd length returns its input inverted.

=========  ======  ======================
chains     flops   ``scan_out`` against
                   ``scan_in``
=========  ======  ======================
0 to 3     683     inverted
4 to 11    682     the same
=========  ======  ======================

A bit taken in at one rising edge appears on ``scan_out`` after the chain's length less one further edges. Together the chains hold all flops of the block but the 15 spare flops (see Spare cells). The lengths and inversions were traced on the routed netlists of run 049 (both grades) by the project scan shift check, which then shifted a random pattern through each chain at 200 MHz with ``rst_n`` high and passed.

Power and IR drop
-----------------

At the workload of the bench (``test=workload``) in ``func`` at SS, the 1.125 GHz grade takes 28.7 mW, of which 8.4 mW is in the SRAMs and 1.7 mW is leakage. The 1.2 GHz grade takes 30.8 mW, of which 8.9 mW is in the SRAMs and 1.7 mW is leakage (sign-off run 049 of both grades). Each SRAM is clocked only in its access cycles, which were 25% to 41% of the workload's cycles, and the SRAM Liberty charges its clock energy only on the edges at its clock pin. The SRAMs' power is that of their Liberty alone.

The sign-off run adds each SRAM's full-rate draw (``power.macro_mw``), 3 mW at 1.125 GHz as the specification gives it and 3.2 mW at 1.2 GHz, the same energy a cycle, so that IR drop is judged at or above that condition. Its ``power_mw`` therefore holds 24 mW or 25.6 mW that the workload does not draw, and the goal ``workload_power_mw`` takes them out again to give the workload's own power above. Plan the parent's supply for the larger figure where the SRAMs may run at full rate.

=====================  ==============  ===============  ================  ===============
grade                  workload power  ``power_mw``     supply current    IR drop, worse
                                                                          rail
=====================  ==============  ===============  ================  ===============
``hoodoo_rmd``         28.7 mW         52.7 mW          about 84 mA       1.35% (8.5 mV)
``hoodoo_rmd_1200``    30.8 mW         56.4 mW          about 90 mA       1.44% (9.1 mV)
=====================  ==============  ===============  ================  ===============

The table gives sign-off run 049, with the supply current taken as ``power_mw`` at 0.63 V. The worse rail is ``VDD`` in both grades, with 1.27% on ``VSS`` in ``hoodoo_rmd`` and 1.23% in ``hoodoo_rmd_1200``. The limit on the static drop is the specification's 3%. That limit covers only the grid of the block. The drop is computed with ideal supplies on the M9 pin shapes of each rail, so it starts at the pins. The drop of the parent's grid, from its bumps to the block's pins, comes on top of it, and the cells see the sum. Whatever limit the ISP sets from bumps to cells, the drop inside the block is taken out of it, and the parent's grid may lose only the rest up to the pins under the block.

SRAM view
---------

``fakeram_256x64`` has a typical Liberty view only. The block uses it at SS and at FF under the wider SRAM derates given under Clock, and each path through an SRAM is an estimate. No port arc of either model passes an SRAM. The SRAM paths inside the block are covered only by ``minimum_period``. Each model says so in its ``comment`` attribute, and a port whose arcs passed an SRAM would carry a comment saying so. The kit has no layout for the SRAM, so the GDS holds the eight SRAMs as empty black boxes, and the parent's sign-off needs a ``fakeram_256x64`` macro entry of its own as well as the block's.

Sliced registers
----------------

``flow/slices.py`` is part of the block's build. It places the window, weight and accumulator registers of both datapaths in bit-ordered columns beside the SRAMs that feed them, after the flops are swapped to scan cells and before global placement.

=====================  =====  ====================  ======  =====  ======
register               bits   rows beside           bits    side   placed
                       a row                        a
                                                    column
=====================  =====  ====================  ======  =====  ======
``u_white.window_q``   72     RAW0, RAW1, RAW1      24      pins   168
``u_white.weight_q``   24     RAW0, RAW1            24      pins   48
``u_white.acc_q``      63     RAW0                  21      pins   63
``u_guided.window_q``  144    C0, C1, C2, C3, C0    64      pins   704
``u_guided.weight_q``  24     C1, C2, C1, C2, C1    24      back   64
``u_guided.acc_q``     29     C1                    29      back   29
=====================  =====  ====================  ======  =====  ======

The script finds each register's flops by name in the DEF after the scan swap and reads the bits by index. Each run of ``bits a row`` bits stands beside the SRAM listed for it and is cut into columns. The first column stands 1.08 um off the SRAM's pin edge (or its back), and each further column one pitch farther out, the pitch being the widest scan flop and two sites. A bit sits in the placement row of the SRAM data pin that carries it, so that its wire from ``rd_out`` runs along the row. In ``u_white.window_q`` the 12-bit pixels lie in 16-bit fields of the SRAM word. A column that meets a tap, an end cap or an SRAM keep-out moves away from the SRAM a site at a time, and the script stops if it has to move by more than four pitches. The flops are placed FIXED, and their slots are written to ``build/flow/slices.json``, against which the sliced-register check holds each one within a site of its slot after routing. Bits that synthesis removed leave their slots empty. The layouts of run 049 place 1,076 flops in 33 columns at one pixel a cycle (the ``placed`` column above) and 1,129 in 36 columns in the derivative (the slices step of ``make final``), and the check found none off its slot in any layout. The floorplan sizes the channels between the SRAMs from the column counts, and a register whose width no longer fits its rows stops the script.

Spare cells
-----------

The block holds 15 groups of spare cells, so that a functional fix after tape-out (a wrong constant, a missing gate in a control path) can be made in metal alone. The place stage adds them after global placement and after the scan chains are stitched, and legalisation places them with the other cells, so they are not fixed. The groups follow the data flow. Each unit's placed cells are cut by x into one slice for each group, and a group stands beside the logic in the middle of its slice, so a unit has the most groups where its logic is densest. The positions below are the groups' centres in the layouts of sign-off run 049, as the spare report gave them. They follow each grade's placement. Both placements put the packer's logic near the middle of the block, at x of about 166 um in ``hoodoo_rmd`` and 137 um in ``hoodoo_rmd_1200``, rather than at the east end over the output pins, and its two groups went with it.

==============  ======  =============================  =============================
unit            groups  x in ``hoodoo_rmd`` (um)       x in ``hoodoo_rmd_1200`` (um)
==============  ======  =============================  =============================
``u_decoder``   2       70, 104                        60, 90
``u_white``     3       39, 56, 69                     37, 55, 69
``u_guided``    8       138, 162, 175, 197, 210, 223,  138, 162, 174, 200, 226, 239,
                        242, 272                       249, 278
``u_packer``    2       163, 169                       133, 141
==============  ======  =============================  =============================

Every group holds the same mix of LVT cells, 21 spares in all:

=========================  =====
cell                       count
=========================  =====
``INVx2_ASAP7_75t_L``      4
``BUFx2_ASAP7_75t_L``      2
``NAND2x1_ASAP7_75t_L``    4
``NOR2x1_ASAP7_75t_L``     4
``AOI21x1_ASAP7_75t_L``    2
``OAI21x1_ASAP7_75t_L``    2
``AOI22x1_ASAP7_75t_L``    1
``OAI22x1_ASAP7_75t_L``    1
``DFFHQNx1_ASAP7_75t_L``   1
=========================  =====

That makes 315 spares, 15 of them flops, and 105 ``TIELOx1_ASAP7_75t_L`` tie cells, about 37 um2 together. Every spare input is tied low to a tie cell of its own group, and no tie cell takes more than eight input pins. The outputs are left open. The spare flop takes ``clk`` from the ungated tree and has only D tied, so a fix can use it without a new clock wire. It is a plain flop and on no scan chain, so the chains hold every flop of the block but these 15.

The spares are named ``spare_<unit>_<group>_<kind>_<n>`` (``spare_guided_3_nand2_1``, say), their tie cells ``spare_<unit>_<group>_tie_<n>`` and the tie nets ``spare_<unit>_<group>_low_<n>``, so ``spare_*`` finds all of them. The spares, their tie cells and the tie nets carry dont_touch through repair, hold repair, the clock tree and routing. The flops get it once the tree is built, because OpenROAD's tree builder stops on a register under dont_touch. ``make spare-report`` prints each group's count by kind and its place from the final DEF, and fails if a group is missing or a spare input is off its tie cell.

A metal-only change uses them as follows:

- The fix is made in the RTL and synthesised again, and its new gates are mapped onto spares near the logic they join, from nets of the tape-out netlist that are proved equal to RTL signals.
- For each spare taken, its pins leave the tie net and join the logic on the routing layers. The tie cell stays. No cell is added, removed, moved or resized, fill included, so the base layers are unchanged.
- Only the changed nets are routed, in a scratch session in which every other net is held as special wiring, and their wiring is spliced into the tape-out DEF.
- The patched layout is signed off with the new netlist as ``files.synth``, so that ``equiv`` and ``rtl`` compare it with the changed RTL, and with a ``[frozen]`` table against the tape-out database. Since the spares keep their places and sizes, that table needs no ``except`` entry.

Release 1.3 is such a change, described in the next section.

Metal-only change of release 1.3
--------------------------------

Release 1.3 counts a register word to an unused address (5 to 15) as an unexpected word in the status word, which releases 1.0 to 1.2 ignore without counting (interface note, "Registers"). It is made in metal alone on both grades' tape-out layouts. Nothing changes at the pins, and nothing else changes at the ports. The layouts that carry it are their own configurations:

========================  ============================  =====================================  =========================
layout                    tape-out database             sign-off configuration                 views
========================  ============================  =====================================  =========================
``hoodoo_rmd_eco1``       ``hoodoo_rmd`` (889 ps)       ``signoff/hoodoo_rmd_eco1.toml``       ``hoodoo_rmd_eco1*``
``hoodoo_rmd_1200_eco1``  ``hoodoo_rmd_1200`` (833 ps)  ``signoff/hoodoo_rmd_1200_eco1.toml``  ``hoodoo_rmd_1200_eco1*``
========================  ============================  =====================================  =========================

A parent that takes release 1.3 uses these views in place of its grade's. The cell is still ``hoodoo_rmd`` and the pin table is the grade's. ``make signoff GRADE=hoodoo_rmd_eco1`` (or ``hoodoo_rmd_1200_eco1``) builds the grade's tape-out database if needed, applies the change and signs it off, and ``make views`` with the same grade writes the change's views under ``build/<name>/flow/views/``.

The tape-out layouts carry the latency mend, so their base layers differ from those of releases 1.2 to 1.7, and so do these changes. A chip whose base layers came from an earlier tape-out layout takes the metal-only change of release 1.3 from commit ``f7102f5``, without the latency mend.

Each grade's change is a plan in ``eco/`` (the nets it taps, the spares it takes and the pins it moves), which ``flow/eco_edit.py`` and ``flow/eco_route.py`` apply:

- The tape-out DEF is checked against the hash that the plan records before anything else runs.
- ``flow/eco_taps.py`` finds the tape-out nets whose random-simulation vectors equal those of the RTL signals, computed from the same registers. The tapped nets carry the register word taken, address bits 27 and 26 and the complements of bits 25 and 24. The last tap is the complement of the decoder's drop condition ahead of the count's saturation in the 1.125 GHz grade, and the complement of one of its terms in the 1.2 GHz grade, the drop of a control word while a header is pending (``pending_drop``). ``tests/prove_taps.py`` proves each equal to its RTL signal over the same registers and ports.
- The new term is ``register_take & (a3 | a2 & (a1 | a0))``. It joins the last tap through a NAND2, an AOI21, an inverter and an OAI21, and a second inverter gives the complement. In the 1.125 GHz grade the counter reads that complement at one AO32 pin. In the 1.2 GHz grade it replaces the complement of ``pending_drop`` at pin ``C`` of the OA211 that forms the complement of the drop condition, so the counter's cells and wiring stay as they are.
- The changed nets are routed in a scratch session from the DEF in which every other net is special wiring, and their wiring is spliced into the tape-out DEF. The router's check of the spliced DEF, with every net regular, then looks at the box of each changed net. The scratch session does not see every rule against special wiring, so a marker on a changed net starts another round, five at most, in which the unchanged net of each marker stays regular, with its wiring, and the scratch session fails if the router changes it. Turning each marker into a keep-out instead left the 1.125 GHz grade's second round with one violation for more than 40 iterations. In the 1.2 GHz grade, plans that moved pins of the counter's AO32 left a corner-spacing marker against a held net beside it after five rounds, which sign-off's ``routing`` check also reports (runs 049 and 050). The pin moved there now is the OA211's, 15 um nearer the spares, and the third round leaves no marker (run 050).
- ``tests/check_eco_wiring.py`` then compares the two DEFs net by net. Only the listed nets differ, and no clock net.

Every spare taken is in decoder group 0, beside the decoder's control logic, which leaves 16 spares there and 310 in all. ``make eco-spares`` prints the spares by kind from the final DEF, and ``make eco-wiring`` the nets that changed.

Layouts of release 1.6
----------------------

Release 1.6 adds register 5 (``signature``) and, after the status word of a stripe that sets it, a signature word of kind 5 whose ``[15:0]`` is a CRC-16 of the stripe's pixel words (interface note, "Stripe signature"). A neighbour that takes a stripe with the bit clear sees the output of release 1.3 word for word. Releases 1.6 and 1.7 made it as a change on every layer of the 1.3 layouts. The latency mend changes the RTL under every layout, so each layout that carries it is now a whole layout run of the base RTL with the patches of ``eco/`` applied to a copy (``make eco2-source``), in its grade's outline, pins, grid, floorplan and layout settings:

========================  =========  =====================================  =========================
layout                    ``func``   sign-off configuration                 views
========================  =========  =====================================  =========================
``hoodoo_rmd_eco2``       889 ps     ``signoff/hoodoo_rmd_eco2.toml``       ``hoodoo_rmd_eco2*``
``hoodoo_rmd_1200_eco2``  833 ps     ``signoff/hoodoo_rmd_1200_eco2.toml``  ``hoodoo_rmd_1200_eco2*``
========================  =========  =====================================  =========================

``make signoff GRADE=hoodoo_rmd_eco2`` (or ``hoodoo_rmd_1200_eco2``) builds the layout from a clean checkout and signs it off, and ``make views`` with the same grade writes its views. The cell is still ``hoodoo_rmd``, and the pin table is the grade's. The ECO scripts of releases 1.6 and 1.7 (``flow/eco2*``) stay in the tree, outside the build, and run at commit ``f7102f5``.

In the release-1.6 layouts the CRC's 16 flops sit behind a clock gate of their own, ``u_packer.u_crc_gate``, which the clock tree builder places and balances like every other stage gate. ``out_data[28]`` is no longer constant there. A reset can drop a signature word whose status word has already left.

Derivative at two pixels a cycle
--------------------------------

``hoodoo_rmd_x2`` is the block at two pixels a cycle, for a sensor that sends the raw stream at its full rate. It has the function of release 1.3, the register rule included, the same ports, clock, modes, port budgets and supplies, and an outline of its own, 10% longer and taller, for a longer strip between the same neighbours. The cell is still ``hoodoo_rmd``, so the ISP's netlist takes either the base block or the derivative, and a parent takes one of them, never both. Its views are named ``hoodoo_rmd_x2*``, and ``make views GRADE=hoodoo_rmd_x2`` writes them under ``build/hoodoo_rmd_x2/flow/views/``. The figures below are from sign-off run 049 and its views.

- The stream runs at up to two pixels a cycle in both directions: the raw stream accepts a pixel pair in every cycle and the Bayer stream sends one. The interface note gives both values of the sizing parameter, and the bench measured 1,975 pixels per thousand cycles and a latency of 35 cycles in mid-row and 34 at a row end (run 049).
- The outline is 343.44 x 85.86 um (29,487.8 um2), with the core inset 4.32 um east and west and 1.08 um north and south, as in the base. It is not the base block's slot. The derivative's locked limits hold it as the die goal of 29,480 to 29,495 um2, sized by the rule of release 1.0 from the first synthesis at two pixels a cycle (run 025).
- The pins keep their edges. The input stream sits at the west end of the north edge and ``clk`` near the middle of it (171.95 um), as in the base. The output stream sits on the south edge under the guided lanes' channel (233.72 to 247.98 um), and not at the east end. Scan and reset stay on the west edge, spread over the taller core. The pin table is generated from the derivative's LEF, and it is included below.
- The grid has the base's layers, widths and pitches over the longer outline, with the supply pins on M9 and the same routing keep-outs.

.. include:: integration_pins_x2.rst

==========================================  ===============  ===============  ===============
``hoodoo_rmd_x2``, 889 ps                   SS               TT               FF
==========================================  ===============  ===============  ===============
rising edge at the registers, least         240.6 ps         183.0 ps         149.0 ps
rising edge at the registers, mean          252.0 ps         191.5 ps         157.3 ps
rising edge at the registers, most          268.3 ps         203.9 ps         169.4 ps
``min_clock_tree_path``, rise, 0 ps slew    151.5 ps         113.7 ps         92.0 ps
``max_clock_tree_path``, rise, 0 ps slew    274.4 ps         208.6 ps         173.3 ps
``minimum_period``                          865.8 ps         622.8 ps         495.9 ps
==========================================  ===============  ===============  ===============

The arrivals come from the logs of the sessions that wrote the views, and the rest from the models. The tree drives 10,561 registers (the 21 spare flops among them) and eight SRAM gates, about 29% more sinks than the base, over the longer die. The mean arrival at SS is 252.0 ps, 31.1 ps later than in the base block, so a parent that changes from one to the other rebalances its tree against the views of the one it takes. The port budgets are those of the base (330 ps in and 350 ps out in ``func``, 20% of the period for scan in ``func`` and 1,000 ps in ``scan_shift``), counted from the mean arrival as above, and the models carry them in the same way.

The scan chains hold 878 or 879 flops each (10,540 in all). The 21 spare flops stay off the chains.

=====================  ==============  ===============  ================  ===============
layout                 workload power  ``power_mw``     supply current    IR drop, worse
                                                                          rail
=====================  ==============  ===============  ================  ===============
``hoodoo_rmd_x2``      49.7 mW         73.7 mW          about 117 mA      1.64% (10.3 mV)
=====================  ==============  ===============  ================  ===============

The workload takes 49.7 mW at SS, of which 15.4 mW is in the SRAMs and 2.3 mW is leakage. Every SRAM is accessed about twice as often a cycle as in the base, 49% to 80% of the workload's cycles, so their clock gates save less. As in the base, sign-off adds 3 mW a SRAM for the IR drop check, and ``power_mw`` holds those 24 mW. The project goal on the workload power is 65 mW, release 1.1's 29.8 pJ a pixel at 1,939 pixels per thousand cycles. The drop inside the block is 1.64% on ``VDD`` and 1.52% on ``VSS``, within the specification's 3%, and the parent's share of the limit shrinks by as much.

Timed flat in a test parent from its netlist and SPEF, with the port nets joined, the derivative reads the slack of its own sign-off between registers within 1 ps (0.06 ps on its ten worst setup endpoints), and hold at FF stays +5.32 ps in both modes. Its models give every port path within 1.0 ps of the flat parent but ``rst_n``, whose arc is not the block's bound (run 049, "Timing the block in a parent").

The derivative has 21 spare groups of 21 cells, 441 spares in 70,092 placed cells (two in the decoder, three in the white lane, 14 in the guided lanes and two in the packer), about the base's share of 315 in 47,188 (spare report of run 049).

Compact layout
--------------

``hoodoo_rmd_compact`` is the 1.125 GHz block in a smaller outline, for a chip that gives the block at most 20,700 um2 of the same strip. It has the function of release 1.3, the register rule included, at one pixel a cycle, and the same ports, clock, modes, port budgets and supplies as the base. The cell is still ``hoodoo_rmd``, so a parent takes one of the base block, the derivative and the compact layout, never two. Its views are named ``hoodoo_rmd_compact*``, and ``make views GRADE=hoodoo_rmd_compact`` writes them under ``build/hoodoo_rmd_compact/flow/views/``. The figures below are from sign-off run 049 and its views.

- The outline is 285.12 x 71.28 um (20,323 um2), 83% of the base's die, with the core inset 4.32 um east and west and 1.08 um north and south, as in the base. It was sized by the rule of release 1.0 from the first synthesis, at 65% starting utilisation in place of 54% (run 032).
- The pins keep their edges. The input stream sits at the west end of the north edge (4.76 to 19.02 um) and ``clk`` in the middle of it (142.57 um). The output stream sits at the east end of the south edge (266.12 to 280.38 um). Scan and reset stay on the west edge, spread over the lower core. The pin table is generated from the compact layout's LEF, and it is included below.
- The SRAMs keep their order, orientation and pin edges in one row across the middle, at 15.12 um. The channels between them are narrower (run 033).
- The grid has the base's layers, widths and pitches. Over the lower outline the M8 straps at 21.6 um give three straps on ``VDD`` and four on ``VSS``, against four on each in the base. The M9 supply pins keep the base's width, pitch and order over the shorter width. The SRAMs are crossed by the same M8 straps as in the base.

.. include:: integration_pins_compact.rst

==========================================  ===============  ===============  ===============
``hoodoo_rmd_compact``, 889 ps              SS               TT               FF
==========================================  ===============  ===============  ===============
rising edge at the registers, least         216.0 ps         163.1 ps         131.4 ps
rising edge at the registers, mean          223.9 ps         170.3 ps         140.1 ps
rising edge at the registers, most          235.4 ps         179.2 ps         148.4 ps
``min_clock_tree_path``, rise, 0 ps slew    121.7 ps         90.1 ps          72.1 ps
``max_clock_tree_path``, rise, 0 ps slew    242.3 ps         183.2 ps         151.2 ps
``minimum_period``                          868.3 ps         626.8 ps         514.2 ps
==========================================  ===============  ===============  ===============

The arrivals come from the logs of the sessions that wrote the views, and the rest from the models. The tree drives 8,203 registers (the 15 spare flops among them) and eight SRAM gates over a shorter die. The mean arrival at SS is 223.9 ps, 3.0 ps later than in the base block. A parent that changes from one layout to another rebalances its tree against the views of the one it takes. The port budgets are those of the base (330 ps in and 350 ps out in ``func``, 20% of the period for scan in ``func`` and 1,000 ps in ``scan_shift``), counted from the mean arrival as above, and the models carry them in the same way. The port registers' arrivals spread by 11.5 ps at SS, against 12.4 ps in the base (sign-off run 049).

The scan chains hold 682 or 683 flops each, as in the base. The 15 spare flops stay off the chains.

=========================  ==============  ===============  ================  ===============
layout                     workload power  ``power_mw``     supply current    IR drop, worse
                                                                              rail
=========================  ==============  ===============  ================  ===============
``hoodoo_rmd_compact``     28.7 mW         52.7 mW          about 84 mA       1.73% (10.9 mV)
=========================  ==============  ===============  ================  ===============

The workload takes 28.7 mW at SS, of which 8.4 mW is in the SRAMs and 1.8 mW is leakage. As in the base, sign-off adds 3 mW a SRAM for the IR drop check, and ``power_mw`` holds those 24 mW. The drop inside the block is 1.73% on ``VDD`` and 1.19% on ``VSS``, 0.37 point above the base's on ``VDD`` and 0.08 below it on ``VSS``. The worst ``VDD`` point is a clock buffer near the east end (x of 258 um), not an SRAM as in the base, and the parent's share of the limit shrinks by as much.

Timed flat in a test parent from its netlist and SPEF, with the port nets joined, the compact layout reads the slack of its own sign-off between registers, and hold at FF stays +6.54 ps in both modes. Its models give every port path within 0.8 ps of the flat parent but ``rst_n``, whose arc is not the block's bound (run 049, "Timing the block in a parent").

The packer's two spare groups stand at the east end (x of about 279 um), over the output pins. The output paths keep at least +317.9 ps of setup at SS inside the block's budget in the flat parent of run 049 (``out_valid``), and the models carry them.

The compact layout has the base's 15 spare groups of 21 cells, 315 spares in 47,262 placed cells (two in the decoder, three in the white lane, eight in the guided lane and two in the packer, spare report of run 049).

Views and how to rebuild them
-----------------------------

``make final`` builds the routed database, and ``make views`` then writes all views under ``build/flow/views/`` (the second column below, for ``hoodoo_rmd``). With ``GRADE=hoodoo_rmd_1200`` both go to ``build/hoodoo_rmd_1200/flow/`` and every file name takes the grade's name in place of ``hoodoo_rmd``. The LEF, the three models and the pin table are also committed. ``make update-views`` copies them into the repository, and the sign-off command's ``rebuilt`` check of each grade's configuration compares the committed copies with those just built (``signoff run signoff/hoodoo_rmd.toml --only rebuilt``). It compares the LEF and the pin table word by word, comments included, and the models entry by entry within 1% or 0.5 ps, with comments and the date left out. The make rule therefore replaces the tool's header line, which names its version, with its own, and writes no date. ``make signoff`` builds the views ahead of the check.

==================  ===========================  =============================  ===============================================
view                built as                     committed as                   written by
==================  ===========================  =============================  ===============================================
abstract LEF        ``hoodoo_rmd.lef``           ``views/hoodoo_rmd.lef``       ``write_abstract_lef``, then ``finish_views.py``,
                                                                                which blocks M1 to M7 whole and M8 over the
                                                                                straps and checks the pins
SS timing model     ``hoodoo_rmd_ss.lib``        ``views/hoodoo_rmd_ss.lib``    ``write_timing_model`` at SS alone, then
                                                                                ``finish_views.py``
TT timing model     ``hoodoo_rmd_tt.lib``        ``views/hoodoo_rmd_tt.lib``    the same at TT
FF timing model     ``hoodoo_rmd_ff.lib``        ``views/hoodoo_rmd_ff.lib``    the same at FF
pin table           ``pins.rst``                 ``doc/integration_pins.rst``   ``finish_views.py`` from the LEF, the same for
                                                                                both grades
GDS                 ``hoodoo_rmd.gds``           not committed                  the final DEF merged with the kit's cell
                                                                                layouts (``make gds``)
netlist             ``hoodoo_rmd.v``             not committed                  the final stage
SPEF                ``hoodoo_rmd.spef``          not committed                  OpenROAD's extraction of the final DEF
                                                                                (``flow/extract.tcl``), one RC corner
port nets           ``hoodoo_rmd_port_nets``     not committed                  ``flow/port_nets_spef.py`` from the SPEF:
                    ``.spef``                                                   the 95 port nets as nets of the parent,
                                                                                under the instance path ``PARENT_INSTANCE``
                                                                                (``u_rmd`` unless set)
constraints         ``hoodoo_rmd_func.sdc``,     ``constraints/``               the block's constraints with the grade's
                    ``hoodoo_rmd_scan_shift``                                   period filled in
                    ``.sdc``
==================  ===========================  =============================  ===============================================

The models and the SPEF are timed and extracted as in sign-off. A model timed on the final stage's own extraction, which reads more wire capacitance, states a larger ``minimum_period`` than sign-off's. The difference was not measured again for the layouts of run 049. The committed constraints take the period from ``CLOCK_PERIOD_PS``, which the build sets from the grade. The ones in the views hold the number. They name the block's ports and source the SDC procedures of the sign-off command for ``at_mean_arrival``. For flat timing of the ISP, the parent reads the netlist and links it into its own netlist, reads the SPEF with ``read_spef -path`` for the block's instance, and joins the port nets to its own nets as the next section gives.

Timing the block in a parent
----------------------------

A parent times the block flat, from the routed netlist and the SPEF, or by the timing models. We timed both ways in a test parent that holds only the block's instance, with the block's ports as its own, ``clk`` from an ideal source at its pin, the ports driven and loaded as the port budgets say, and the block's constraints carried up (``make parent-timing``, ``flow/parent_timing.tcl``). Every endpoint was compared with the block's own sign-off in both modes, setup at SS and hold at FF, for ``hoodoo_rmd``, ``hoodoo_rmd_x2`` and ``hoodoo_rmd_compact`` (run 049). The test parent was not run for the other layouts of run 049 (``hoodoo_rmd_1200``, ``hoodoo_rmd_eco1`` and the release-1.6 layouts).

- Paths between the block's registers time as in the block's sign-off. Every endpoint more than 1 ps apart starts or ends at a port, and those among the ten worst of ``func`` setup and of hold in both modes that run between registers have the same slack to 0.06 ps. The ten worst endpoints of each check are the same in both, but for hold in ``hoodoo_rmd_compact``, where two ``scan_in`` paths of sign-off's ten read better in the parent and leave the list. No hold margin is lost at the parent: hold at FF stays +6.08 ps in ``hoodoo_rmd``, +5.32 ps in ``hoodoo_rmd_x2`` and +6.54 ps in ``hoodoo_rmd_compact``. The ten worst of ``scan_shift`` setup start at ``rst_n`` and ``scan_en``, and move as below.
- ``read_spef -path`` annotates only nets that lie wholly inside the instance, so the timer leaves the 95 port nets of the block unannotated, and the wire between each pin and its first cell is lost. In ``hoodoo_rmd`` the wire of ``clk`` to its root buffer has 6.0 fF and about 0.8 kOhm, and that of ``scan_en`` is the largest (15.0 fF). Unjoined, the port paths read up to 50.8 ps of setup too kind (``scan_en`` in ``scan_shift``, ``hoodoo_rmd``), up to 28.1 ps of hold too harsh (``scan_en`` at FF, ``hoodoo_rmd``) and up to 1.7 ps of input hold too kind (``hoodoo_rmd_compact``). ``make views`` therefore writes the port nets as nets of the parent (``<layout>_port_nets.spef``), each named after its port and driven or loaded by it, with every other name under the block's instance path. The parent joins each to its own net at the block's pin, so that one net runs from the parent's driver to the block's first cell. Read after the block's SPEF, as in the test parent, whose nets reach the pins directly, they bring every endpoint back within 1 ps of the block timed alone with its own constraints, but for the clock source below. The block timed alone reads its port paths as sign-off does within 0.2 ps in ``hoodoo_rmd``, but up to 2.9 ps apart in ``hoodoo_rmd_x2`` and 2.0 ps in ``hoodoo_rmd_compact``.
- The block's constraints drive ``clk`` through the port driver (``BUFx4_ASAP7_75t_L``). With an ideal edge at the pin the shared top of the tree is shorter, and since the timer removes no common path pessimism between the register that the port budgets count from and the register that captures, the input paths read up to 5.8 ps better at SS (``hoodoo_rmd_x2``) and 1.5 ps better at FF (``hoodoo_rmd``). The bound on ``rst_n`` counts the reference register's whole clock arrival and ignores the capture's, so it reads 20.9 ps (``hoodoo_rmd``), 22.3 ps (``hoodoo_rmd_x2``) and 20.2 ps (``hoodoo_rmd_compact``) better. The parent's own clock driver takes the place of the block's port driver in these figures.
- With the models, the parent derates the block's instance as every other cell (see Clock), clocks its port registers at the block's mean arrival, and keeps the uncertainty. Clocked as the flat parent's reference register, every port path of the models but ``rst_n`` lies within 1.1 ps of the flat figure, and no model is kinder than it by more than 0.1 ps. The worst is ``out_valid`` at SS in ``hoodoo_rmd``, where the model is 1.1 ps harsher. The models carry ``rst_n`` as a setup check at the synchroniser, not as the block's bound, and ``scan_en`` only in ``func``, where it is held at 0.
- The parent keeps common path pessimism removal on (the timer's default) and reads one corner a session. The netlist holds fill and tap cells, which have no timing view and are taken as empty black boxes.

The worst slack of each check in ps, with the port nets joined in the flat parent (run 049):

===========================  ======================  =====================  ===========
check                        layout                  sign-off               flat parent
===========================  ======================  =====================  ===========
``func`` setup at SS         ``hoodoo_rmd``          +35.85                 +35.85
\                            ``hoodoo_rmd_x2``       +24.10                 +24.16
\                            ``hoodoo_rmd_compact``  +21.11                 +21.11
``func`` hold at FF          ``hoodoo_rmd``          +6.08                  +6.08
\                            ``hoodoo_rmd_x2``       +5.32                  +5.32
\                            ``hoodoo_rmd_compact``  +6.54                  +6.54
``scan_shift`` setup at SS   ``hoodoo_rmd``          +520.15 (``rst_n``)    +540.84
\                            ``hoodoo_rmd_x2``       +503.01 (``rst_n``)    +522.38
\                            ``hoodoo_rmd_compact``  +521.46 (``rst_n``)    +543.72
``scan_shift`` hold at FF    ``hoodoo_rmd``          +6.08                  +6.08
\                            ``hoodoo_rmd_x2``       +5.32                  +5.32
\                            ``hoodoo_rmd_compact``  +6.54                  +6.54
===========================  ======================  =====================  ===========

