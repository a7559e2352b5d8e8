Hoodoo-RMD releases
===================

Latency of releases 1.0 to 1.7
------------------------------

The latency figures in the tables below are the workload's, with the source always valid and ``out_ready`` always high. The requirement bounds latency at 40 cycles whenever the output is not stalled, whatever the source does, and under that condition the RTL of release 1.7 (commit ``f7102f5``) misses the bound:

==========================================  ====================  ====================
run                                         one pixel a cycle     two pixels a cycle
==========================================  ====================  ====================
``input_gaps`` (source pauses), worst       107 cycles            153 cycles
``early_header`` (one output stall), worst  41 cycles             within 40
stall sweep (periodic output stalls)        20 of 121 over 40,    4 of 121 over 40,
                                            worst 44 cycles       worst 41 cycles
==========================================  ====================  ====================

These were measured in run 047 on that commit's RTL. The earlier releases were not measured, and their layouts cannot be rebuilt from a checkout that carries the latency mend.

Release 1.8
-----------

Release 1.8 mends the latency of every layout. A pixel now leaves within 40 cycles of the last raw sample its window needs whenever the output is not stalled, whatever the source does, as the requirement asks (above, "Latency of releases 1.0 to 1.7"). The function, the ports, the modes, the limits and the outlines are unchanged, and so are the pins but the derivative's output pins, which stand one pitch (0.432 um) west. The RTL changes under every layout, so their base layers differ from those of releases 1.2 to 1.7.

What changed
~~~~~~~~~~~~

- The output FIFO's almost-full flag also rises on a backlog that an output stall left, so the pipeline holds its input until the backlog has gone. A status or signature word at the FIFO's tail is let through only while ``out_ready`` is high. The output rule of one word in two cycles at one pixel a cycle is unchanged (run 047, review row L1).
- The pipeline has two advances. The decoder, the raw lines, the NT0 lookups and the white window step on ``advance``, and the back end drains on ``flow`` whenever the FIFO's flag is clear. The guided stream, its SRAM accesses, the NT1 lookups and the guided window step on the front's beat token, and no beat waits for the pair after the last one a pixel needs (run 048, review rows L2 to L4).
- ``make stall-sweep`` runs 121 cases of periodic ``out_ready`` stalls at both sizes in CI, each held to the bound.
- Every layout is a new layout run of its RTL (run 049). The layouts of release 1.6 are whole layout runs of the release-1.6 copy, no longer changes of the 1.3 layouts. The layouts of release 1.3 stay metal-only changes of the tape-out layouts, with new plans. In the 1.2 GHz grade the new term enters the drop condition at the OA211 ahead of the counter (run 050).

Figures
~~~~~~~

The README's table gives the targets against the figures of runs 049 and 050, and ``runs/signoff.csv`` those of every layout.

===================================  =====================  =====================
latency, worst, cycles               one pixel a cycle      two pixels a cycle
===================================  =====================  =====================
workload, mid-row / row end          32 / 36 (was 34 / 38)  35 / 34 (was 36 / 35)
``input_gaps`` (source pauses)       35 (was 107)           35 (was 153)
``early_header`` (one output stall)  36 (was 41)            35
stall sweep, 121 cases               38 (was 44)            39 (was 41)
===================================  =====================  =====================

Known limitations
~~~~~~~~~~~~~~~~~

- The control mutants caught fall from 17 to 14 of 20 at one pixel a cycle, the least that the specification asks for. The new survivors only add clock pulses, which no port test can see.
- No assertion checks the noise tables' hold registers for a load while full or a take while empty (review row L4). A monitor of both was added to the bench after the release commit (run 054).
- Hold at FF is +3.5 ps in ``hoodoo_rmd_1200_eco2`` and +4.6 to +6.5 ps in the other layouts.
- A chip whose base layers came from a layout of releases 1.2 to 1.7 cannot take this release's metal-only change of release 1.3. It takes that change from commit ``f7102f5``, without the latency mend.
- The README's open list gives the rest: gcell edges one track over adjusted capacity at global route on every layout, the signature queue's depth of six without a proof, and the open items of releases 1.3 to 1.6.

Sign-off
~~~~~~~~

Runs 049 and 050 signed off every layout with ``--record``. Release 1.8 is commit ``62e033b``. The release run (run 051) was made from a clean checkout of the release commit beside the project, with an empty build folder, so that the locked limits were compared: ``make signoff SIGNOFF_ARGS=--release`` for each of the eight layouts, each metal-only change after its tape-out grade, with no more than two side by side. All eight ended ``SIGNOFF PASS``, with ``rebuilt``, ``goals``, ``faults`` and ``record`` among the passes (run 051 gives the lines as printed), and the project checks passed on all eight. Every final DEF equals that of its recorded run, so the figures above hold for the release.

Release 1.7
-----------

Release 1.7 makes the functional change of release 1.6 again on both grades' release-1.3 layouts, at the causes that kept 1.6's layouts from being a change a block owner would hand over. The function, the patches of RTL, model and cases, the bench, the limits and the six other layouts stay as they are. Only ``hoodoo_rmd_eco2`` and ``hoodoo_rmd_1200_eco2`` change (integration notes at commit ``f7102f5``, "Functional change").

.. image:: hoodoo_rmd_eco2_layout.png
   :alt: the change on the 1.125 GHz layout over the whole outline: new and rerouted nets in green, the new cells in the decoder at the west end and in the packer at the east end

The picture is made by ``make eco2-picture GRADE=hoodoo_rmd_eco2``, and ``doc/hoodoo_rmd_1200_eco2_layout.png`` by the same with the 1.2 GHz grade.

What changed
~~~~~~~~~~~~

- The logic edit stops each copied cone at every net of the 1.3 netlist whose function equals one of the changed netlist, found by structure, random simulation and SAT, and copies synthesis's buffer below a cut whose new loads pass its driver's share. It adds 341 and 342 cells where 1.6 added 541 and 544 (run 043).
- The new cells are placed again among themselves off the sites under the start's M1 and M2 wiring, the new flops that hang on start leaves among their leaves' flops, and the new logic's setup is repaired on the placed change with the start untouched.
- The CRC gate is sized like the FIFO's gates (``ICGx6p67DC``) and takes its clock through a ``BUFx4`` of the tree's list placed beside the tree net whose arrival puts the CRC flops nearest the registers' mean, tried by query among the tree nets within 25 um. Only the buffer's input is added to that net.
- The clock nets that gained pins keep their wiring, and a branch to the new pins is routed in a scratch session with every other net held as special wiring, which fails if a held wire moves. The router's incremental session then routes the changed signal nets from their old wiring, and the routed repair touches only the new cells and their nets.
- ``make eco2-report`` gives the taps tried, the flops' clock arrival against the start's registers and the endpoints of the change, on the start's and the change's extracted wiring.
- Review rows W1 to W5 cover the rework.

Figures
~~~~~~~

