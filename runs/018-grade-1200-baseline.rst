018: the release 1.1 layout timed at 833 ps
============================================

Before any layout work for the 1.2 GHz grade we timed the routed database of release 1.1 (the DEF of runs 016 and 017, MD5 2136ba44) at the grade's period, without a new layout. The sign-off command ran on the grade's configuration with the build folder pointed at a copy of the 1.1 results:

::

   signoff run signoff/hoodoo_rmd_1200.toml --only slack,clocks,sdc -D build=build/release_1_1 \
       --out build/hoodoo_rmd_1200/signoff/measure

   FAIL  slack   35 of 36 items passed
         fail setup/func/SS: -0.025639 ns (at least 0), u_guided.u_weight_late.data_q[18]$_DFF_P_/QN to
         u_guided.product_low_q[62]$_DFF_P_/D; 229 of 16916 endpoints miss, by 1.503 ns in all
   PASS  clocks  10 of 10 items passed
   PASS  sdc     20 of 20 items passed

``make timing-classes`` (``flow/timing_classes.tcl`` and ``flow/timing_classes.py``, new with this record) then read the same database and parasitics, one mode and corner a session, and sorted the failing endpoints.

Slack by mode and corner
------------------------

==========  ===============  ===========  =================  ===============
mode        setup at SS      TNS at SS    failing endpoints  hold at FF
==========  ===============  ===========  =================  ===============
func        -25.6 ps         -1,503 ps    229 of 16,916      +5.6 ps
scan_shift  +436.5 ps        0            0                  +5.6 ps
==========  ===============  ===========  =================  ===============

Setup at TT is +215.6 ps and at FF +315.1 ps. The output ports keep +273.6 ps at SS, so the port budgets do not bind, and no SRAM read or input path and no clock gate enable fails.

Failing endpoints by unit and path class
----------------------------------------

==========  ========================  =========  ==========  ==========
unit        class                     endpoints  worst (ps)  total (ps)
==========  ========================  =========  ==========  ==========
u_guided    difference and magnitude  69         -22.0       -460.2
u_guided    multiply                  36         -25.6       -273.6
u_white     range kernel              36         -19.3       -245.5
u_guided    range kernel              36         -16.0       -216.1
u_guided    accumulate                8          -17.5       -57.7
u_white     reciprocal                9          -11.8       -51.1
u_guided    reciprocal                5          -16.2       -50.9
u_white     multiply                  8          -9.5        -44.1
u_white     difference and magnitude  7          -11.5       -41.8
u_guided    normalise and saturate    12         -10.2       -29.0
u_white     accumulate                2          -13.3       -19.7
u_guided    other                     1          -13.4       -13.4
==========  ========================  =========  ==========  ==========

The classes SRAM read, SRAM input, port and clock-gate enable have no failing endpoint. The difference and magnitude paths end at ``color_magnitude_q`` (38, from ``lane_low_q``), ``difference_q`` and ``white_delta_q``. The range kernel paths end in the kernels' exponent registers (``g_kernel[*].u_similarity``, ``u_chroma``, ``u_kernel``) and in the white lane's ``weight_q``.

Where the time goes on the worst 20 paths
-----------------------------------------

Cell delay is the sum of the arcs into output pins and wire delay that into input pins. The skew is the capture latency less the launch latency, both taken back to their values without derates. The derate column is what the 5% on the launch clock, the data and the capture clock cost, less the pessimism removed on the shared part of the tree.

