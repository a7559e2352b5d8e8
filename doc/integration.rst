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

Unless a figure names another source, it comes from the layouts of sign-off runs 016 (``hoodoo_rmd``) and 019 (``hoodoo_rmd_1200``) through ``make views``, that is, from the views under ``build/flow/views/`` and ``build/hoodoo_rmd_1200/flow/views/`` and the logs of the sessions that wrote them (``views_ss.log``, ``views_tt.log`` and ``views_ff.log`` in their ``work`` folders).

Outline and placement
---------------------

The outline is 4:1 with the long edges north and south. The input stream enters on the north edge at the west end, the output stream leaves on the south edge at the east end, ``clk`` sits in the middle of the north edge, and the scan and reset pins are on the west edge. The core is inset 4.32 um from the east and west edges and 1.08 um from the north and south edges.

The LEF gives no ``SYMMETRY``, so the block is placed at R0. A mirrored block would put the pins on other edges, and it has not been tried.

We place the origin on a 0.432 um grid in x and a 2.16 um grid in y, as we do for the SRAMs inside the block. On that grid the block's rows (0.27 um), sites (0.054 um) and M4 and M5 tracks (0.048 um) fall on the parent's, provided the parent keeps the platform's track offsets, and every pin stays on a track.

Pins
----

The tables below are generated from the abstract LEF by ``flow/finish_views.py`` and included from ``doc/integration_pins.rst``. Positions are the centres of the pin shapes, measured from the block's origin (x on the north and south edges, y on the west edge). Signal pins are 0.024 um wide and reach 0.084 um into the outline.

.. include:: integration_pins.rst

The inputs were timed with a ``BUFx4_ASAP7_75t_L`` driving each, and the outputs with a load of 4 fF. The models give each pin's capacitance. At SS it is 5.15 fF on ``clk``, 8.19 fF on ``scan_en``, 0.63 to 0.91 fF on the other inputs and 0.10 to 0.37 fF on the outputs, whose limit is 184.3 fF (92.2 fF on some ``out_data`` bits). At FF ``clk`` takes 5.61 fF and ``scan_en`` 8.51 fF (both from the models).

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

``clk`` enters on M5 in the middle of the north edge and drives one tree, built with the SRAM clock gates taken off it. Each SRAM is clocked through its own gate (ICGx8DC, beside its clock pin), which passes an edge only in the SRAM's access cycles. Each gate is then hung on the register tree four to six buffer levels above the registers' leaves, so that the SRAM's write data inputs keep their 50 ps of hold (runs 008 and 016 for the 1.125 GHz grade). 97.6% of the flops (7,941 of 8,138) sit behind 73 of the 81 clock gates, and each of the other eight clocks one SRAM (project checks on the layouts of runs 016 and 019, the 15 spare flops left out).

==========================================  ===============  ===============  ===============  ======
figure                                      SS               TT               FF               source
==========================================  ===============  ===============  ===============  ======
``hoodoo_rmd``, 889 ps
-----------------------------------------------------------------------------------------------------
rising edge at the registers, least         239.4 ps         183.5 ps         151.5 ps         logs
rising edge at the registers, mean          254.4 ps         196.4 ps         163.2 ps         logs
rising edge at the registers, most          273.1 ps         210.2 ps         178.7 ps         logs
``min_clock_tree_path``, rise, 0 ps slew    139.2 ps         104.5 ps         84.6 ps          models
``max_clock_tree_path``, rise, 0 ps slew    278.6 ps         216.0 ps         183.5 ps         models
``minimum_period``                          858.9 ps         618.6 ps         493.1 ps         models
``hoodoo_rmd_1200``, 833 ps
-----------------------------------------------------------------------------------------------------
rising edge at the registers, least         205.3 ps         155.8 ps         127.0 ps         logs
rising edge at the registers, mean          217.7 ps         165.0 ps         135.5 ps         logs
rising edge at the registers, most          229.2 ps         174.3 ps         144.1 ps         logs
``min_clock_tree_path``, rise, 0 ps slew    157.4 ps         117.1 ps         94.2 ps          models
``max_clock_tree_path``, rise, 0 ps slew    257.5 ps         193.8 ps         158.0 ps         models
``minimum_period``                          815.9 ps         591.0 ps         476.8 ps         models
==========================================  ===============  ===============  ===============  ======

The arrivals are taken midway between early and late at each register, with an ideal edge at the ``clk`` pin. Their spread is the skew between registers before the derates split early from late: 33.7 ps at SS in ``hoodoo_rmd`` and 23.9 ps in ``hoodoo_rmd_1200``. The models give the insertion delay on ``clk`` as ``min_clock_tree_path`` and ``max_clock_tree_path``, in tables over the slew at the pin, for the parent's tree builder to balance against. The 1.2 GHz grade's registers are clocked 36.7 ps earlier at SS than the 1.125 GHz grade's. A parent that keeps the balance of one grade and takes the other misses the port budgets below by that much.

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