In ps unless stated. 1.3 from runs 021 and 022, 1.6 from runs 041 and 039, 1.7 from run 045. Release 1.6's DEFs (f7d78a7a and 641df27d) rebuild from its commit ``fc67d21``.

.. list-table::
   :header-rows: 1

   * - figure
     - ``hoodoo_rmd_eco2``: 1.3 / 1.6 / 1.7
     - ``hoodoo_rmd_1200_eco2``: 1.3 / 1.6 / 1.7
   * - cells added / removed / resized
     - 0 / 0 / 0; 827 / 190 / 0; 381 / 169 / 0
     - 0 / 0 / 0; 590 / 174 / 0; 377 / 160 / 0
   * - start nets routed again with the same pins
     - 0; 181 (5 clock nets); 4 (no clock net)
     - 0; 39 (1 clock net); 31 (2 clock nets)
   * - nets with any wire change (sign-off ``frozen``)
     - 0; 1,763; 834
     - 0; 1,206; 851
   * - clock skew at SS
     - 33.5 / 74.3 / 33.6
     - 23.8 / 59.6 / 23.7
   * - port skew at SS
     - 18.7 / 59.2 / 18.7
     - 12.4 / 47.6 / 12.1
   * - SS model ``max_clock_tree_path`` / ``min_clock_tree_path``
     - 278.6 / 139.2; 322.6 / 139.3; 278.9 / 139.3
     - 257.5 / 157.4; 276.0 / 157.7; 257.6 / 158.2
   * - ``func`` setup at SS
     - +30.4 / +30.3 / +14.0
     - +17.1 / +17.6 / +17.1
   * - ``func`` setup at TT / FF
     - +271.6 / +264.0 / +258.0; +371.1 / +370.4 / +370.7
     - +234.0 / +234.0 / +231.6; +290.4 / +290.7 / +286.7
   * - hold at SS / TT / FF, both modes
     - +15.5 / +10.9 / +5.6; +9.9 / +7.5 / +5.2; +10.9 / +8.7 / +4.8
     - +15.7 / +9.9 / +5.4; +16.9 / +11.0 / +5.3; +15.8 / +9.5 / +5.3
   * - workload power
     - 28.84 / 29.04 / 28.95 mW
     - 31.01 / 31.14 / 31.13 mW
   * - IR drop, ``VDD`` / ``VSS``
     - 1.33% / 1.18%; 1.34% / 1.18%; 1.34% / 1.18%
     - 1.41% / 1.25%; 1.42% / 1.26%; 1.42% / 1.25%
   * - SLVT, spares left
     - 6.4%, 311; 6.6%, 311; 6.4%, 311
     - 9.3%, 310; 9.3%, 310; 9.3%, 310
   * - throughput, latency
     - 987, 38 cycles in each
     - 987, 38 cycles in each

The tolerance for "as 1.3" is 3.5 ps, a little over the 3.1 ps by which two builds of 1.6 differed.

Known limitations
~~~~~~~~~~~~~~~~~

- Only nets whose pins changed are routed again: not met. The router's incremental session still moves 4 and 31 nets of the start beside the new cells (2 of them clock nets at 1.2 GHz), and routing every changed net with the rest held as special wiring left 222 to 303 markers of corner spacing and end-of-line rules that the router does not apply against special wiring (run 044). The row stays in ``signoff/pending``, so by the project's rule the changes are not signed off. Both figures are under 1.6's, so this release takes the layouts (review row W4).
- Setup at SS of the 1.125 GHz change is +14.0 ps, 16.4 ps under 1.3's, because the new flop ``u_packer.signature_pending_q`` was stitched into its chain after ``u_guided.u_difference.data_q[732]`` before the clock stage placed it in the packer, and that register's output now drives a long scan hop (run 045). The SS model's ``minimum_period`` is 875.7 ps.
- Hold at FF is +4.8 and +5.3 ps.
- The 1.2 GHz change's CRC flops arrive at FF up to 6.5 ps before the start's earliest register on the router's extraction (run 044). The clock targets are set at SS.
- The patch holds 341 and 342 logic cells where run 037's estimate of the changed logic was 190; the trial synthesis's count of the logic that differs is 368 and 370 (run 043).
- The setup repair of the placed change is not repeatable on a loaded machine: the 1.2 GHz change gave two DEFs within its release run, one of them the recorded (run 046).
- The signature queue's depth of six rests on reasoning and the bench, not on a proof. The model is the only oracle for the signature words.
- The limitations of release 1.5 hold for its six layouts.

Sign-off
~~~~~~~~

Runs 045 ran ``make signoff GRADE=hoodoo_rmd_eco2 SIGNOFF_ARGS=--record`` and the same with ``GRADE=hoodoo_rmd_1200_eco2`` at commit ``ddeb6d1``. They ended ``SIGNOFF PASS hoodoo_rmd_eco2: 31 passed; not applicable: antenna, levels, record`` and ``SIGNOFF PASS hoodoo_rmd_1200_eco2: 31 passed; not applicable: antenna, levels, record``. The project checks passed on both but ``eco2-wiring``. The views were renewed with ``make update-views``, and the LEF and pin table equal release 1.3's. The final DEFs (437c2804 and 19e1b1f1) replace release 1.6's in ``flow/released.json``.

Release 1.7 is commit ``5e55e23``. The release runs (run 046) were made from a clean checkout of the release commit beside the project, with an empty build folder, so that the locked limits were compared: the four commands of release 1.6, with no more than two side by side. Seven ended ``SIGNOFF PASS`` (run 046 gives the lines as printed), ``hoodoo_rmd_eco2`` with 32 passed. The 1.2 GHz change ended ``SIGNOFF FAIL`` on ``rebuilt`` alone, because its clock stage's setup repair swapped one more cell to SLVT in that build (DEF af6abe43 against the recorded 19e1b1f1), so it is not released as signed off. Make ran that stage again within the same run and came out with the recorded DEF. The six layouts of earlier releases kept their DEFs, and the 1.125 GHz change's equals that of run 045.

Release 1.6
-----------

