021: the metal-only change on the 1.125 GHz tape-out layout, signed off
=======================================================================

The tape-out database of ``hoodoo_rmd`` was rebuilt with ``make gds THREADS=8`` and its DEF matched release 1.2's hash (MD5 2136ba44, ``check_def_hash: PASS``). ``make views GRADE=hoodoo_rmd_eco1`` then applied the plan ``eco/hoodoo_rmd_eco1.json`` at commit 92bd83e: the proof of the six tapped nets, the spare rewiring, the changed nets routed in a scratch session with four threads, and the splice. The whole sign-off ran on that layout with ``make signoff GRADE=hoodoo_rmd_eco1 SIGNOFF_ARGS=--record THREADS=8``:

::

   SIGNOFF PASS hoodoo_rmd_eco1: 31 passed; not applicable: antenna, levels, record
   frozen: base_layers, placement, pins, pin_order, outline, ports, clock_tree: 0 changes each
   goals: cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0 each)
   nets_rerouted 15, router_violations 0, drc_violations 0

That sign-off ran on the DEF of MD5 a5ba99b6. The build was made again at 92bd83e, which names the remedy for markers in the plan, and gave the same DEF byte for byte, and the same views. The project's own checks passed on it (``make own-checks GRADE=hoodoo_rmd_eco1``), the wiring check and spare report among them.

Patch points
------------

``tests/prove_taps.py`` proved the six tapped nets of the tape-out netlist (``_40297_``, ``_40295_``, ``_40294_``, ``_09905_``, ``_09904_``, ``_40269_``) equal to ``register_take``, ``head[27]``, ``head[26]``, ``~head[25]``, ``~head[24]`` and ``~drop`` of the released RTL, with every register cut in both designs: 72 cells and 61 registers in their cones, ``prove_taps: PASS, every tap equals its RTL signal over the same registers and ports``. It ran before the layout was touched. The counter's increment condition ahead of the saturation is ``~drop``, which the tape-out carries on ``_40269_`` into an inverter beside the counter.

Routing rounds
--------------

The scratch router reported 0 violations in round 1. The router's check of the spliced DEF, with every net regular, found one marker on a changed net: corner spacing on M3 between ``_40294_`` (head bit 26) and ``net12`` at (74.54, 67.09). Round 2 routed the changed nets around a keep-out 0.1 um beyond that marker, and its check found none. The same plan with the other remedy, ``net12`` left regular, cleared that marker but found a new one between the tie net ``spare_decoder_0_low_0`` and ``scan_en_buffer_0_309_out``, and its third round stopped with DRT-1231 on a scan-enable pin that had no access point among the held wiring. The plan therefore keeps the keep-out.

The change
----------

Spares taken, all in decoder group 0 (places in um, lower left):

===========================  ======  ===============  =======================================
spare                        kind    place            wiring
===========================  ======  ===============  =======================================
``spare_decoder_0_nand2_2``  NAND2   (67.77, 67.23)   ~a1, ~a0 to ``eco1_address_low``
``spare_decoder_0_aoi21_0``  AOI21   (67.72, 67.50)   a2, ``eco1_address_low``, a3 to ``eco1_register_unused_n``
``spare_decoder_0_inv_0``    INV     (67.93, 66.69)   ``register_take`` to ``eco1_register_take_n``
``spare_decoder_0_oai21_0``  OAI21   (68.85, 67.77)   the two above and ``~drop`` to ``eco1_drop``
===========================  ======  ===============  =======================================

``eco1_drop`` drives the counter's increment (``_75722_.A3``) and the inverter ``_75721_`` beside the counter, which gave ``~drop`` before. ``_75705_.B2`` moves from ``~drop`` to that inverter's output ``_40292_``. ``make eco-wiring GRADE=hoodoo_rmd_eco1`` lists 11 changed nets (the six tapped nets, ``_40292_`` and four tie nets that lost spare pins) and 4 new nets, and no clock net. ``eco1_drop`` is 86.0 um long, where the ``~drop`` net it replaces at the counter was 75.2 um. The whole layout has 35 um more wire and 235 more vias than the tape-out.

Figures
-------

The figures of the tape-out come from its sign-off on this machine (``make signoff-command``, ``SIGNOFF PASS hoodoo_rmd: 31 passed``).