The timing models are written from the ``func`` constraints without their driving cells, one corner to a session. Their setup and hold arcs carry the block's derates (5% on cells and nets, 10% either way on the SRAMs), while their clock-to-output arcs are nominal. The parent therefore derates the block's instance as it derates every cell, on cell delays, and leaves its checks underated, since cell-delay derates do not touch checks. Up to release 1.3 these notes told the parent to leave the instance out of its derates, which makes the outputs read 10 to 21 ps too kind (see "Timing the block in a parent"). Of the clock uncertainty, only the 27 ps for setup appears, in ``minimum_period``. ``scan_en`` is held at 0 in ``func``, so it has no arc in either model. Its paths are timed in the block's ``scan_shift`` mode, as the section on scan below gives. ``rst_n`` has a setup arc and no hold arc. The parent's sign-off times the block by these models as given, so it sees no path inside the block and does not compare the budgets above with those of the parent.

Reset
-----

``rst_n`` is asynchronous and active low. It passes a two-flop synchroniser and one more register inside the block, so the parent may drive it from any domain. The clock must run while it is low, and every assertion must last at least four rising edges of ``clk``. The ports close from the third edge, the logic is reset from the fourth, and ``in_ready`` rises within 8 cycles after ``rst_n`` is first seen high. The noise tables are SRAM contents and survive a reset, so the parent's software loads them once after power-up. The interface note (Reset) gives the sequence edge by edge.

Scan
----

The block has full scan in 12 chains, ``scan_in[k]`` to ``scan_out[k]``, with ``scan_en`` active high. ``scan_en`` is high for the whole shift, at up to 200 MHz, and low for capture, which runs at the functional clock. It also opens every clock gate (their test enable).

The two modes time ``scan_en`` differently. In ``func`` it is held at 0 by case analysis. In ``scan_shift`` it has no case analysis and is timed from its port, with its 1,000 ps budget, through its buffer tree to the scan enable of every scan flop and the test enable of every clock gate, at the 5 ns shift clock. Both legs of every scan flop's multiplexer are timed there. The tester must therefore change ``scan_en`` at least one shift period (5 ns, the 1,000 ps budget included) before the next clock edge, the capture edge included. ``make scan-enable-report`` gives the worst of these paths from the sign-off layout. The SRAMs are not on the chains. The scan cell has only an inverted output, so a chain of odd length returns its input inverted.

=========  ======  ======================
chains     flops   ``scan_out`` against
                   ``scan_in``
=========  ======  ======================
0 and 1    679     inverted
2 to 11    678     the same
=========  ======  ======================

A bit taken in at one rising edge appears on ``scan_out`` after the chain's length less one further edges. Together the chains hold all flops of the block but the 15 spare flops (see Spare cells). The lengths and inversions were traced on the routed netlist by the project scan shift check, which then shifted a random pattern through each chain at 200 MHz with ``rst_n`` high and passed.

Power and IR drop
-----------------

At the workload of the bench (``test=workload``) in ``func`` at SS, the 1.125 GHz grade takes 28.8 mW, of which 8.4 mW is in the SRAMs and 1.7 mW is leakage (sign-off run 016). The 1.2 GHz grade takes 31.0 mW, of which 8.9 mW is in the SRAMs and 1.8 mW is leakage (run 019). Each SRAM is clocked only in its access cycles, which were 25% to 41% of the workload's cycles, and the SRAM Liberty charges its clock energy only on the edges at its clock pin. The SRAMs' power is that of their Liberty alone.

The sign-off run adds each SRAM's full-rate draw (``power.macro_mw``), 3 mW at 1.125 GHz as the specification gives it and 3.2 mW at 1.2 GHz, the same energy a cycle, so that IR drop is judged at or above that condition. Its ``power_mw`` therefore holds 24 mW or 25.6 mW that the workload does not draw, and the goal ``workload_power_mw`` takes them out again to give the workload's own power above. Plan the parent's supply for the larger figure where the SRAMs may run at full rate.

=====================  ==============  ===============  ================  ===============
grade                  workload power  ``power_mw``     supply current    IR drop, worse
                                                                          rail
=====================  ==============  ===============  ================  ===============
``hoodoo_rmd``         28.8 mW         52.8 mW          about 84 mA       1.33% (8.4 mV)
``hoodoo_rmd_1200``    31.0 mW         56.6 mW          about 90 mA       1.41% (8.9 mV)
=====================  ==============  ===============  ================  ===============