Release 1.6 adds register 5 (``signature``) and a per-stripe signature word of kind 5 (a CRC-16 of the stripe's pixel words) to the function of release 1.3, as a change on every layer of both grades' release-1.3 layouts: ``hoodoo_rmd_eco2`` (889 ps) and ``hoodoo_rmd_1200_eco2`` (833 ps). With the bit clear the output is that of release 1.3 word for word. The six released layouts stay as they are, and x2 and the compact layout keep the function of 1.3 (integration notes at commit ``f7102f5``, "Functional change").

.. image:: hoodoo_rmd_eco2_layout.png
   :alt: the change on the 1.125 GHz layout: new and rerouted nets in green over the cells, the new cells in the decoder at the west end and the packer at the east end

The picture is made by ``make eco2-picture GRADE=hoodoo_rmd_eco2``, and ``doc/hoodoo_rmd_1200_eco2_layout.png`` by the same with the 1.2 GHz grade.

What changed
~~~~~~~~~~~~

- The RTL, model and case generator change by patches in ``eco/`` on top of those of 1.3 (``make eco2-source``). The decoder queues one signature bit for each closed stripe awaiting its status word (six entries), the packer steps a CRC-16 on every pixel push behind one new clock gate, and each FIFO entry and the output register gain a kind bit. 30 new flops, all in the decoder and the packer (run 037).
- ``protocol_eco2`` replaces ``protocol_eco1`` in the changes' design descriptions, and three planted faults (a wrong polynomial bit, the signature pushed without ``advance``, the CRC not reloaded by reset) each fail it (verification notes).
- ``make eco2-logic`` copies the cones of the 187 changed registers, clock-gate enables and outputs from the changed RTL synthesised again into the 1.3 change's routed netlist, sweeps the dead logic and proves the result equal to the changed RTL.
- The layout stages apply that edit with every start cell LOCKED, place the new cells again by wire length, route them in the router's incremental session and repair slew, setup and hold with the start locked (run 038). ``make signoff`` for each grade goes on to its 1.3 change and then to its 1.6 change.
- Review rows D1 to D6 cover the change.

Figures
~~~~~~~

Sign-off runs 041 for ``hoodoo_rmd_eco2`` and 039 for ``hoodoo_rmd_1200_eco2``, runs 021 and 022 for the 1.3 changes, in ps unless stated.

==================================  =========================  =========================  =========================  =========================
figure                              ``hoodoo_rmd_eco1``        ``hoodoo_rmd_eco2``        ``hoodoo_rmd_1200_eco1``   ``hoodoo_rmd_1200_eco2``
==================================  =========================  =========================  =========================  =========================
``func`` setup at SS / TT / FF      +30.4 / +271.6 / +371.1    +30.3 / +264.0 / +370.4    +17.1 / +234.0 / +290.4    +17.6 / +234.0 / +290.7
hold at SS / TT / FF, both modes    +15.5 / +10.9 / +5.6       +9.9 / +7.5 / +5.2         +15.7 / +9.9 / +5.4        +16.9 / +11.0 / +5.3
flat hold at FF in a parent         +5.6 (run 030)             +5.15                      not timed                  +5.26
workload power                      28.84 mW                   29.04 mW                   31.01 mW                   31.14 mW
IR drop, ``VDD`` / ``VSS``          1.33% / 1.18%              1.34% / 1.18%              1.41% / 1.25%              1.42% / 1.26%
SLVT                                6.4%                       6.6%                       9.3%                       9.3%
cells added / removed               0 / 0                      827 / 190                  0 / 0                      590 / 174
spares left                         311                        311                        310                        310
SS model ``max_clock_tree_path``    278.6                      322.6                      257.5                      276.0
throughput, latency                 987, 38 cycles             987, 38 cycles             987, 38 cycles             987, 38 cycles
==================================  =========================  =========================  =========================  =========================

Known limitations
~~~~~~~~~~~~~~~~~

- Only nets whose pins changed are routed again: not met, and open in ``signoff/pending`` after the three ways of run 038. The router's incremental session and its routed repair also moved the wires of 181 nets whose pins did not change, 5 of them clock leaf nets, at 1.125 GHz, and of 39 and 1 at 1.2 GHz (``make eco2-wiring``, runs 041 and 039). Routing with every other net held, as in release 1.3, stalled at 15 to 87 violations beside the new cells' pins. So the changes pass the sign-off command but not every project check, and by the project's rule they are not signed off.
- The CRC's 16 flops are the latest registers, so the skews grew (74.3 and 59.6 ps at SS) and the models' ``max_clock_tree_path`` rose by 44.0 and 18.5 ps. Timing, port budgets and the parent's register paths are met.
- The copied cones hold about 540 cells against the 250 planned, and the repair added 255 and 15 cells more, because the cones come without synthesis's buffers.
- Hold at FF is +5.2 and +5.3 ps, as thin as in 1.3.
- The signature queue's depth of six rests on reasoning and the bench, not on a proof. The model is the only oracle for the signature words.
- The 1.125 GHz change's first signed-off DEF (da80d4e6, run 039) could not be rebuilt from a clean checkout, most likely because its edit stage read the start DEF while another build in the same folder wrote it. The released layout is the clean build's f7d78a7a, signed off again in run 041 (run 040).
- The limitations of release 1.5 hold for its six layouts.

Sign-off
~~~~~~~~

Run 039 ran ``make signoff GRADE=hoodoo_rmd_eco2 SIGNOFF_ARGS=--record`` and the same with ``GRADE=hoodoo_rmd_1200_eco2``, and run 041 ran the first again on the 1.125 GHz change built from an empty build folder, after run 040 had found that run 039's DEF of that change did not rebuild. They ended ``SIGNOFF PASS hoodoo_rmd_eco2: 31 passed; not applicable: antenna, levels, record`` and ``SIGNOFF PASS hoodoo_rmd_1200_eco2: 31 passed; not applicable: antenna, levels, record``. The project checks passed but ``eco2-wiring``.

Release 1.6 is commit ``fc67d21``. The release runs (run 042) were made from a clean checkout of the release commit beside the project, with an empty build folder, so that the locked limits were compared: the four commands of release 1.5, each grade's going on to its 1.3 and 1.6 changes, with no more than two side by side. They ended ``SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_eco1: 32 passed; not applicable: antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_eco2: 32 passed; not applicable: antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_1200_eco1: 32 passed; not applicable: antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_1200_eco2: 32 passed; not applicable: antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_x2: 31 passed; not applicable: frozen, antenna, levels`` and ``SIGNOFF PASS hoodoo_rmd_compact: 31 passed; not applicable: frozen, antenna, levels``, with ``rebuilt``, ``goals``, ``faults`` and ``record`` among the passes of all eight. The project checks passed on all eight layouts but ``eco2-wiring`` on the two changes. The six released layouts kept their DEFs, and the changes' DEFs equal those of runs 041 and 039 (f7d78a7a and 641df27d), so the figures above hold for the release. After the release commit their hashes joined the released ones in ``flow/released.json``.

Release 1.5
-----------

Release 1.5 adds a compact layout of the 1.125 GHz block, ``hoodoo_rmd_compact``, beside the five layouts of release 1.4, which stay as they are and rebuild byte for byte. The compact layout has the function of release 1.3 at one pixel a cycle, the register rule included, the same ports, clock, modes, port budgets, supplies and targets as the base, and a die of 285.12 x 71.28 um (20,323 um2), 83% of the base's 24,355 um2, for a chip whose slot in the strip is at most 20,700 um2. A parent takes one of the base block, the derivative and the compact layout (integration notes, "Compact layout").

.. image:: routed_layout_compact.png
   :alt: the routed compact layout: the eight SRAMs hatched, the cells in grey, the supply straps on M7, M8 and M9

The picture is made by ``make routed-picture GRADE=hoodoo_rmd_compact`` from the final DEF of run 034.

What changed
~~~~~~~~~~~~

- The configuration ``hoodoo_rmd_compact`` runs the changed copy of release 1.3 at ``PIXELS_PER_CYCLE`` 1 (``designs/hoodoo_rmd_compact.json``). Make treats it as the derivative: it runs on the changed copy and goes on to no change of its own. No RTL changed.
- Its outline follows the rule of release 1.0 at 65% starting utilisation in place of 54%: 256 rows from its first synthesis (run 032).
- Layout settings of a configuration now include its planned utilisation, channel weights and placement density (``flow/layouts.json``), with the released values as defaults. The compact's channels are sized for even fill of each unit's home region, and its placement density is 0.70 (run 033).
- ``flow/floorplan.py`` writes the planned utilisation into the floorplan's plan, and both floorplan checks read it from there, so each change of release 1.3 is held to its tape-out's 54% and the compact to 65%.
- ``make signoff`` compares the final DEF of every released layout with the MD5 that its release recorded (``make released-def``, ``flow/released.json``).
- ``make unit-area`` gives the area after scan by unit and the outline at the configuration's planned utilisation, and ``make unit-fill`` the fill of each unit's home region and its median place in the placed DEF.
- The compact layout has its own views, pin table and integration section, and review rows C1 to C3 cover it.

Figures
~~~~~~~

The figures come from the compact layout's sign-off run 034 and its views, beside those of the base (run 016).

==================================  ==============================  ==============================
figure                              ``hoodoo_rmd`` (889 ps)         ``hoodoo_rmd_compact`` (889 ps)
==================================  ==============================  ==============================
die                                 312.12 x 78.03 um, 24,355 um2   285.12 x 71.28 um, 20,323 um2
utilisation, planned / placed       53.9% / 54.6%                   65.1% / 66.3%
cells                               42,872 synthesised, 48,048      43,258 synthesised, 47,436
                                    placed, 315 spares              placed, 315 spares
``func`` setup at SS / TT / FF      +30.4 / +271.6 / +371.1 ps      +26.3 / +268.5 / +385.1 ps
hold at SS / TT / FF, both modes    +15.5 / +10.9 / +5.6 ps         +15.5 / +10.0 / +5.7 ps
flat hold at FF in a parent         +5.6 ps (``hoodoo_rmd_eco1``,   +5.73 ps (run 034)
                                    run 030)
workload power                      28.8 mW, 8.4 mW in the SRAMs    28.5 mW, 8.4 mW in the SRAMs
IR drop, ``VDD`` / ``VSS``          1.33% / 1.18%                   1.42% / 1.26%
SLVT                                6.4%                            3.7%
throughput, latency                 987, 38 cycles                  987, 38 cycles
SS model ``minimum_period``         858.9 ps                        862.8 ps
==================================  ==============================  ==============================

Floorplans
~~~~~~~~~~

Three floorplans were judged at placement and global route (run 033). With channels shared by cell area after scan (A), the guided lane asked for 115% of its home region and placed setup at SS was -16.8 ps. With channels sized for even fill (B), it asked for 85%, as in the base, and placed setup came to -4.1 ps, within 0.5% of the period, so B was taken. Holding the packer to its home at the east end (C) trebled the global-route overflow, from 18 to 59 edges.

Known limitations
~~~~~~~~~~~~~~~~~

- Global routing left 18 gcell edges one track over adjusted capacity, all with free tracks, at C1's east edge and one at C2's corner. The C0 and C1 window slices' traffic crosses C1 on M6 there. Five ideas tried against it (run 033) did not remove it. Detailed routing ended with 0 violations. The release run's logs show 22 and 30 such edges on the two grades' released layouts, at the same corners, which their records had not stated (run 036).
- The packer stands in the south rows under NT1 and C0, not at the east end over its output pins, where the plan puts it. Its port paths keep +241.5 ps at SS.
- Hold at FF is +5.7 ps, as thin as the base's.
- ``rtl`` proves 23,523 of 25,056 compare points and holds 1,533 (``u_guided.acc_part_q`` among them) to random cycles.
- The SRAM figures rest on the typical-only SRAM view, and the workload power on the narrow-stripe workload.
- The limitations of release 1.4 hold for its five layouts.

Sign-off
~~~~~~~~

Run 034 ran ``make signoff GRADE=hoodoo_rmd_compact SIGNOFF_ARGS=--record`` at commit ``8ba72b1`` and ended ``SIGNOFF PASS hoodoo_rmd_compact: 30 passed; not applicable: frozen, antenna, levels, record``, and the project checks passed. Run 035 rebuilt the five released layouts from a clean clone with their DEF hashes compared.

Release 1.5 is commit ``9ce2495``. The release runs (run 036) were made from a clean checkout of the release commit beside the project, with an empty build folder, so that the locked limits were compared: the three commands of release 1.4 and ``make signoff GRADE=hoodoo_rmd_compact SIGNOFF_ARGS=--release``. The two grades' sign-off commands were killed for memory the first time, beside three other flows, and were run again alone on the same builds. They ended ``SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_eco1: 32 passed; not applicable: antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_1200_eco1: 32 passed; not applicable: antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_x2: 31 passed; not applicable: frozen, antenna, levels`` and ``SIGNOFF PASS hoodoo_rmd_compact: 31 passed; not applicable: frozen, antenna, levels``, with ``rebuilt``, ``goals`` (the compact's die goal among them), ``faults`` and ``record`` among the passes of all six, and the project checks passed on all six layouts. The five released layouts kept their DEFs (2136ba44, 42498b0c, a5ba99b6, 23ef6016 and 8cfa1282), and the compact layout's equals that of run 034 (dc850c94), so the figures above hold for the release. After the release commit its hash joined the released ones in ``flow/released.json``.

