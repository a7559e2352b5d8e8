016: SRAM clocks gated by their accesses, with a hold ECO after routing
=======================================================================

We ran ``make views``, ``make update-views`` and ``make routed-picture`` on commit 0143768, committed the views (55b1093), and then ran ``make signoff SIGNOFF_ARGS=--record THREADS=8``. The commits since release 1.0 put each SRAM's clock behind its own gate in the RTL (6183aee), hang the gates on the tree (180f1d6), add the gate check, the power goal and two faults (294ea75), and add a hold ECO stage after routing (f959323 to 0143768).

The first whole run failed one check, with everything else passing:

::

   FAIL  faults       1 of 2 items passed, 73 s
           fail late_capture: the command exited with 2 and did not print 'SRAM capture not in the cycle after its read'

The late-capture copy had failed its bench run as it should, but ``make bench-verilator`` printed only a ``BENCH FAIL`` line of a failed run, and a run stopped by an assertion prints none. The bench rules now print the first ``%Error`` line too (4c6a238). ``--only faults`` then passed 2 of 2, and the whole run was made again on the same layout, with ``--record``. It renewed ``runs/signoff.csv``, and the project checks passed on the routed netlist and DEF:

::

   SIGNOFF PASS hoodoo_rmd: 30 passed; not applicable: frozen, antenna, levels, record
   setup/func/SS 0.030361 ns (at least 0), u_guided.u_weight_late.data_q[18]$_DFF_P_/QN to u_guided.product_low_q[62]$_DFF_P_/D
   hold/func/FF 0.005556 ns (at least 0), u_guided.weight_q[27]$_DFF_P_/QN to u_guided.g_lane[0].low_q[20]$_DFF_P_/SI
   goals workload_power_mw 28.836 (at most 33)
   ir drop/VDD 1.3346 % (at most 3), 8.41 mV at u_noise_table.u_ram1.u_macro (128.888, 38.448)
   faults 2 of 2 items passed
   mutants all 29 of 30 caught; mutants control 17 of 20 caught
   sram_clock_gates: PASS 8 of 8 SRAM clock pins driven through their own clock gate

Before and after
----------------

Release 1.0 is run 015 (the same layout as runs 013 and 014). ``workload_power_mw`` is ``power_mw`` less the 24 mW that the sign-off configuration now adds to the SRAMs for IR drop.

=================================  =====================  =====================
figure                             release 1.0 (015)      this run (016)
=================================  =====================  =====================
``func`` setup at SS, TT, FF       +23.2, +269.6, +342.8  +30.4, +271.6, +371.1
hold at SS, TT, FF, both modes     +18.2, +10.8, +3.7     +15.5, +10.9, +5.6
``scan_shift`` setup at SS         +544.0                 +492.5
workload power                     45.64 mW               28.84 mW
internal, switching, leakage       36.49, 7.48, 1.67 mW   19.75, 7.38, 1.71 mW
clock, sequential, combinational   4.25, 8.33, 7.62 mW    4.42, 8.26, 7.71 mW
SRAMs (``macro_power_mw``)         25.44 mW               8.44 mW (32.44 with the 24 added)
``power_mw`` of the sign-off       45.64 mW               52.84 mW
IR drop, VDD and VSS               1.04%, 0.94%           1.33%, 1.18% (at 52.84 mW)
cells synthesised, placed          43,262, 47,838         42,872, 48,048
clock tree buffers, depth          707, 6 to 7            840, 7 to 9
hold buffers                       2,058                  2,399
SLVT share                         4.2%                   6.4%
port skew                          14.8 ps                18.7 ps (``scan_shift``), 12.4 ps (``func``)
=================================  =====================  =====================

The SRAMs took 8.44 mW against 25.44: 0.90 mW for each of C0 to C3, 1.38 mW for NT0 and NT1, and 1.05 mW for RAW0 and RAW1, each with 0.13 mW of leakage. That is the clock energy of 1.0 times the access duty of run 015 (30.0%, 40.8% and 25.0%), as planned. The eight gates and their 16 buffers take 0.18 mW. The target of 33 mW is met with 4.2 mW to spare.

The RTL change moved synthesis by 390 cells, and the placement and the tree moved with it. The tree builder, with the same settings, made 840 buffers in 7 to 9 levels against 707 in 6 to 7, and the registers' mean clock arrival at SS rose from 221 to 254 ps. That costs 0.17 mW of clock power and no slack, and we did not chase it further. The tree has the same sinks as in 1.0, because the SRAM gates are off it while it is built.

SRAM gates and paths
--------------------