The limit on the static drop is the specification's 3%. That limit covers only the grid of the block. The drop is computed with ideal supplies on the M9 pin shapes of each rail, so it starts at the pins. The drop of the parent's grid, from its bumps to the block's pins, comes on top of it, and the cells see the sum. Whatever limit the ISP sets from bumps to cells, the drop inside the block is taken out of it, and the parent's grid may lose only the rest up to the pins under the block.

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
``u_white.window_q``   72     RAW0, RAW1, RAW1      24      pins   204
``u_white.weight_q``   24     RAW0, RAW1            24      pins   48
``u_white.acc_q``      63     RAW0                  21      pins   63
``u_guided.window_q``  144    C0, C1, C2, C3, C0    64      pins   720
``u_guided.weight_q``  24     C1, C2, C1, C2, C1    24      back   64
``u_guided.acc_q``     29     C1                    29      back   29
=====================  =====  ====================  ======  =====  ======

The script finds each register's flops by name in the DEF after the scan swap and reads the bits by index. Each run of ``bits a row`` bits stands beside the SRAM listed for it and is cut into columns. The first column stands 1.08 um off the SRAM's pin edge (or its back), and each further column one pitch farther out, the pitch being the widest scan flop and two sites. A bit sits in the placement row of the SRAM data pin that carries it, so that its wire from ``rd_out`` runs along the row. In ``u_white.window_q`` the 12-bit pixels lie in 16-bit fields of the SRAM word. A column that meets a tap, an end cap or an SRAM keep-out moves away from the SRAM a site at a time, and the script stops if it has to move by more than four pitches. The flops are placed FIXED, and their slots are written to ``build/flow/slices.json``, against which the sliced-register check holds each one within a site of its slot after routing. Bits that synthesis removed leave their slots empty. The build of run 010 placed 1,128 flops in 33 columns (the slices step of ``make final``), and the check found none off its slot. The floorplan sizes the channels between the SRAMs from the column counts, and a register whose width no longer fits its rows stops the script.

Spare cells
-----------

The block holds 15 groups of spare cells, so that a functional fix after tape-out (a wrong constant, a missing gate in a control path) can be made in metal alone. The place stage adds them after global placement and after the scan chains are stitched, and legalisation places them with the other cells, so they are not fixed. The groups follow the data flow. Each unit's placed cells are cut by x into one slice for each group, and a group stands beside the logic in the middle of its slice, so a unit has the most groups where its logic is densest. The positions below are the groups' centres in the layouts of sign-off runs 016 and 019, as the spare report gave them. They follow each grade's placement. The 1.2 GHz placement put the packer's logic beside the guided lane's output, at x of about 164 um rather than 290 um, and its two groups went with it.

==============  ======  =============================  =============================
unit            groups  x in ``hoodoo_rmd`` (um)       x in ``hoodoo_rmd_1200`` (um)
==============  ======  =============================  =============================
``u_decoder``   2       69, 93                         77, 108
``u_white``     3       37, 54, 70                     37, 55, 71
``u_guided``    8       139, 163, 171, 199, 210, 223,  139, 164, 176, 207, 225, 237,
                        243, 272                       249, 272
``u_packer``    2       288, 293                       161, 166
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

Release 1.3 counts a register word to an unused address (5 to 15) as an unexpected word in the status word, which releases 1.0 to 1.2 ignore without counting (interface note, "Registers"). It is made in metal alone on both grades' release 1.2 layouts. Nothing changes at the pins, and nothing else changes at the ports. The layouts that carry it are their own configurations:

========================  ============================  =====================================  =========================
layout                    tape-out database             sign-off configuration                 views
========================  ============================  =====================================  =========================
``hoodoo_rmd_eco1``       ``hoodoo_rmd`` (889 ps)       ``signoff/hoodoo_rmd_eco1.toml``       ``hoodoo_rmd_eco1*``
``hoodoo_rmd_1200_eco1``  ``hoodoo_rmd_1200`` (833 ps)  ``signoff/hoodoo_rmd_1200_eco1.toml``  ``hoodoo_rmd_1200_eco1*``
========================  ============================  =====================================  =========================