Release 1.4
-----------

Release 1.4 adds the derivative at two pixels a cycle, ``hoodoo_rmd_x2``, beside the four layouts of release 1.3, which stay as they are and rebuild byte for byte. The derivative has the function of release 1.3, the register rule included, the same ports, clock, modes, port budgets and supplies, and an outline of its own, 343.44 x 85.86 um, for a sensor that sends the raw stream at its full rate. A parent takes either the base block or the derivative (integration notes, "Derivative at two pixels a cycle").

.. image:: routed_layout_x2.png
   :alt: the routed derivative: the eight SRAMs hatched, the cells in grey, the supply straps on M7, M8 and M9

The picture is made by ``make routed-picture GRADE=hoodoo_rmd_x2`` from the final DEF of run 027.

What changed
~~~~~~~~~~~~

- The configuration ``hoodoo_rmd_x2`` runs the changed copy of release 1.3 at ``PIXELS_PER_CYCLE`` 2. Its design description, ``designs/hoodoo_rmd_x2.json``, passes ``RMD_PIXELS_PER_CYCLE=2`` to the RTL and the bench, and make reads it from there for synthesis, the simulators and the checks' elaboration. No RTL changed.
- Its layout settings (310 rows, the packer in the guided channel with the output pins beneath it, 21 spare groups) stand in ``flow/layouts.json`` beside those of the two grades. Every flow script is shared.
- A project check fails unless the synthesised netlist holds both guided lanes.
- Its limits are the base block's but for the throughput goal (1,939 pixels per thousand cycles) and a cell ceiling of 146,000. The die goal of 29,480 to 29,495 um2, sized by the rule of release 1.0 from its first synthesis (run 025), joined its locked limits at the release, and the release run compares them.
- The derivative has its own views, pin table and integration section, and review rows X1 to X4 cover it.
- ``make parent-timing`` times the views flat in a test parent and sets every endpoint beside the block's sign-off. Run 030, at commit ``c3fb60c``, timed ``hoodoo_rmd_x2`` and ``hoodoo_rmd_eco1`` in this way (review rows H1 to H4). Between registers the parent reads the block's own figures within 0.22 ps, so the derivative keeps its routed hold margin.
- ``make views`` also writes the block's port nets as a parent's SPEF, since ``read_spef -path`` leaves them unannotated (integration notes, "Timing the block in a parent"). This applies to every layout.
- The integration notes now tell a parent to derate the block's instance as every cell when it times by the models. The models' clock-to-output arcs are nominal, and the earlier advice to leave the instance out made the outputs read 10 to 21 ps too kind in the derivative.

