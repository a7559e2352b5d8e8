013: spare cells, scan_en timed in scan_shift, SRAM access counts
================================================================

We ran ``make views``, ``make update-views`` and then ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on commit c80dcc5, with the views it rebuilt in the working tree. The commit carries three changes from the review of the signed-off layout (design review, V1 to V3), none of them in the RTL:

- ``scan_shift`` no longer holds ``scan_en`` at 1. It is timed from its port with its 1,000 ps budget to every scan enable and clock-gate test enable at 5 ns (commit 616672b).
- The bench counts the enables at each SRAM's pins and compares them with the specification's access rules in every run (commit f3c2b9f).
- The place stage adds 315 spare cells in 15 groups after global placement (commit c80dcc5).

The run renewed ``runs/signoff.csv``, and the project checks passed on the routed netlist and DEF:

::

   SIGNOFF PASS hoodoo_rmd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup/func/SS 0.023217 ns (at least 0), u_guided.color_magnitude_q[14]$_DFF_P_/QN to u_guided.g_kernel[1].u_chroma.low_q[15]$_DFF_P_/D
   hold/func/FF 0.003727 ns (at least 0), u_guided.u_difference.data_q[247]$_DFF_P_/QN to u_guided.u_difference.data_q[383]$_DFF_P_/D
   setup/scan_shift/SS 0.54401 ns (at least 0), rst_n to u_reset_sync.first_q$_DFF_P_/D
   goals die_area_um2/min 24355 (at least 24350)
   goals die_area_um2/max 24355 (at most 24360)
   mutants all 29 of 30 caught; mutants control 17 of 20 caught
   clock_gating: PASS 7941 of 8138 flops behind 73 clock gates (97.58%), ... 15 spare flops left out

Scan enable
-----------

A first sign-off of the timing checks on the run-010 layout with the new ``scan_shift`` constraints passed ``slack``, and failed ``crossings``:

::

   fail unlisted/scan_shift: 1 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_reset_sync.first_q (clk)

With ``scan_en`` no longer constant in ``scan_shift``, the functional path from ``rst_n`` into the synchroniser is searched there too. The reset crossing now lists both modes. ``make scan-enable-report`` on the layout of this run found a timed path from ``scan_en`` to every one of the 8,138 scan enables and 73 test enables:

::

   scan_en in scan_shift at SS, setup, extracted parasitics of the sign-off layout
   scan flop SE    8138 pins timed, worst setup slack  3503.1 ps at u_combined_rows.g_capture[3].u_capture.capture_q[25]$_DFF_P_/SE
   clock gate SE     73 pins timed, worst setup slack  3277.5 ps at u_guided.g_stage_gate[9].u_gate.u_icg/SE
   scan_en in scan_shift at FF, hold, extracted parasitics of the sign-off layout
   scan flop SE    8138 pins timed, worst hold slack    20.7 ps at u_decoder.g_skid[0].data_q[1]$_DFF_P_/SE
   clock gate SE     73 pins timed, worst hold slack    64.4 ps at u_decoder.g_skid[0].u_gate.u_icg/SE

The tree needed no change. Its shortest branch, two BUFx4 from the port, takes 53 ps at FF, which keeps the hold margin, and the 1,000 ps budget leaves over 3 ns at SS. The worst ``scan_shift`` setup path is now the ``rst_n`` bound, and ``scan_shift`` times 42,113 endpoints against 33,902 in run 010, because the registers behind clock gates and the scan enables are timed in that mode as well.

Spare cells
-----------

``make spare-report`` on the final DEF counted every group whole and every spare input on its tie cell (0 faults). Each group holds 4 INVx2, 2 BUFx2, 4 NAND2x1, 4 NOR2x1, 2 AOI21x1, 2 OAI21x1, 1 AOI22x1, 1 OAI22x1 and 1 DFFHQNx1, with 7 TIELOx1 cells. The centres below are in um from the die's lower left corner. The SRAMs stand between about 17 and 59 um in y.

=======  =====  ======================================================
unit     spares groups at (x, y)
=======  =====  ======================================================
decoder  42     (68.4, 71.3), (89.2, 69.5)
white    63     (39.0, 21.2), (54.6, 29.7), (70.1, 22.7)
guided   168    (116.9, 24.1), (162.2, 27.2), (175.0, 28.3), (201.2, 39.0),
                (225.6, 33.1), (235.8, 36.6), (248.4, 23.7), (275.3, 22.3)
packer   42     (125.3, 7.0), (131.8, 5.6)
all      315    15 groups, 15 of the spares flops, with 105 tie cells
=======  =====  ======================================================

The spare flops take ``clk`` from the ungated tree and have only D tied. A trial build with their clock tied low passed the same sign-off items, but left 15 unclocked register pins, which the placed timing check of the flow fails and which stopped the tree stage's arrival sums. The spares and their ties cost about 37 um2. Legalisation around them moved about 1,600 cells slightly, and the placed ``func`` setup at SS went from +8.1 to -16.1 ps before repair. Repair closed it, and the routed design met timing with more margin at SS than run 010.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 010
     - run 013
   * - synthesised, placed cells
     - 43,262, 47,623
     - 43,262, 47,838
   * - hold buffers (scan, SRAM, other, mixed)
     - 2,155 (792, 62, 1,266, 35)
     - 2,058 (748, 65, 1,208, 37)
   * - func setup at SS, TT, FF (ps)
     - +20.9, +275.4, +341.5
     - +23.2, +269.6, +342.8
   * - hold at SS, TT, FF, both modes (ps)
     - +18.1, +10.5, +4.6
     - +18.2, +10.8, +3.7
   * - scan_shift setup at SS, TT, FF (ps)
     - +504.2, +609.7, +667.8
     - +544.0, +637.9, +688.4
   * - clock latency, skew, port skew (ps)
     - 264, 24, 6.6
     - 235, 26, 14.8 (13.6 on the run-010 layout with the new constraints)
   * - power at SS, of it SRAMs (mW)
     - 46.1, 25.4
     - 45.6, 25.4
   * - IR drop at SS, VDD and VSS
     - 1.09%
     - 1.04%, 0.94%
   * - SLVT share
     - 5.2%
     - 4.2%
   * - mutants caught, all and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20

The worst hold path at FF, 3.7 ps, again runs between two stages of the guided lane's difference delay line behind different clock gates. ``make hold-report`` finds 182 endpoints under 10 ps at FF, 62 of them scan inputs, none negative. The margin is thin and stays listed as open.

The whole run took about 25 minutes at ``-j 8``. Not covered here: a run from a clean checkout and the release bars, which run 014 covers.
