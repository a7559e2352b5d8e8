019: the 1.2 GHz grade laid out at its own period, and signed off
=================================================================

The first lever of run 018 was to give every step the grade's period. The flow of the 1.2 GHz grade ran from a clean build folder with ``make gds GRADE=hoodoo_rmd_1200 THREADS=8`` at commit 9916363, with no setting of its own: the scripts, margins and floorplan are those of release 1.1, and only the design description's 0.833 ns differs. Synthesis, global placement, the tree, repair and routing therefore all timed the cones at 833 ps. The whole sign-off then ran on that layout with ``make signoff GRADE=hoodoo_rmd_1200 SIGNOFF_ARGS=--record``:

::

   SIGNOFF PASS hoodoo_rmd_1200: 30 passed; not applicable: frozen, antenna, levels, record
   setup_slack_func_SS_ns 0.017069   hold_slack_func_FF_ns 0.00535   power_mw 56.607
   workload_power_mw 31.007   ir_drop_pct 1.4137   placed_cells 48231   synth_cells 43318

The project's own checks passed on the routed netlist and DEF (``make own-checks GRADE=hoodoo_rmd_1200``). The first pass of them failed the floorplan check on chain 0, while the scan shift simulation passed all 12 chains. Repair had put a ``CKINVDCx20`` on the chain, and the check passed buffers and inverters only by the prefixes BUF, HB and INV. It now also follows CKBUF and CKINV cells (commit 2a4a12f), and reported the chain whole.

Stage by stage
--------------

The flow's own figures at SS (func setup) and FF (func hold), against release 1.1's at 889 ps. The routed stages read the router's extraction, which is pessimistic against sign-off's (run 018).