Figures
~~~~~~~

The figures of the derivative come from its sign-off run 027, whose DEF (8cfa1282) the release run rebuilt unchanged.

==================================  ==============================================
figure                              ``hoodoo_rmd_x2`` (889 ps)
==================================  ==============================================
outline                             die 343.44 x 85.86 um (29,487.8 um2), core
                                    334.80 x 83.70 um, 54.0% planned
cells                               62,868 synthesised, 68,983 placed, 441 spares
``func`` setup at SS / TT / FF      +38.4 / +280.0 / +351.7 ps
hold at SS / TT / FF, both modes    +16.4 / +9.8 / +5.2 ps
flat hold at FF in a parent         +5.2 ps in both modes (run 030)
throughput, latency                 1,975 pixels per 1,000 cycles, 36 cycles in
                                    mid-row and 35 at a row end (run 024)
workload power                      49.3 mW, of it 15.4 mW in the SRAMs
IR drop, SLVT                       1.70% on VDD, 1.54% on VSS; 10.2%
SS model ``minimum_period``         851.7 ps
==================================  ==============================================

Known limitations
~~~~~~~~~~~~~~~~~

- Hold at FF is +5.2 ps, as thin as the base's 5.6 ps. The parent reads the same figure flat (run 030).
- The NT1 write data hold at FF (+8.9 ps) and all SRAM figures rest on the typical-only SRAM view.
- ``rtl`` proves 30,124 of 32,115 compare points and holds 1,991 (``u_guided.acc_part_q`` among them) to random cycles.
- Global routing left 14 gcell edges one track over adjusted capacity south of C1's corner. Detailed routing ended clean.
- The workload power rests on the narrow-stripe workload of the bench, in which the SRAMs are accessed in 49% to 80% of the cycles.
- The port nets' SPEF was joined only in the test parent, whose nets reach the pins directly. The models were compared with the parent's port registers clocked as the flat parent's reference register.
- The limitations of release 1.3 hold for the four base layouts.

Sign-off
~~~~~~~~

The derivative's records are runs 024 (bench), 025 (first synthesis and outline), 026 (floorplan and placement), 027 (sign-off) and 029 (the same from a clean clone). Run 027 ran ``make signoff GRADE=hoodoo_rmd_x2 SIGNOFF_ARGS=--record`` at commit ``1786f65`` and ended ``SIGNOFF PASS hoodoo_rmd_x2: 30 passed; not applicable: frozen, antenna, levels, record``, and the project checks passed.

Release 1.4 is commit ``f6a915e``. The release runs (run 031) were made from a clean checkout of the release commit beside the project, with an empty build folder, so that the locked limits were compared: ``make signoff SIGNOFF_ARGS=--release`` and the same with ``GRADE=hoodoo_rmd_1200``, each of which signs off the grade's tape-out layout and then its change, and the same with ``GRADE=hoodoo_rmd_x2``. They ended ``SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_eco1: 32 passed; not applicable: antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_1200_eco1: 32 passed; not applicable: antenna, levels`` and ``SIGNOFF PASS hoodoo_rmd_x2: 31 passed; not applicable: frozen, antenna, levels``, with ``rebuilt``, ``goals`` (the derivative's die goal among them), ``faults`` and ``record`` among the passes of all five, and the project checks passed on all five layouts. The four layouts of release 1.3 kept their DEFs (2136ba44, 42498b0c, a5ba99b6 and 23ef6016), and the derivative's equals that of run 027 (8cfa1282), so the figures above hold for the release. Each change of release 1.3 is still made on its grade's tape-out layout of release 1.2, checked against the DEF hash that release 1.2 recorded, so release 1.3's views are those of ``hoodoo_rmd_eco1`` and ``hoodoo_rmd_1200_eco1`` built from release 1.4.

Release 1.3
-----------

Release 1.3 changes one rule of the register interface and makes it in metal alone on both grades' release 1.2 layouts, as a fix after tape-out: a register word to an unused address (5 to 15) is now counted as an unexpected word in the status word, and the count still saturates at 255. Otherwise such a word is handled as before. Words to addresses 0 to 4 are unchanged. Releases 1.0 to 1.2 ignore such a word without counting it (interface note, "Registers").

The release adds two layouts, ``hoodoo_rmd_eco1`` and ``hoodoo_rmd_1200_eco1``, each its grade's tape-out layout with spare cells rewired. No cell is added, removed, moved or resized, fill included, and the base layers, pins, outline and clock tree are those of release 1.2. The cell in their views is still ``hoodoo_rmd``.

.. image:: hoodoo_rmd_eco1_layout.png
   :alt: the 1.125 GHz change: changed and new nets highlighted over the cells of decoder group 0 and the counter below

.. image:: hoodoo_rmd_1200_eco1_layout.png
   :alt: the 1.2 GHz change: changed and new nets highlighted between decoder group 0 and the counter

Both pictures are made by ``make eco-picture GRADE=hoodoo_rmd_eco1`` and ``GRADE=hoodoo_rmd_1200_eco1`` (``flow/eco_snapshot.tcl``) from the final DEFs of release 1.8 (runs 049 and 050, 9139c4ef and 33adb182), which carry the latency mend. They show the box of the changed wiring and 2 um around it, about 58 x 7 um in the 1.125 GHz grade and 37 x 7 um in the 1.2 GHz grade, where the new term enters the drop condition's OA211 to the right of the spare group.

What changed
~~~~~~~~~~~~