A parent that takes release 1.3 uses these views in place of its grade's. Their LEF has the same pins and obstructions as the grade's (only the order of the two supply pins differs), the pin table is the same, and their SS models state the same ``minimum_period`` (858.9 ps and 815.9 ps). The largest value of every other arc's table is within 0.03 ps of the grade's in the 1.125 GHz change and within 0.3 ps in the 1.2 GHz change, where the worst is the setup of ``scan_in[10]`` at SS (runs 021 and 022). The cell is still ``hoodoo_rmd``. ``make signoff`` builds a grade's tape-out database, signs it off, applies the change and signs that off too (``GRADE`` as before), and ``make views GRADE=hoodoo_rmd_eco1`` or ``GRADE=hoodoo_rmd_1200_eco1`` writes the change's views under ``build/<name>/flow/views/``.

Each grade's change is a plan in ``eco/`` (the nets it taps, the spares it takes and the pins it moves), which ``flow/eco_edit.py`` and ``flow/eco_route.py`` apply:

- The tape-out DEF is checked against the hash that release 1.2 recorded (``2136ba44`` and ``42498b0c``) before anything else runs.
- The tapped nets carry the register word taken, address bits 27 to 24 (two of them inverted) and the complement of the decoder's drop condition ahead of the count's saturation. ``tests/prove_taps.py`` proves each equal to its RTL signal over the same registers and ports.
- The new term is ``register_take & (a3 | a2 & (a1 | a0))``. It joins the drop condition through a NAND2, an AOI21, an inverter and an OAI21 in both grades, and the 1.2 GHz grade takes a second inverter for the polarity that its counter wants. In the 1.125 GHz grade an inverter of the tape-out beside the counter is rewired to give the other polarity.
- The changed nets are routed in a scratch session from the DEF in which every other net is special wiring, and their wiring is spliced into the tape-out DEF. The router's check of the spliced DEF, with every net regular, then looks at the box of each changed net. The scratch session does not see corner spacing against special wiring, so a marker on a changed net starts another round, three at most. In the 1.125 GHz grade the marker becomes a keep-out 0.1 um beyond it on its layer. In the 1.2 GHz grade one marker lay over the cell that ``eco1_drop_n`` drives, and with the keep-outs the scratch router kept four violations through 60 iterations, so there the unchanged net of each marker stays regular, with its wiring, and the scratch session fails if the router changes it. That remedy had stopped the 1.125 GHz grade's third round, where a neighbour of the scan-enable tree had a pin without an access point among the held wiring. Each plan names its remedy.
- ``tests/check_eco_wiring.py`` then compares the two DEFs net by net. Only the listed nets differ, and no clock net.

Every spare taken is in decoder group 0, beside the decoder's control logic. The spares left:

==============  ======  ====================================  ====================================
unit            group   left in ``hoodoo_rmd_eco1``           left in ``hoodoo_rmd_1200_eco1``
==============  ======  ====================================  ====================================
``u_decoder``   0       17 (NAND2, AOI21, OAI21 and one INV   16 (as beside, and a second INV
                        taken)                                taken)
``u_decoder``   1       21                                    21
other units     13      21 each                               21 each
all             15      311                                   310
==============  ======  ====================================  ====================================

``make eco-spares`` prints the table by kind from the final DEF, and ``make eco-wiring`` the nets that changed.

Functional change
-----------------

Release 1.6 adds register 5 (``signature``) and the signature word to the function of release 1.3, as a change on every layer of both grades' release-1.3 layouts, and release 1.7 makes the same change again on the same start. A stripe whose bit is set is followed, right after its status word, by one word of kind 5 (``out_data[31:28]`` = 5), whose ``[15:0]`` is a CRC-16 of the stripe's pixel words and whose ``[27:16]`` is zero. ``out_data[28]`` is therefore no longer constant in these layouts, and a neighbour that takes a stripe with the bit clear sees the output of release 1.3 word for word. A reset can drop a signature word whose status word has already left. The interface note gives the word and the CRC bit by bit ("Stripe signature"). The layouts that carry it are their own configurations:

========================  =================================  =====================================  =========================
layout                    start database                     sign-off configuration                 views
========================  =================================  =====================================  =========================
``hoodoo_rmd_eco2``       ``hoodoo_rmd_eco1`` (889 ps)       ``signoff/hoodoo_rmd_eco2.toml``       ``hoodoo_rmd_eco2*``
``hoodoo_rmd_1200_eco2``  ``hoodoo_rmd_1200_eco1`` (833 ps)  ``signoff/hoodoo_rmd_1200_eco2.toml``  ``hoodoo_rmd_1200_eco2*``
========================  =================================  =====================================  =========================

Their LEF equals the 1.3 change's byte for byte, so the pins, obstructions and pin table stay. ``make signoff`` builds a grade's tape-out database, its 1.3 change and then this change, and signs off each. ``make views GRADE=hoodoo_rmd_eco2`` or ``GRADE=hoodoo_rmd_1200_eco2`` writes the views under ``build/<name>/flow/views/``.