The tree stage swaps each SRAM's gate to ICGx8DC, places it at the SRAM clock pin, and hangs its clock pin on the leaf net nearest to it through the BUFx16f that drove the SRAM pin in 1.0. The repair stage then moved the buffers in front of the gates 4 to 6 levels up the tree (2 to 5 in 1.0). Four moves were taken back: C2 and C3 at the net clknet_2_3_0_clk on setup (-0.4 and -4.5 ps at SS), C1 at the root net on setup (-30.3 ps), and RAW0 at the root net, where its input hold would have fallen by 8.6 ps.

``make sram-report`` on this run (ps; SS setup on the left, FF hold on the right):

==========  =====  =====  ======  ===========  =====  =====  ======  ==========
SRAM        read   input  enable  clock, slew  read   input  enable  clock, slew
==========  =====  =====  ======  ===========  =====  =====  ======  ==========
RAW0        632.5  196.5  127.5   232.7, 32.7  131.4  19.0   138.0   139.0, 16.2
RAW1        640.7  193.0  124.4   217.0, 32.8  123.5  24.6   142.7   128.9, 16.5
NT0         614.9  175.3  131.5   241.3, 32.7  138.4  16.0   156.8   144.2, 16.2
NT1         620.8  84.4   259.9   241.7, 32.8  137.7  15.8   117.0   144.1, 16.5
C0          683.4  197.4  134.8   174.7, 32.7  93.3   57.4   171.0   100.9, 16.2
C1          626.6  207.2  144.2   238.7, 33.2  133.0  21.9   147.9   142.8, 16.7
C2          605.4  221.9  158.9   278.5, 32.7  155.3  14.0   140.5   168.3, 16.2
C3          600.9  221.0  156.7   283.2, 32.9  157.8  11.9   140.9   171.3, 16.6
==========  =====  =====  ======  ===========  =====  =====  ======  ==========

Against run 015 the worst SRAM input setup rose from 81.8 to 84.4 ps (NT1's address) and the worst input hold from 9.7 to 11.9 ps (C3's write data). The read paths kept over 600 ps of setup. The gates' enables have at least 124.4 ps of setup at SS and 117.0 ps of hold at FF. Each SRAM clock pin has 32.7 to 33.2 ps of slew at SS, against the 60 ps clock limit and the SRAM's 227 ps. These figures rest on the SRAM's typical-only view and are estimates.

Hold ECO
--------

The first layout of the gated RTL met every target but one: hold at FF was +3.4 ps, below release 1.0's +3.7, on ``u_guided.u_tag.data_q[108]`` to ``data_q[119]``, a hop between the trees of two stage gates (sign-off timing of that layout, without the ECO). Repair on global routes had left it at its 10 ps margin, and detailed routing took 7 ps. The new stage ``flow/eco.tcl`` pads the endpoints under 6 ps at FF on extracted wires and routes only their nets again. It added 11 delay cells in under a minute, with 0 routing violations, and hold at FF came to +5.6 ps at sign-off. Setup at SS stayed at +30.4 ps.

``make hold-report`` counts the hold buffers by the class of the endpoints they serve. The SRAM inputs need 23 (5 alone, 18 shared with other endpoints) against 65 in run 015, because the gate delays their clocks.

=============  =====  =====  =====  ==========  ==========  =====
layout         scan   SRAM   other  other and   other and   total
                                    scan        SRAM
=============  =====  =====  =====  ==========  ==========  =====
run 015        748    65     1,208  37          0           2,058
run 016        874    5      1,469  33          18          2,399
=============  =====  =====  =====  ==========  ==========  =====

Further recovery
----------------

Of the remaining 28.8 mW, the flops take 8.3 mW, the logic 7.6 mW, the SRAMs 8.4 mW and the tree 4.0 mW, and these follow the workload's activity. The SRAM gates and their buffers take 0.18 mW, and the SLVT cells 0.17 mW of leakage, so neither offers a recovery worth a new layout. We tried one change: ``repair_timing -recover_power 100`` after setup repair on global routes, first with a 40 ps setup margin and then with the stage's own 5 ps. The repair took both back ("it saved no area, or it cost slack"), because its trial lowered the worst setup slack from 18.4 to 13.3 ps on global routes and saved no area. It is not in the flow.

Mutants
-------

The mutant check caught 29 of 30 over all modules and 17 of 20 in control logic, as in release 1.0, with the same survivors 21, 98, 99 and 104. Five of the mutants were drawn in the changed code and were caught: the SRAM access term with ``write`` inverted or stuck at 1, a capture's ``read_q`` reset value stuck at 0, and two hold-register controls of the noise table captures.

Not checked
-----------

The ECO stage's own procedure of OpenROAD commands (``flow/setup_scenes.tcl``) was not run, because the tool hook replaces it in every session. The SRAM paths rest on a typical-only view.