- The base design of release 1.2 (RTL, bench, cases, scripts and configurations) is unchanged, and make still rebuilds each tape-out database from it, checked against the DEF hash that release 1.2 recorded (``tests/check_def_hash.py``).
- The RTL change, to the decoder's drop condition (``eco/rtl.patch``), and the model and case generator changes are patches in ``eco/``, so that the released RTL and the tape-out layouts built from it stay as they were. Make applies them to a copy under ``build/eco1_source/`` and writes the changed protocol case, ``tests/cases/protocol_eco1``, untracked, beside the locked cases, after checking that the other eleven runs still match theirs. The case holds directed sequences that write every address from 0 to 15, cut a stripe, drop a pending header and take the count through 254, 255 and 257 (review rows E1 and E4).
- Each grade's change is a plan in ``eco/``: the tape-out nets it taps, which ``tests/prove_taps.py`` proves equal to their RTL signals, the spares it takes and the pins it moves (review row E3). The changed nets are routed in a scratch session in which every other net is held as special wiring, and only their wiring is spliced into the tape-out DEF. ``tests/check_eco_wiring.py`` compares the two DEFs net by net and fails on a changed clock net or an unlisted one (review row E2).
- Each change has its own design description (``designs/hoodoo_rmd_eco1.json``, ``designs/hoodoo_rmd_1200_eco1.json``), which names the changed copy of the RTL and runs ``protocol_eco1`` in place of ``protocol``, its own sign-off configuration with the grade's limits, a ``[frozen]`` table against the tape-out DEF and the goals of 0 cells added, removed, moved and resized, and its own views. ``make signoff`` goes on from each grade to its change.
- ``make eco-wiring``, ``make eco-spares`` and ``make eco-timing`` give the changed nets, the spares used and the slack of the tapped nets and the counter before and after.

Figures
~~~~~~~

==================================  ===============================  ===============================
figure                              ``hoodoo_rmd_eco1`` (889 ps)     ``hoodoo_rmd_1200_eco1`` (833 ps)
==================================  ===============================  ===============================
spares taken                        4 (NAND2, AOI21, INV, OAI21)     5 (the same and a second INV)
changed nets, new nets              11, 4                            10, 5
cells added, removed, moved,        0, 0, 0, 0                       0, 0, 0, 0
resized
``frozen``                          0 changes in base layers,        the same
                                    placement, pins, pin order,
                                    outline, ports, clock tree
``func`` setup at SS, TT, FF        +30.4, +271.6, +371.1 ps         +17.1, +235.8, +290.4 ps
``func`` hold at SS, TT, FF         +15.5, +10.9, +5.6 ps            +15.7, +9.9, +5.4 ps
``scan_shift`` setup at SS, TT, FF  +492.3, +597.5, +654.7 ps        +468.3, +566.7, +623.2 ps
``scan_shift`` hold at SS, TT, FF   +15.5, +10.9, +5.6 ps            +15.7, +9.9, +5.4 ps
drop path at SS, before and after   +264.1, +217.3 ps                +226.1, +179.2 ps
counter setup SS, before, after     +155.7, +157.0 ps                +120.1, +118.9 ps
counter hold FF, before, after      +33.9, +33.9 ps                  +35.4, +35.4 ps
workload power                      28.84 mW                         31.01 mW
IR drop, worse rail                 1.33%                            1.41%
SS model ``minimum_period``         858.9 ps                         815.9 ps
mutants                             29 of 30, 17 of 20               29 of 30, 17 of 20
spares left                         311 of 315                       310 of 315
``scan_en`` setup at SS, hold at    +3,278.9, +37.6 ps               +3,346.7, +56.3 ps
FF
SRAM paths, worst enable setup at   +124.1, +11.9 ps                 +72.8, +5.7 ps
SS and input hold at FF
SRAM clock slew at SS               32.7 to 33.2 ps                  32.5 to 33.3 ps
==================================  ===============================  ===============================

The figures come from runs 021 and 022. Timing, power and IR drop equal those of each grade's tape-out layout, but for ``func`` setup at TT and ``scan_shift`` setup at SS and TT, which moved by at most 1.8 ps. The drop and counter figures come from ``make eco-timing`` on both sign-off runs' parasitics, the ``scan_en`` figures from ``make scan-enable-report``, and the SRAM figures, within 0.4 ps of the tape-out's, from ``make sram-report``.

Sign-off
~~~~~~~~

Runs 021 and 022 passed the whole sign-off of each change with ``--record``: ``SIGNOFF PASS hoodoo_rmd_eco1: 31 passed; not applicable: antenna, levels, record`` and ``SIGNOFF PASS hoodoo_rmd_1200_eco1: 31 passed; not applicable: antenna, levels, record``.

Release 1.3 is commit ``4778227``. The release runs (run 023) were made from a clean checkout of the release commit beside the project, so that the locked limits were compared, with ``make signoff SIGNOFF_ARGS=--release`` and ``make signoff GRADE=hoodoo_rmd_1200 SIGNOFF_ARGS=--release``, each of which signs off the grade's tape-out layout and then its change. They ended ``SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_eco1: 32 passed; not applicable: antenna, levels``, ``SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels`` and ``SIGNOFF PASS hoodoo_rmd_1200_eco1: 32 passed; not applicable: antenna, levels``, with ``rebuilt``, ``goals``, ``faults`` and ``record`` among the passes of all four, and the project checks passed on all four layouts. Each final DEF equals that of its recorded run, so the figures above hold for the release. The pictures above were added after the release commit, with their generator.

Known limitations
~~~~~~~~~~~~~~~~~

- The scratch router does not see corner spacing against held wiring, so each change needed further rounds after the router's check of the spliced DEF: one in the 1.125 GHz grade and two in the 1.2 GHz grade. The two grades take different remedies for such markers (integration notes, "Metal-only change of release 1.3").
- The patch points are proved with Yosys's ``sat`` over cut registers, because the equivalence tool could not prove them on the routed netlists (tool notes).
- No sign-off mutant falls on the new term. The fault ``address_term_without_bit_1`` and the directed sequences of ``protocol_eco1`` cover it (review row E4).
- 38 spares of the decoder remain in the 1.125 GHz grade and 37 in the 1.2 GHz grade, of 42. Decoder group 0 keeps one AOI21 and one OAI21 in each grade, so a later change that needs more of them takes decoder group 1's.
- The limitations of release 1.2 hold for both changes.

Release 1.2
-----------

Release 1.2 adds a 1.2 GHz speed grade of the block, ``hoodoo_rmd_1200``, for the ISP's faster bin. It runs ``clk`` at 833 ps in ``func`` and fits the same slot: the same RTL as release 1.1, the same outline, pins, SRAM places, slices and spare groups. The 1.125 GHz grade, ``hoodoo_rmd``, is built from the same checkout as in release 1.1, and its layout is unchanged.

.. image:: routed_layout_1200.png
   :alt: routed layout of the 1.2 GHz grade

What changed
~~~~~~~~~~~~