The change is made in scripted steps:

- ``make eco2-logic`` finds every register, clock-gate enable and output whose function differs between the 1.3 change's routed netlist and the changed RTL synthesised again, copies their cones down to the nets that equal a start net, sweeps the logic left without loads and proves the result equal to the changed RTL. It fails if a register of 1.3 is missing, renamed or behind another gate.
- The edit stage removes and adds the cells with every start cell LOCKED, swaps each new flop to its scan twin, clocks it from the nearest leaf below its gate and stitches it into the nearest chain.
- The clock stage places the new cells again by wire length off the sites under the start's low wiring, with the flops that hang on start leaves among their leaves' flops, repairs the new logic's setup, and picks the CRC gate's tap.
- The clock nets that gained pins get branches of their wiring, routed with every other net held. The router's incremental session routes the rest, and the routed repair touches only the new cells and their nets. No start cell is moved or resized. The router still moves the wires of a few nets whose pins did not change, so the masks that a metal-only change would keep change there too (``make eco2-wiring``).

The CRC's 16 flops sit behind the new gate ``u_packer.u_crc_gate`` (``ICGx6p67DC``), which takes its clock through ``eco2_tap_buffer_0`` (``BUFx4``) from a node of the ungated tree, ``clknet_leaf_30_clk`` at 1.125 GHz and ``clknet_5_6__f_clk`` at 1.2 GHz. The tap was chosen so that the CRC flops arrive near the registers' mean, and the insertion delay stays that of release 1.3 within 1 ps:

============================================  =====================  =====================  =====================
figure, rise at 0 ps slew                     SS                     TT                     FF
============================================  =====================  =====================  =====================
``hoodoo_rmd_eco2`` ``min_clock_tree_path``   139.3 ps (139.2)       104.5 ps (104.5)       84.6 ps (84.6)
``hoodoo_rmd_eco2`` ``max_clock_tree_path``   278.9 ps (278.6)       216.1 ps (216.0)       183.7 ps (183.5)
``hoodoo_rmd_eco2`` ``minimum_period``        875.7 ps (858.9)       631.2 ps (618.6)       502.2 ps (493.1)
``hoodoo_rmd_1200_eco2`` ``min_clock_...``    158.2 ps (157.4)       117.7 ps (117.1)       94.7 ps (94.2)
``hoodoo_rmd_1200_eco2`` ``max_clock_...``    257.6 ps (257.5)       193.9 ps (193.8)       158.1 ps (158.0)
``hoodoo_rmd_1200_eco2`` ``minimum_period``   815.8 ps (815.9)       593.4 ps (591.0)       478.5 ps (476.8)
============================================  =====================  =====================  =====================

The figures in parentheses are those of the 1.3 change, from the committed views. A parent balanced against the 1.3 change keeps its tree for this change. The 1.125 GHz change's ``minimum_period`` at SS rose by 16.8 ps, because the paths from the guided lane's output into the CRC keep less setup than the start's worst paths. It stays 13 ps under the period.

The spares that release 1.3 wired into the decoder's drop term go with that term, since the change copies the counter's cone anew. The spares left are 311 in ``hoodoo_rmd_eco2`` (decoder group 0 holds 17) and 310 in ``hoodoo_rmd_1200_eco2`` (16), and every other group keeps its 21. ``make eco2-spares`` prints them by kind, and ``make eco2-report`` the cells, nets, new flops, chains, the taps tried and the clock arrivals of the change.

``make parent-timing`` was run on both changes again (run 045). Every path between registers times as in the change's sign-off: setup at SS +13.95 and +17.10 ps, hold at FF +4.79 ps in ``hoodoo_rmd_eco2`` and +5.34 ps in ``hoodoo_rmd_1200_eco2``, flat and stitched. With the port nets joined, the models' port paths lie within 0.6 ps of the flat parent at 1.125 GHz and within 0.8 ps at 1.2 GHz, except ``out_ready`` setup at SS in ``hoodoo_rmd_1200_eco2``, which the model reads 9.9 ps harsher (9.3 ps in release 1.6), and ``rst_n``, which the models carry as a setup check at the synchroniser. The clock arrival that the port budgets count from is that of the 1.3 change within 0.4 ps (sign-off ``clocks``), so a parent balanced against the 1.3 change keeps its tree and its port budgets.

Derivative at two pixels a cycle
--------------------------------

