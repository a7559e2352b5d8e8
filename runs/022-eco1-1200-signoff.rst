022: the metal-only change on the 1.2 GHz tape-out layout, signed off
=====================================================================

The tape-out database of ``hoodoo_rmd_1200`` was rebuilt with ``make gds GRADE=hoodoo_rmd_1200 THREADS=8`` and its DEF matched release 1.2's hash (MD5 42498b0c, ``check_def_hash: PASS``). ``make views GRADE=hoodoo_rmd_1200_eco1`` then applied the plan ``eco/hoodoo_rmd_1200_eco1.json`` at commit 92bd83e, and the whole sign-off ran on that layout with ``make signoff GRADE=hoodoo_rmd_1200_eco1 SIGNOFF_ARGS=--record THREADS=8``:

::

   SIGNOFF PASS hoodoo_rmd_1200_eco1: 31 passed; not applicable: antenna, levels, record
   frozen: base_layers, placement, pins, pin_order, outline, ports, clock_tree: 0 changes each
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each)
   nets_rerouted 15, router_violations 0, drc_violations 0

The final DEF has MD5 23ef6016, and a second build from the same commit gave it byte for byte. The project's own checks passed on it (``make own-checks GRADE=hoodoo_rmd_1200_eco1``), the wiring check and spare report among them.

Patch points
------------

``tests/prove_taps.py`` proved the six tapped nets of the tape-out netlist (``_009351_``, ``_040452_``, ``_040454_``, ``_009585_``, ``_009584_``, ``_040430_``) equal to ``register_take``, ``head[27]``, ``head[26]``, ``~head[25]``, ``~head[24]`` and ``~drop`` of the released RTL, with every register cut in both designs: 68 cells and 61 registers in their cones, ``prove_taps: PASS, every tap equals its RTL signal over the same registers and ports``. It ran before the layout was touched. The counter takes the increment condition in the other polarity here, so the change ends in a second inverter.

Routing rounds
--------------

This layout needed the second remedy for markers. The first build of the change, at commit 2c495dc, turned each marker into a keep-out. Round 1's check found three corner-spacing markers on changed nets (``_009351_`` against ``_040461_`` on M2 at (107.56, 65.50), ``eco1_drop_n`` against ``_009759_`` on M3 at (90.88, 68.88) and against ``_040426_`` on M2 at (101.19, 68.44), the last over the cell that ``eco1_drop_n`` drives). With their keep-outs the scratch router kept three to four violations from its third to its sixtieth iteration, and the run was stopped.

At 92bd83e the unchanged net of each marker stays regular in the next round, with its wiring, and the scratch session fails if the router changes it. Round 2, with ``_009759_``, ``_040426_`` and ``_040461_`` regular, cleared the three markers, and its check found one new one: ``_009584_`` (head bit 24) against the clock net ``clknet_leaf_57_clk`` on M3 at (101.93, 66.86). Round 3 kept that net regular as well, its wiring came out unchanged, and the check found no marker. The wiring check then found no clock net changed.

The change
----------

Spares taken, all in decoder group 0 (places in um, lower left):

===========================  ======  ===============  =======================================
spare                        kind    place            wiring
===========================  ======  ===============  =======================================
``spare_decoder_0_nand2_2``  NAND2   (75.55, 66.69)   ~a1, ~a0 to ``eco1_address_low``
``spare_decoder_0_aoi21_0``  AOI21   (75.33, 67.50)   a2, ``eco1_address_low``, a3 to ``eco1_register_unused_n``
``spare_decoder_0_inv_0``    INV     (75.71, 66.42)   ``register_take`` to ``eco1_register_take_n``
``spare_decoder_0_oai21_0``  OAI21   (76.95, 67.23)   the two above and ``~drop`` to ``eco1_drop``
``spare_decoder_0_inv_1``    INV     (76.03, 66.69)   ``eco1_drop`` to ``eco1_drop_n``
===========================  ======  ===============  =======================================

The counter's increment gate ``_076455_`` (pin B2) moves from ``~drop`` to ``eco1_drop_n``. ``make eco-wiring GRADE=hoodoo_rmd_1200_eco1`` lists 10 changed nets (the six tapped nets and four tie nets that lost spare pins) and 5 new nets, and no clock net. ``eco1_drop_n`` runs 28.4 um from the spare group to the counter. The whole layout has 59 um more wire and 184 more vias than the tape-out.

Figures
-------

The figures of the tape-out come from its sign-off on this machine (``make signoff-command GRADE=hoodoo_rmd_1200``, ``SIGNOFF PASS hoodoo_rmd_1200: 31 passed``).