- ``GRADE`` selects the grade in every make target. Each grade has its own design description (``design.json`` and ``designs/hoodoo_rmd_1200.json``), sign-off configuration, build folder and views. Both SDCs take the functional period from ``CLOCK_PERIOD_PS``, which make derives from the design description and each configuration gives as a mode variable (review rows G1 and G2). The other limits are the same for both grades.
- The 1.2 GHz grade is synthesised, placed, repaired and routed at 833 ps with the flow of release 1.1 and no setting of its own. It closed at the first layout (run 019).
- The timing models are timed on OpenROAD's extraction of the final DEF, which equals the sign-off extraction. The router's own extraction read about 16% more wire capacitance, and the 1.1 SS model stated a ``minimum_period`` of 870.3 ps against 858.6 ps measured (review row G4). The SPEF of the hand-off views is that extraction too.
- Both grades gain a TT timing model. Each grade's views carry its name in their files and Liberty libraries, while the cell stays ``hoodoo_rmd``. The hand-off SDCs hold the grade's period.
- The integration notes give each grade's clock insertion, register arrivals, power and IR drop (review row G3).
- ``make timing-classes`` sorts the failing endpoints of a sign-off database by unit and path class and breaks the worst paths down into cells, wires, skew and derate.

Figures
~~~~~~~

==================================  ===============================  ===============================
figure                              ``hoodoo_rmd`` (889 ps)          ``hoodoo_rmd_1200`` (833 ps)
==================================  ===============================  ===============================
``func`` setup at SS, TT, FF        +30.4, +271.6, +371.1 ps         +17.1, +234.0, +290.4 ps
hold at SS, TT, FF, both modes      +15.5, +10.9, +5.6 ps            +15.7, +9.9, +5.4 ps
``scan_shift`` setup at SS          +492.5 ps                        +468.3 ps
``scan_en`` setup at SS, hold FF    +3,279.1 ps, +37.6 ps            +3,346.7 ps, +56.3 ps
worst SRAM input, SS and FF         +84.4 ps (NT1), +11.9 ps (C3)    +40.3 ps (NT1), +5.7 ps (C2)
worst SRAM enable, SS and FF        +124.4 ps (RAW1), +117.0 ps      +72.8 ps (C2), +55.4 ps (NT1)
                                    (NT1)
SRAM clock pin slew at SS           32.7 to 33.2 ps                  32.5 to 33.3 ps
SS model ``minimum_period``         858.9 ps                         815.9 ps
registers' mean clock arrival, SS   254.3 ps                         217.7 ps
workload power, leakage             28.8 mW, 1.7 mW                  31.0 mW, 1.8 mW
IR drop, worse rail                 1.33%, with 3 mW a SRAM added    1.41%, with 3.2 mW a SRAM added
SLVT share                          6.4%                             9.3%
cells                               42,872 synthesised, 48,048       43,318 synthesised, 48,231
                                    placed                           placed
throughput, latency                 987 pixels per kcycle, 38        987 pixels per kcycle, 38
                                    cycles                           cycles
mutants                             29 of 30, 17 of 20               29 of 30, 17 of 20
==================================  ===============================  ===============================

The figures of ``hoodoo_rmd`` are those of run 016 and its views of this release, those of ``hoodoo_rmd_1200`` come from run 019, and both grades' SRAM and ``scan_en`` figures from ``make sram-report`` and ``make scan-enable-report`` on those layouts. The SRAM figures rest on a typical-only view and are estimates.

Sign-off
~~~~~~~~

Release 1.2 is commit ``d146eb1``. Run 019 passed the whole sign-off of the 1.2 GHz grade with ``--record``. The release runs (run 020) were made from a clean checkout of the release commit beside the project, so that the locked limits were compared, with ``make signoff SIGNOFF_ARGS=--release`` and ``make signoff GRADE=hoodoo_rmd_1200 SIGNOFF_ARGS=--release``. They ended ``SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels`` and ``SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels``, with ``rebuilt``, ``goals``, ``faults`` and ``record`` among the passes of both, and the project checks passed on both layouts. Each final DEF equals that of its recorded run, so the figures above hold for the release.

Known limitations
~~~~~~~~~~~~~~~~~

- The 1.2 GHz grade's margins are thinner than 1.1's: setup at SS 17.1 ps, hold at FF 5.4 ps, and SRAM input hold at FF 5.7 ps, the last an estimate.
- The two grades have trees of different depth. A parent balanced for one grade misses the port budgets of the other by 36.6 ps at SS.
- The routed stages still read the router's extraction, which is pessimistic for setup by 4 to 12 ps against sign-off's.
- The limitations of release 1.1 below hold for both grades, but for the typical-corner timing model, which both grades now have.

Release 1.1
-----------

Release 1.1 recovers power. Each SRAM is clocked only in the cycles in which it is read or written, through a clock gate of its own, and the workload's power falls from 45.6 mW to 28.8 mW at SS. The function, the ports, the outline, the pins, the slices, the spare cells and every target of release 1.0 stay as they were. It is built from the release commit by ``make signoff`` and ``make views``, and the release run of the sign-off command passed on it (see Sign-off below).

What changed
~~~~~~~~~~~~

- The RTL changes the SRAM wrapper and the read capture (commit ``6183aee``), for the SRAM clock power that the sign-off power report of run 015 showed and for review rows P1 to P5.
- ``rmd_sram_256x64`` puts the macro clock behind an ``rmd_clock_gate`` enabled by ``read | write``, with its test enable on ``scan_en``. In ``scan_shift`` the gates pass the clock.
- ``rmd_read_capture`` asserts that every capture loads in the cycle after its read, because the gated macro holds its last word and a late capture would pass unseen. The specification gives the gate, the held word and the capture rule (Memories, Memory accesses, Clocking, Power).
- The tree stage sizes each SRAM gate to ICGx8DC, places it at the SRAM clock pin and hangs its clock pin where the SRAM clock pin hung in 1.0. The repair stage moves the buffer in front of the gate and judges each move on the gate's enable setup as well.
- A hold ECO stage after routing pads the endpoints under 6 ps at FF and routes only their nets again (11 cells).
- A project check (``make sram-gates``) finds every SRAM clock pin driven through its own gate. ``make sram-report`` gives each SRAM's read, input and enable paths and its clock pin's slew.
- The sign-off configuration adds 3 mW to each SRAM, so that IR drop is judged at or above the specification's condition, and holds ``power_mw`` less those 24 mW to at most 33 mW (goal ``workload_power_mw``). Two sign-off faults show the capture assertion and the gate check failing on a late capture and on a bypassed gate.
- The timing models are rebuilt. The LEF and the pin table are unchanged.

Power before and after
~~~~~~~~~~~~~~~~~~~~~~

==================================  ==================  ==================
figure (workload, ``func``, SS)     1.0 (run 015)       1.1 (run 016)
==================================  ==================  ==================
workload power                      45.6 mW             28.8 mW
SRAMs                               25.4 mW             8.4 mW
flops, logic, clock tree            8.3, 7.6, 4.2 mW    8.3, 7.7, 4.4 mW
leakage                             1.7 mW              1.7 mW
sign-off ``power_mw``               45.6 mW             52.8 mW (24 mW added)
IR drop, worse rail                 1.04%               1.33%, at 52.8 mW
==================================  ==================  ==================