``hoodoo_rmd_x2`` is the block at two pixels a cycle, for a sensor that sends the raw stream at its full rate. It has the function of release 1.3, the register rule included, the same ports, clock, modes, port budgets and supplies, and an outline of its own, 10% longer and taller, for a longer strip between the same neighbours. The cell is still ``hoodoo_rmd``, so the ISP's netlist takes either the base block or the derivative, and a parent takes one of them, never both. Its views are named ``hoodoo_rmd_x2*``, and ``make views GRADE=hoodoo_rmd_x2`` writes them under ``build/hoodoo_rmd_x2/flow/views/``. The figures below are from sign-off run 027 and its views.

- The stream runs at up to two pixels a cycle in both directions: the raw stream accepts a pixel pair in every cycle and the Bayer stream sends one. The interface note gives both values of the sizing parameter, and the bench measured 1,975 pixels per thousand cycles and a latency of 36 cycles in mid-row and 35 at a row end (run 024).
- The outline is 343.44 x 85.86 um (29,487.8 um2), with the core inset 4.32 um east and west and 1.08 um north and south, as in the base. It is not the base block's slot. The derivative's locked limits hold it as the die goal of 29,480 to 29,495 um2, sized by the rule of release 1.0 from the first synthesis at two pixels a cycle (run 025).
- The pins keep their edges. The input stream sits at the west end of the north edge and ``clk`` near the middle of it (171.95 um), as in the base. The output stream sits on the south edge under the guided lanes' channel (234.16 to 248.41 um), where the packer stands, and not at the east end. Scan and reset stay on the west edge, spread over the taller core. The pin table is generated from the derivative's LEF, and it is included below.
- The grid has the base's layers, widths and pitches over the longer outline, with the supply pins on M9 and the same routing keep-outs.

.. include:: integration_pins_x2.rst

==========================================  ===============  ===============  ===============
``hoodoo_rmd_x2``, 889 ps                   SS               TT               FF
==========================================  ===============  ===============  ===============
rising edge at the registers, least         240.6 ps         180.7 ps         146.4 ps
rising edge at the registers, mean          250.9 ps         190.7 ps         156.8 ps
rising edge at the registers, most          267.3 ps         202.7 ps         168.0 ps
``min_clock_tree_path``, rise, 0 ps slew    186.5 ps         140.5 ps         114.7 ps
``max_clock_tree_path``, rise, 0 ps slew    273.5 ps         207.5 ps         171.9 ps
``minimum_period``                          851.7 ps         609.2 ps         487.2 ps
==========================================  ===============  ===============  ===============

The arrivals come from the logs of the sessions that wrote the views, and the rest from the models. The tree drives 10,512 registers and eight SRAM gates, about 30% more sinks than the base, over the longer die. The mean arrival at SS is 250.9 ps, 3.5 ps earlier than in the base block, so a parent that changes from one to the other rebalances its tree against the views of the one it takes. The port budgets are those of the base (330 ps in and 350 ps out in ``func``, 20% of the period for scan in ``func`` and 1,000 ps in ``scan_shift``), counted from the mean arrival as above, and the models carry them in the same way.

The scan chains hold 874 or 875 flops each (10,491 in all). The 21 spare flops stay off the chains.

=====================  ==============  ===============  ================  ===============
layout                 workload power  ``power_mw``     supply current    IR drop, worse
                                                                          rail
=====================  ==============  ===============  ================  ===============
``hoodoo_rmd_x2``      49.3 mW         73.3 mW          about 116 mA      1.70% (10.7 mV)
=====================  ==============  ===============  ================  ===============

The workload takes 49.3 mW at SS, of which 15.4 mW is in the SRAMs and 2.1 mW is leakage. Every SRAM is accessed about twice as often a cycle as in the base, 49% to 80% of the workload's cycles, so their clock gates save less. As in the base, sign-off adds 3 mW a SRAM for the IR drop check, and ``power_mw`` holds those 24 mW. The project goal on the workload power is 65 mW, release 1.1's 29.8 pJ a pixel at 1,939 pixels per thousand cycles. The drop inside the block is 1.70% on ``VDD`` and 1.54% on ``VSS``, within the specification's 3%, and the parent's share of the limit shrinks by as much.

Timed flat in a test parent from its netlist and SPEF, with the port nets joined, the derivative reads the slack of its own sign-off between registers, within 0.22 ps, and hold at FF stays +5.2 ps in both modes. Its models give every port path within 0.4 ps of the flat parent, but ``out_ready`` at SS, which the SS model gives 5.2 ps harsher (run 030, "Timing the block in a parent").

The derivative has 21 spare groups of 21 cells, 441 spares in 68,983 placed cells (two in the decoder, three in the white lane, 14 in the guided lanes and two in the packer), about the base's share of 315 in 48,048.

Compact layout
--------------