==================================  ===========================  ===========================
figure                              tape-out (release 1.2)       change (this run)
==================================  ===========================  ===========================
``func`` setup at SS, TT, FF        +17.1, +234.0, +290.4 ps     +17.1, +235.8, +290.4 ps
``func`` hold at SS, TT, FF         +15.7, +9.9, +5.4 ps         +15.7, +9.9, +5.4 ps
``scan_shift`` setup at SS, TT, FF  +468.3, +568.5, +623.2 ps    +468.3, +566.7, +623.2 ps
``scan_shift`` hold at SS, TT, FF   +15.7, +9.9, +5.4 ps         +15.7, +9.9, +5.4 ps
clock skew, port skew at SS         23.8, 12.4 ps                23.8, 12.4 ps
workload power, leakage             31.01 mW, 1.79 mW            31.01 mW, 1.79 mW
IR drop VDD, VSS                    1.41%, 1.25%                 1.41%, 1.25%
mutants                             29 of 30, 17 of 20           29 of 30, 17 of 20
throughput, latency                 987, 38                      987, 38
==================================  ===========================  ===========================

``scan_en`` at SS and FF (``make scan-enable-report``): setup +3,346.7 ps and hold +56.3 ps, as in the tape-out. The SRAM paths (``make sram-report``): worst input +40.3 ps at SS and +5.7 ps at FF, worst enable +72.8 ps at SS and +55.4 ps at FF, clock pin slew 32.5 to 33.3 ps at SS; every SRAM figure is within 0.4 ps of the tape-out's.

The sign-off's clock arrival at SS (237.4 ps) and the clock skew (23.8 ps) are the tape-out's. The own checks found the 12 chains shifting every bit, 97.58% of flops behind clock gates, every SRAM clock pin behind its own gate and 9.3% SLVT, as in the tape-out.

Hold at FF is 5.35 ps in both. ``make eco-timing GRADE=hoodoo_rmd_1200_eco1`` timed the tapped nets, the new nets and the counter's eight registers on both sign-off runs' parasitics, one corner a session:

==========================  ============================  ============================
nets                        setup at SS, before, after    hold at FF, before, after
==========================  ============================  ============================
counter ``unexpected_q``    +120.1, +118.9 ps             +35.4, +35.4 ps
``~drop`` (``_040430_``)    +226.1, +179.2 ps             +80.9, +99.7 ps
``register_take``           +227.7, +198.6 ps             +77.5, +89.1 ps
address bits 27 to 24       +272.2, +256.3 ps (worst)     +57.5, +64.3 ps (worst)
new nets                    +179.2 ps (worst)             +78.2 ps (worst)
==========================  ============================  ============================

The new term adds about 47 ps to the drop path at SS, which keeps 179 ps. No tapped net loses hold.

Function
--------

The bench ran the twelve runs with ``protocol_eco1`` in place of ``protocol``: 15 of 15 items passed. The fault ``address_term_without_bit_1`` failed the bench in ``protocol_eco1`` at cycle 16,431, the status word after the write to address 6 (expected 40020001, got 40020000). ``equiv`` proved the final netlist equal to the netlist synthesised from the changed RTL at 833 ps, and ``rtl`` proved it against the changed RTL (6,595 of 8,146 register next states by proof, the rest on 64 random runs of 20,000 cycles). No mutant of the draw fell on the new term (design review, row E4).

Failed on the way, and not checked
----------------------------------

- The first sign-off of this change, on the layout of commit f410fc4, ended ``SIGNOFF FAIL`` with ``frozen`` and ``routing`` failed. ``frozen`` refused an ``except`` entry that matched no change, since the spares keep their places and sizes, and the entry was removed. ``routing`` found the corner-spacing markers that the routing rounds of commit 2c495dc now catch before sign-off.
- The first start of this run's sign-off, in a build folder that had lost the untracked case, stopped at ``coverage`` with ``tests/cases/protocol_eco1/`` missing. Since 92bd83e a change's sign-off makes the changed copy and case first.
- The equivalence tool did not prove the tapped nets on the routed netlist (tool notes), so the proof is Yosys's ``sat`` in ``tests/prove_taps.py``, which was seen to fail on a plan with one inversion flipped.
- ``rtl`` proves 6,595 of 8,146 register next states and holds the rest to 64 random runs of 20,000 cycles, as in release 1.2. It is not a full proof of the changed layout against the changed RTL. ``equiv`` proves all 8,146 against the new synthesis.
- No mutant of the sign-off draw fell on the new term (review row E4).
- The SRAM and ``scan_en`` figures rest on the SRAM's typical-only view and are estimates.