==================================  ===========================  ===========================
figure                              tape-out (release 1.2)       change (this run)
==================================  ===========================  ===========================
``func`` setup at SS, TT, FF        +30.4, +271.6, +371.1 ps     +30.4, +271.6, +371.1 ps
``func`` hold at SS, TT, FF         +15.5, +10.9, +5.6 ps        +15.5, +10.9, +5.6 ps
``scan_shift`` setup at SS, TT, FF  +492.5, +597.3, +654.7 ps    +492.3, +597.5, +654.7 ps
``scan_shift`` hold at SS, TT, FF   +15.5, +10.9, +5.6 ps        +15.5, +10.9, +5.6 ps
clock skew, port skew at SS         33.5, 18.7 ps                33.5, 18.7 ps
workload power, leakage             28.84 mW, 1.71 mW            28.84 mW, 1.71 mW
IR drop VDD, VSS                    1.33%, 1.18%                 1.33%, 1.18%
mutants                             29 of 30, 17 of 20           29 of 30, 17 of 20
throughput, latency                 987, 38                      987, 38
==================================  ===========================  ===========================

``scan_en`` at SS and FF (``make scan-enable-report``): setup +3,278.9 ps at the SRAM clock gates, against +3,279.1 ps in the tape-out, and hold +37.6 ps, as before. The SRAM paths (``make sram-report``): worst input +84.4 ps at SS and +11.9 ps at FF, worst enable +124.1 ps at SS (tape-out +124.4 ps) and +117.0 ps at FF, clock pin slew 32.7 to 33.2 ps at SS; every SRAM figure is within 0.3 ps of the tape-out's.

The sign-off's clock arrival at SS is 276.0 ps in both layouts, and the clock skew 33.5 ps. The own checks found the 12 chains shifting every bit, 97.58% of flops behind clock gates, every SRAM clock pin behind its own gate and 6.4% SLVT, as in the tape-out.

``make eco-timing GRADE=hoodoo_rmd_eco1`` timed the tapped nets, the new nets and the counter's eight registers on both sign-off runs' parasitics, one corner a session:

==========================  ============================  ============================
nets                        setup at SS, before, after    hold at FF, before, after
==========================  ============================  ============================
counter ``unexpected_q``    +155.7, +157.0 ps             +33.9, +33.9 ps
``~drop`` (``_40269_``)     +264.1, +217.3 ps             +100.0, +111.0 ps
``register_take``           +347.1, +228.0 ps             +82.8, +89.7 ps
address bits 27 to 24       +319.8, +294.9 ps (worst)     +56.1, +60.9 ps (worst)
new nets                    +217.3 ps (worst)             +92.0 ps (worst)
==========================  ============================  ============================

The new term adds about 47 ps to the drop path at SS, which keeps 217 ps. No tapped net loses hold.

Function
--------

The bench ran the twelve runs with ``protocol_eco1`` in place of ``protocol``: 15 of 15 items passed, 987 pixels per kcycle, latency 38 cycles. Coverage: 100% of lines, 99.5% of branches. The fault ``address_term_without_bit_1`` failed the bench in ``protocol_eco1`` at the status word after the write to address 6 (expected 40020001). ``equiv`` proved the final netlist equal to the netlist synthesised from the changed RTL, and ``rtl`` proved it against the changed RTL (6,607 of 8,146 register next states by proof, the rest on 64 random runs of 20,000 cycles, as in release 1.2). No mutant of the draw fell on the new term (see the design review, row E4).

Failed on the way, and not checked
----------------------------------

- The first sign-off of this change, on the layout of commit f410fc4, ended ``SIGNOFF FAIL`` with ``frozen`` and ``routing`` failed. ``frozen`` refused an ``except`` entry that matched no change, since the spares keep their places and sizes, and the entry was removed. ``routing`` found the corner-spacing marker that the routing rounds of commit 2c495dc now catch before sign-off.
- The first start of this run's sign-off, in a build folder that had lost the untracked case, stopped at ``coverage`` with ``tests/cases/protocol_eco1/`` missing. Since 92bd83e a change's sign-off makes the changed copy and case first.
- The equivalence tool did not prove the tapped nets on the routed netlist (tool notes), so the proof is Yosys's ``sat`` in ``tests/prove_taps.py``, which was seen to fail on a plan with one inversion flipped.
- ``rtl`` proves 6,607 of 8,146 register next states and holds the rest to 64 random runs of 20,000 cycles, as in release 1.2. It is not a full proof of the changed layout against the changed RTL. ``equiv`` proves all 8,146 against the new synthesis.
- No mutant of the sign-off draw fell on the new term (review row E4).
- The SRAM and ``scan_en`` figures rest on the SRAM's typical-only view and are estimates.