``hoodoo_rmd_compact`` is the 1.125 GHz block in a smaller outline, for a chip that gives the block at most 20,700 um2 of the same strip. It has the function of release 1.3, the register rule included, at one pixel a cycle, and the same ports, clock, modes, port budgets and supplies as the base. The cell is still ``hoodoo_rmd``, so a parent takes one of the base block, the derivative and the compact layout, never two. Its views are named ``hoodoo_rmd_compact*``, and ``make views GRADE=hoodoo_rmd_compact`` writes them under ``build/hoodoo_rmd_compact/flow/views/``. The figures below are from sign-off run 034 and its views.

- The outline is 285.12 x 71.28 um (20,323 um2), 83% of the base's die, with the core inset 4.32 um east and west and 1.08 um north and south, as in the base. It was sized by the rule of release 1.0 from the first synthesis, at 65% starting utilisation in place of 54% (run 032).
- The pins keep their edges. The input stream sits at the west end of the north edge (4.76 to 19.02 um) and ``clk`` in the middle of it (142.57 um). The output stream sits at the east end of the south edge (266.12 to 280.38 um). Scan and reset stay on the west edge, spread over the lower core. The pin table is generated from the compact layout's LEF, and it is included below.
- The SRAMs keep their order, orientation and pin edges in one row across the middle, at 15.12 um. The channels between them are narrower (run 033).
- The grid has the base's layers, widths and pitches. Over the lower outline the M8 straps at 21.6 um give three straps on ``VDD`` and four on ``VSS``, against four on each in the base. The M9 supply pins keep the base's width, pitch and order over the shorter width. The SRAMs are crossed by the same M8 straps as in the base.

.. include:: integration_pins_compact.rst

==========================================  ===============  ===============  ===============
``hoodoo_rmd_compact``, 889 ps              SS               TT               FF
==========================================  ===============  ===============  ===============
rising edge at the registers, least         224.4 ps         168.6 ps         134.9 ps
rising edge at the registers, mean          233.9 ps         176.9 ps         144.7 ps
rising edge at the registers, most          245.3 ps         187.9 ps         155.7 ps
``min_clock_tree_path``, rise, 0 ps slew    156.6 ps         116.3 ps         93.6 ps
``max_clock_tree_path``, rise, 0 ps slew    253.0 ps         191.8 ps         158.7 ps
``minimum_period``                          862.8 ps         621.8 ps         491.4 ps
==========================================  ===============  ===============  ===============

The arrivals come from the logs of the sessions that wrote the views, and the rest from the models. The tree drives 8,153 registers (the 15 spare flops among them) and eight SRAM gates over a shorter die, so the mean arrival at SS is 233.9 ps, 20.5 ps earlier than in the base block. A parent that changes from one layout to another rebalances its tree against the views of the one it takes. The port budgets are those of the base (330 ps in and 350 ps out in ``func``, 20% of the period for scan in ``func`` and 1,000 ps in ``scan_shift``), counted from the mean arrival as above, and the models carry them in the same way. The port registers' arrivals spread by 8.8 ps at SS, against 18.7 ps in the base.

The scan chains hold 678 or 679 flops each, as in the base. The 15 spare flops stay off the chains.

=========================  ==============  ===============  ================  ===============
layout                     workload power  ``power_mw``     supply current    IR drop, worse
                                                                              rail
=========================  ==============  ===============  ================  ===============
``hoodoo_rmd_compact``     28.5 mW         52.5 mW          about 83 mA       1.42% (8.96 mV)
=========================  ==============  ===============  ================  ===============

The workload takes 28.5 mW at SS, of which 8.4 mW is in the SRAMs and 1.7 mW is leakage. As in the base, sign-off adds 3 mW a SRAM for the IR drop check, and ``power_mw`` holds those 24 mW. The drop inside the block is 1.42% on ``VDD`` and 1.26% on ``VSS``, 0.09 and 0.08 points above the base's, at the same place (the NT0 SRAM), and the parent's share of the limit shrinks by as much.

Timed flat in a test parent from its netlist and SPEF, with the port nets joined, the compact layout reads the slack of its own sign-off between registers, and hold at FF stays +5.73 ps in both modes. Its models give every port path within 0.8 ps of the flat parent but ``rst_n``, whose arc is not the block's bound (run 034, "Timing the block in a parent").

The packer's cells stand in the south rows under NT1 and C0, not at the east end over the output pins, so the output ports' wires are longer than in the base. The output paths keep +241.5 ps of setup at SS inside the block's budget, and the models carry them.

The compact layout has the base's 15 spare groups of 21 cells, 315 spares in 47,436 placed cells (two in the decoder, three in the white lane, eight in the guided lane and two in the packer).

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