=================================  ===================  ====================
stage                              1.1 at 889 ps        1.2 GHz at 833 ps
=================================  ===================  ====================
synthesis estimate                 +7 ps, 42,880 cells  +7 ps, 43,326 cells
placed, before repair              -57.4 ps             -49.5 ps
repaired, placement parasitics     +30.1 ps, SLVT 9.3%  +22.1 ps, SLVT 7.4%
global route, after repair         +30.2 ps             +12.1 ps, SLVT 9.3%
routed ECO (router's extraction)   +18.7 ps, 6.2 ps     +13.1 ps, 6.1 ps
sign-off, setup SS, hold FF        +30.4 ps, +5.6 ps    +17.1 ps, +5.4 ps
=================================  ===================  ====================

Synthesis at 833 ps chose faster structures for the same estimate of +7 ps, at 0.6% more cell area. The placed worst slack at the shorter period was therefore 8 ps better than release 1.1's at 889 ps. Repair at global route spent SLVT on the cones that miss, and the share settled at 9.3% of cells (4,489 of 48,231), against 6.4% in 1.1. The ECO stage added 39 hold cells in two rounds.

Figures at sign-off
-------------------

==================================  ===========================  ===========================
figure                              1.1 (run 016, 889 ps)        1.2 GHz (this run, 833 ps)
==================================  ===========================  ===========================
``func`` setup at SS, TT, FF        +30.4, +271.6, +371.1 ps     +17.1, +234.0, +290.4 ps
hold at SS, TT, FF, both modes      +15.5, +10.9, +5.6 ps        +15.7, +9.9, +5.4 ps
``scan_shift`` setup at SS          +492.5 ps                    +468.3 ps
``scan_en`` setup at SS, hold FF    +3,279.1, +37.6 ps           +3,346.7, +56.3 ps
port skew at SS                     18.7 ps                      12.4 ps
clock slew at TT, worst             25.8 ps                      24.5 ps
SRAM clock pin slew at SS           32.7 to 33.2 ps              32.5 to 33.3 ps
worst SRAM input, setup SS          +84.4 ps (NT1)               +40.3 ps (NT1 address)
worst SRAM input, hold FF           +11.9 ps (C3)                +5.7 ps (C2)
worst SRAM enable, setup SS         +124.4 ps (RAW1)             +72.8 ps (C2)
worst SRAM enable, hold FF          +117.0 ps (NT1)              +55.4 ps (NT1)
SLVT share                          6.4%                         9.3%
cells                               42,872 synth, 48,048 placed  43,318 synth, 48,231 placed
workload power, leakage             28.84 mW, 1.71 mW            31.01 mW, 1.79 mW
sign-off ``power_mw``               52.84 mW (24 mW added)       56.61 mW (25.6 mW added)
IR drop VDD, VSS                    1.33%, 1.18%                 1.41%, 1.25%
throughput, latency                 987, 38 (row end 38)         987, 38 (row end 38)
mutants                             29 of 30, 17 of 20           29 of 30, 17 of 20
==================================  ===========================  ===========================

The SRAM figures come from ``make sram-report``, the ``scan_en`` figures from ``make scan-enable-report``, both on this run's database and parasitics, and rest on the typical-only SRAM view, so they are estimates. The outline, pins (the LEF equals 1.1's), SRAM places and channels (the floorplan plan equals 1.1's) and slices (1,128 of 1,128 within one site) are as in 1.1, and so are the spare groups' number, mix and rule (``make spare-report``: 15 groups, 315 spares, 0 faults). The groups' places follow the placement, which put the packer's 206 cells at a median x of 164 um, beside the guided lane's output, rather than 290 um by the output pins as in 1.1. Its two spare groups moved with it, and the output ports keep +134.7 ps of setup at SS.

Power by group of instances, on the workload at SS (our grouping of the power check's ``instances.tsv``):

===================  ===========================  ===========================
group                1.1 (run 016)                1.2 GHz
===================  ===========================  ===========================
SRAMs                8.44 mW                      8.94 mW
flip-flops           8.26 mW                      8.90 mW
clock tree buffers   4.15 mW (856)                4.35 mW (760)
clock gates          0.27 mW                      0.31 mW
hold buffers         0.13 mW (2,399)              0.17 mW (2,311)
other logic          7.58 mW                      8.34 mW
SLVT leakage         0.17 mW                      0.26 mW
===================  ===========================  ===========================

The workload takes 25.8 pJ a cycle at 1.2 GHz and 25.6 pJ at 1.125 GHz. SLVT costs 0.09 mW of leakage more than in 1.1.

The worst paths
---------------

``make timing-classes`` on this layout finds no failing endpoint. The worst 20 setup paths at SS still end in the range kernels, difference registers, multiplies and reciprocals, with a mean of 714.5 ps in cells (771.5 ps on the 1.1 layout at 833 ps), 9.1 ps in wires, -16.1 ps of skew and 46.5 ps of derate:

=====  ===========================================  ========================  =====  =====  =====  ====  ======
slack  endpoint                                     class                     cells  wires  skew   CRPR  derate
=====  ===========================================  ========================  =====  =====  =====  ====  ======
17.1   u_guided.g_kernel[5].u_similarity.low_q[13]  range kernel              725.9  12.8   -21.9  12.8  45.9
19.8   u_guided.g_kernel[5].u_similarity.low_q[15]  range kernel              723.3  12.8   -21.9  12.8  45.8
23.3   u_guided.g_kernel[5].u_similarity.low_q[12]  range kernel              713.4  12.7   -22.0  12.8  45.3
25.0   u_guided.g_kernel[5].u_similarity.low_q[9]   range kernel              713.2  12.5   -21.7  12.8  45.3
30.1   u_guided.difference_q[83]                    difference and magnitude  723.0  11.4   -12.5  12.8  46.3
30.3   u_guided.slot_white_q[46]                    other                     700.8  9.4    -16.5  6.7   51.7
=====  ===========================================  ========================  =====  =====  =====  ====  ======

Levers not used
---------------

Placement and repair settings of the grade's own, useful skew and an RTL retime (levers 2, 3 and 5 of run 018) were not needed, so none was tried. The grade's flow is the 1.125 GHz flow, and the RTL is release 1.1's. The worst four endpoints share one launch, ``u_guided.u_white_sigma.data_q[16]``, whose clock comes 22 ps after theirs, so a useful-skew move there is the first lever for more margin.

The timing model
----------------

The grade's views were written with ``make update-views GRADE=hoodoo_rmd_1200`` on OpenROAD's extraction of the final DEF (run 018). Sign-off measured 833 - 17.1 = 815.9 ps, and the SS model states a ``minimum_period`` of 815.9 ps. The 1.125 GHz grade's SS model, written the same way from the release 1.1 layout, states 858.9 ps against 858.6 ps measured. The registers' mean clock arrival at SS is 217.7 ps against 254.3 ps in 1.1, from the clock pin with an ideal edge. The integration notes give both grades' tree figures.

Not checked
-----------

The 1.125 GHz grade was not run through the whole sign-off again here. Its layout is unchanged (its DEF was rebuilt byte for byte at 9916363), and its views were renewed. Its release run covers it.