=====  ===========================================  ========================  =====  =====  =====  ====  ======
slack  endpoint                                     class                     cells  wires  skew   CRPR  derate
=====  ===========================================  ========================  =====  =====  =====  ====  ======
-25.6  u_guided.product_low_q[62]                   multiply                  778.7  5.0    -17.4  20.0  45.0
-22.0  u_guided.white_delta_q[134]                  difference and magnitude  781.0  2.4    -13.2  20.7  44.2
-21.1  u_guided.product_high_q[146]                 multiply                  775.3  5.6    -21.0  20.0  44.6
-19.7  u_guided.color_magnitude_q[63]               difference and magnitude  774.1  4.6    -15.1  20.7  44.0
-19.7  u_guided.product_low_q[20]                   multiply                  778.0  3.4    -13.9  20.0  45.0
-19.3  u_white.weight_q[25]                         range kernel              758.6  7.1    -25.9  17.8  45.6
-18.9  u_guided.product_low_q[146]                  multiply                  767.4  6.3    -20.9  20.0  44.3
-18.8  u_white.g_kernel[3].u_kernel.low_q[14]       range kernel              782.4  4.1    -6.5   17.8  46.8
-17.5  u_guided.color_magnitude_q[61]               difference and magnitude  771.0  4.2    -14.6  20.7  43.8
-17.5  u_guided.weight_sum_q[9]                     accumulate                770.8  6.2    -15.4  20.0  44.9
-16.2  u_guided.g_lane[0].u_reciprocal.high_q[15]   reciprocal                781.6  6.0    5.0    13.6  52.2
-16.0  u_guided.chroma_q[10]                        range kernel              780.1  4.4    -5.2   13.6  51.3
-16.0  u_white.weight_q[34]                         range kernel              757.8  6.0    -22.8  17.8  45.4
-15.7  u_guided.difference_q[98]                    difference and magnitude  751.1  8.3    -24.8  13.6  50.5
-15.6  u_guided.g_kernel[4].u_similarity.low_q[14]  range kernel              776.4  6.3    -15.0  20.7  43.7
-15.2  u_guided.color_magnitude_q[5]                difference and magnitude  760.6  6.7    -19.3  20.7  43.3
-15.0  u_guided.color_magnitude_q[67]               difference and magnitude  769.7  4.5    -14.3  20.7  43.8
-14.9  u_white.g_kernel[3].u_kernel.low_q[15]       range kernel              778.5  4.1    -6.4   17.8  46.6
-14.9  u_guided.g_kernel[7].u_similarity.low_q[15]  range kernel              777.6  5.0    -7.3   20.7  43.7
-14.3  u_guided.g_lane[0].low_q[25]                 multiply                  759.0  14.0   -8.8   13.6  51.6
=====  ===========================================  ========================  =====  =====  =====  ====  ======

Mean of the 20: cells 771.5 ps, wires 5.7 ps, skew -14.1 ps, derate 46.0 ps.

The paths are carry chains and compressor trees of full adders, most of them LVT (``FAx1``, ``MAJx2``), with SLVT cells here and there. Wires are under 1% of the delay. On 19 of the 20 the launching register is clocked later than the capturing one.

Levers, in order
----------------

1. **The grade's own period in every step.** Synthesis, placement and repair all read the period from the grade, so they work on the failing cones at 833 ps from the start. The deficit is 3.3% of the cell delay on the worst path, and those chains are mostly LVT, while the layout has 6.4% SLVT against the cap of 35%. We expect repair to close the 25.6 ps with SLVT and sizing on those cones alone, and we measure the SLVT share, the leakage and the hold at FF that it costs.
2. **Repair margins of the grade's own.** The router's extraction reads about 16% more wire capacitance than sign-off's (see below), so the routed stages see setup about 12 ps worse than sign-off does. The grade's margins are set so that the ECO stage ends with sign-off slack of +10 ps or more. Expected gain: only what the repair can still find at each stage, a few ps.
3. **Useful skew**, only if 1 and 2 fall short. The worst 20 lose 14 ps on average to skew. Delaying the capture clock of a failing register, or advancing the launch of a late one, can return up to that, but it must be judged together with the port budgets (counted from the mean register arrival), the SRAM input hold at FF (+11.9 ps in 1.1) and the clock gate enables (+124 ps).
4. The tree's depth is not counted as a lever. The derates act only on the unshared part (the CRPR column gives back 14 to 21 ps already), and a shallower tree also moves the insertion that the port budgets count from.
5. An RTL retime of the adder trees only if the three layout levers fall short, with at most two cycles added on the row-end path.

The timing model's minimum period
---------------------------------

The SS model of release 1.1 states a ``minimum_period`` of 870.3 ps, while sign-off measured 858.6 ps (889 less 30.4). The model is written by the router's timing-model command from the period less the worst setup slack of the session, and the session read the router's own SPEF from the final stage. Timed on that SPEF the 1.1 layout has +18.8 ps at 889 ps, on sign-off's SPEF +30.4 ps, with the same libraries and constraints. Net by net, the router's extraction gives a median of 1.157 times sign-off's total capacitance (mean 1.193) and 0.98 times its resistance, over all 52,512 nets.

OpenROAD's ``extract_parasitics`` on the final DEF, with the kit's via resistances (``setRC.tcl``) and model index 0, gives sign-off's SPEF net for net (capacitance and resistance ratios 1.000). The views are now timed on that extraction (``flow/extract.tcl``, ``build/flow/6_extracted.spef``), which is also the SPEF handed off. The rebuilt 1.1 SS model states 858.9 ps.

Not done here
-------------

Hold at FF and the scan_shift mode were timed, but nothing was sorted for them since nothing fails. Power and IR were not run on the 1.1 layout at 833 ps.