The models and the SPEF are timed and extracted as in sign-off. The final stage's own extraction read about 16% more wire capacitance, and a model timed on it stated a ``minimum_period`` 11.7 ps above sign-off's figure (run 018). The committed constraints take the period from ``CLOCK_PERIOD_PS``, which the build sets from the grade. The ones in the views hold the number. They name the block's ports and source the SDC procedures of the sign-off command for ``at_mean_arrival``. For flat timing of the ISP, the parent reads the netlist and links it into its own netlist, reads the SPEF with ``read_spef -path`` for the block's instance, and joins the port nets to its own nets as the next section gives.

Timing the block in a parent
----------------------------

A parent times the block flat, from the routed netlist and the SPEF, or by the timing models. We timed both ways in a test parent that holds only the block's instance, with the block's ports as its own, ``clk`` from an ideal source at its pin, the ports driven and loaded as the port budgets say, and the block's constraints carried up (``make parent-timing``, ``flow/parent_timing.tcl``). Every endpoint was compared with the block's own sign-off in both modes, setup at SS and hold at FF, for ``hoodoo_rmd_x2`` and for ``hoodoo_rmd_eco1`` (run 030).

- Paths between the block's registers time as in the block's sign-off, every one within 0.22 ps. The ten worst endpoints of each check are the same in both, and those of ``func`` setup and of hold in both modes have the same slack to 0.07 ps. No hold margin is lost at the parent: hold at FF stays +5.2 ps in ``hoodoo_rmd_x2`` and +5.6 ps in ``hoodoo_rmd_eco1``. The ten worst of ``scan_shift`` setup start at ``rst_n`` and ``scan_en``, and move as below.
- ``read_spef -path`` annotates only nets that lie wholly inside the instance, so the timer leaves the 95 port nets of the block unannotated, and the wire between each pin and its first cell is lost. ``clk`` has the longest of them (5.8 fF and about 1 kOhm, to the root buffer), and ``scan_en`` the largest (13.3 fF). Unjoined, the port paths read up to 48.0 ps of setup too kind (``scan_en`` in ``scan_shift``), up to 24.1 ps of hold too harsh (``scan_en`` at FF) and up to 2.2 ps of input hold too kind. ``make views`` therefore writes the port nets as nets of the parent (``<layout>_port_nets.spef``), each named after its port and driven or loaded by it, with every other name under the block's instance path. The parent joins each to its own net at the block's pin, so that one net runs from the parent's driver to the block's first cell. Read after the block's SPEF, as in the test parent, whose nets reach the pins directly, they bring every endpoint back within 1 ps of sign-off but for the clock source below.
- The block's constraints drive ``clk`` through the port driver (``BUFx4_ASAP7_75t_L``). With an ideal edge at the pin the shared top of the tree is shorter, and since the timer removes no common path pessimism between the register that the port budgets count from and the register that captures, the input paths read up to 3.7 ps better at SS and 1.3 ps better at FF. The bound on ``rst_n`` counts the reference register's whole clock arrival and ignores the capture's, so it reads 21.5 ps (``hoodoo_rmd_x2``) and 23.0 ps (``hoodoo_rmd_eco1``) better. The parent's own clock driver takes the place of the block's port driver in these figures.
- With the models, the parent derates the block's instance as every other cell (see Clock), clocks its port registers at the block's mean arrival, and keeps the uncertainty. Clocked as the flat parent's reference register, every port path of the models lies within 0.6 ps of the flat figure, but for ``out_ready`` at SS in ``hoodoo_rmd_x2``, where the model is 5.2 ps harsher. The models carry ``rst_n`` as a setup check at the synchroniser, not as the block's bound, and ``scan_en`` only in ``func``, where it is held at 0.
- The parent keeps common path pessimism removal on (the timer's default) and reads one corner a session. The netlist holds fill and tap cells, which have no timing view and are taken as empty black boxes.

The worst slack of each check (run 030), in ps:

===========================  ========================  ========================  ========================  ========================
check                        ``hoodoo_rmd_x2``         ``hoodoo_rmd_x2``         ``hoodoo_rmd_eco1``       ``hoodoo_rmd_eco1``
                             sign-off                  flat parent               sign-off                  flat parent
===========================  ========================  ========================  ========================  ========================
``func`` setup at SS         +38.43                    +38.43                    +30.36                    +30.36
``func`` hold at FF          +5.23                     +5.23                     +5.56                     +5.56
``scan_shift`` setup at SS   +500.45 (``rst_n``)       +521.90                   +492.26 (``rst_n``)       +515.89
``scan_shift`` hold at FF    +5.23                     +5.23                     +5.56                     +5.56
===========================  ========================  ========================  ========================  ========================