Figures
~~~~~~~

================================  ==========================================
figure                            release layout
================================  ==========================================
``func`` setup at SS, TT, FF      +30.4, +271.6, +371.1 ps
hold at SS, TT, FF, both modes    +15.5, +10.9, +5.6 ps
``scan_shift`` setup at SS        +492.5 ps
``scan_en`` setup at SS, hold     +3,279.1 ps, +37.6 ps
at FF
worst SRAM input, SS and FF       +84.4 ps (NT1), +11.9 ps (C3)
worst SRAM enable, SS and FF      +124.4 ps (RAW1), +117.0 ps (NT1)
SRAM clock pin slew at SS         32.7 to 33.2 ps
throughput, latency               987 pixels per kcycle, 38 cycles
die                               312.12 x 78.03 um, 24,355 um2
cells                             42,872 synthesised, 48,048 placed
SLVT share                        6.4%
mutants                           29 of 30, 17 of 20
================================  ==========================================

The figures are those of run 016, which recorded them in ``runs/signoff.csv``, and of ``make sram-report`` and ``make scan-enable-report`` on its layout. The SRAM figures rest on a typical-only view and are estimates.

Sign-off
~~~~~~~~

Release 1.1 is commit ``00e3a5a``. Run 016 passed the whole sign-off on its layout with ``--record``. The release run (run 017) was made from a clean checkout of the release commit beside the project, so that the locked limits were compared, with ``make signoff SIGNOFF_ARGS=--release``. It ended ``SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels``, the power goal, both faults and the record check among the passes, and the project checks passed, the SRAM gate check among them. Its final DEF equals that of run 016, so the figures above hold for it.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM model has a typical view only. Every path through an SRAM is timed under 10% derates and is an estimate, and the timing models mark such arcs. The SRAMs' power is what their Liberty states.
- Hold at FF has 5.6 ps of slack and setup at SS 30.4 ps. Latency is 2 cycles under its bound of 40, and throughput 0.3% over its goal of 984.
- The workload power rests on the bench's workload, whose narrow stripes and gaps lower the SRAMs' access duty to 25% to 41%. Full-width rows without gaps access them more often, up to about 3/8, 1/2 and 5/16 of the cycles, and take more power.
- The capture assertion runs in simulation only. The bench alone no longer sees a capture that waits a cycle, because the gated macro holds its word.
- After a change to a narrower stripe, the wider row time holds for three row slots (review row F1). The interface note states the rule.
- In four-state simulation from an unknown start, the first output words carry unknown bits. The control outputs stay known.
- Mutant survivor 99 changes only the cycle in which the second word of a row is taken, which the interface note does not promise, and has no test.
- There is no typical-corner timing model.
- The SRAM has no layout in the kit and stays an empty box in the GDS.

Release 1.0
-----------

Release 1.0 is the first hand-off of ``hoodoo_rmd`` to chip integration: the RGBW remosaic and denoise block at one pixel a cycle, as a flat ASAP7 macro of 312.12 by 78.03 um with eight ``fakeram_256x64`` SRAMs, signed off at 889 ps at SS. It is built from the release commit by ``make signoff`` and ``make views``, and the release run of the sign-off command passed on it (see Sign-off).

Contents
~~~~~~~~

- RTL frozen at commit ``94e0102``, with ``PIXELS_PER_CYCLE`` at 1, which the sizing rule chose from a trial synthesis of both values (43,270 cells at 1 and 61,253 at 2, run 007). The later commits change the testbench, the constraints, the flow and the documents, not the RTL. Later RTL changes need a reason from a report, a review or a failing test.
- The outline, sized at the freeze from the standard cells after scan (6,822 um2, that is 6,229 plus 593 for scan) and the SRAMs (5,618 um2). At 54% utilisation and 4:1 they gave a core of 303.48 x 75.87 um (281 rows) and the die of 312.12 x 78.03 um. The floorplan keeps that outline (``flow/floorplan.py``).
- Constraints of both modes, ``constraints/func.sdc`` and ``constraints/scan_shift.sdc``, with ``scan_en`` timed in ``scan_shift``.
- The bench, which counts the SRAM accesses in every run.
- The flow from synthesis to GDS, with the slice script ``flow/slices.py``, the scan swap and stitch, the power grid, the clock tree with the SRAM clock taps, repair, routing and 315 spare cells for metal-only fixes.
- Hand-off views, built by ``make views`` under ``build/flow/views/``: the GDS, the abstract LEF, SS and FF timing models, the routed netlist, the SPEF and the SDC of both modes. The LEF, the two models and the pin table are also committed (``views/``, ``doc/integration_pins.rst``) and compared with each build by the sign-off command.
- The integration notes (``doc/integration.rst``), the specification, the interface note, the verification notes and the review table.

Figures
~~~~~~~

================================  ==========================================
figure                            release layout
================================  ==========================================
``func`` setup at SS, TT, FF      +23.2, +269.6, +342.8 ps
hold at SS, TT, FF, both modes    +18.2, +10.8, +3.7 ps
``scan_shift`` setup at SS        +544.0 ps
``scan_en`` setup at SS, hold     +3,277.5 ps, +20.7 ps
at FF
throughput, latency               987 pixels per kcycle, 38 cycles
die                               312.12 x 78.03 um, 24,355 um2
cells                             43,262 synthesised, 47,838 placed
power, IR drop at SS              45.6 mW (25.4 mW in the SRAMs), 1.04%
SLVT share                        4.2%
================================  ==========================================

The figures are those of run 013, which recorded them in ``runs/signoff.csv``.

Sign-off
~~~~~~~~

Release 1.0 is commit ``7e3472b``. The release run (run 014) was made from a clean checkout beside the project, so that the locked limits were compared, with ``make signoff SIGNOFF_ARGS=--release``. It ended ``SIGNOFF PASS hoodoo_rmd: 30 passed; not applicable: frozen, antenna, levels, faults``, the outline goal and the record check among the passes, and the project checks passed. Its final DEF equals that of run 013, so the figures above hold for it.

Known limitations
~~~~~~~~~~~~~~~~~

- The SRAM model has a typical view only. Every path through an SRAM is timed under 10% derates and is an estimate, and the timing models mark such arcs.
- Hold at FF has 3.7 ps of slack and setup at SS 23.2 ps. Latency is 2 cycles under its bound of 40, and throughput 0.3% over its goal of 984.
- After a change to a narrower stripe, the wider row time holds for three row slots (review row F1). The interface note states the rule.
- In four-state simulation from an unknown start, the first output words carry unknown bits. The control outputs stay known.
- Mutant survivor 99 changes only the cycle in which the second word of a row is taken, which the interface note does not promise, and has no test.
- There is no typical-corner timing model.
- The SRAM has no layout in the kit and stays an empty box in the GDS.
