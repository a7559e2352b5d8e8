027: first whole sign-off of the derivative
============================================

The placed database of run 026 went on through the base flow unchanged: the clock tree with the SRAM gates hung on the register tree, repair at SS and FF, global and detailed routing, the hold ECO stage and fill (``make gds GRADE=hoodoo_rmd_x2``, 2 min 13 s on 8 threads). ``make update-views GRADE=hoodoo_rmd_x2`` then wrote its views, and ``make signoff GRADE=hoodoo_rmd_x2 SIGNOFF_ARGS=--record`` ran the sign-off command and the project checks at commit 1786f65, with the views and pin table of the derivative present but not yet committed (they were committed unchanged as ed68c41). It took 19 min 33 s and ended

::

   PASS  slack        36 of 36 items passed, 214 s
   PASS  ir           2 of 2 items passed, 932 s
   PASS  mutants      2 of 2 items passed, 953 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       3 of 3 items passed, 133 s
   SIGNOFF PASS hoodoo_rmd_x2: 30 passed; not applicable: frozen, antenna, levels, record
   lane_registers: PASS 10491 registers, guided lane registers by lane: lane 0 214, lane 1 214, 2 lanes expected
   scan_shift_sim: PASS 12 of 12 chains shift every bit (874 to 875 flops a chain, 10491 of 10491 scan flops, 10713 bits compared)
   slvt_share: PASS 7031 of 68983 cells are SLVT (10.2%, at most 35%), taps, fill and SRAMs not counted
   utilisation: PASS 54.0% planned from the netlist, 53.4% placed (repair buffers included, taps and fill excluded), against 54% within 1 point
   pin_sides: PASS 0 of 95 signal pins off their edge or place
   sliced_registers: PASS 0 of 1181 sliced registers off their slot by more than one site or outside their row
   clock_gating: PASS 10298 of 10491 flops behind 81 clock gates (98.16%), target 98.0% from the RTL's 10367 of 10576 register bits behind 81 gates, 21 spare flops left out
   sram_clock_gates: PASS 8 of 8 SRAM clock pins driven through their own clock gate

It passed on the first run, so there was nothing to burn down and no RTL change. All three faults of the configuration were caught: the late capture, the bypassed SRAM gate and the address term without bit 1. The four-state run after reset passed on the RTL and on the final netlist, and ``make spare-report`` found 21 groups and 0 faults.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``hoodoo_rmd``, layout of run 016
     - ``hoodoo_rmd_x2`` placed (run 026)
     - ``hoodoo_rmd_x2`` routed
   * - ``func`` setup at SS, TT, FF (ps)
     - +30.4, +271.6, +371.1
     - -8.8 at SS
     - +38.4, +280.0, +351.7
   * - hold at SS, TT, FF, both modes (ps)
     - +15.5, +10.9, +5.6
     - -2.8 at SS
     - +16.4, +9.8, +5.2
   * - ``scan_shift`` setup at SS, TT, FF (ps)
     - +492.5, +597.3, +654.7
     -
     - +500.5, +607.6, +664.6
   * - clock insertion at SS, skew, clock slew at TT, port skew
     - 276.0 ps, 33.5 ps, 25.8 ps, 18.7 ps
     -
     - 270.2 ps, 26.7 ps, 25.4 ps, 16.4 ps
   * - synthesised and placed cells
     - 42,872 and 48,048
     - 62,868 and 65,337 before the tree
     - 62,868 and 68,983
   * - cell area, SLVT share
     - 7,286 um2, 6.4%
     -
     - 10,119 um2, 10.2%
   * - workload power, of it SRAMs, leakage (mW)
     - 28.8, 8.4, 1.7
     -
     - 49.3, 15.4, 2.1
   * - ``power_mw`` with 3 mW a SRAM added, IR drop on VDD, VSS
     - 52.8 mW, 1.33%, 1.18%
     -
     - 73.3 mW, 1.70%, 1.54%
   * - router and DRC violations
     - 0, 0
     -
     - 0, 0
   * - coverage, mutants (all, control)
     - 100%, 29 of 30, 17 of 20
     -
     - 100%, 29 of 30, 20 of 20
   * - SS model ``minimum_period``
     - 858.9 ps
     -
     - 851.7 ps

The base block's clock figures are from the last sign-off run of the same DEF in the project's build folder, the others from run 016. The workload takes 1,026 nJ over 13,993 ns at SS. Of its 49.3 mW, 35.0 mW is internal power, 12.2 mW switching and 2.1 mW leakage, or 6.9 mW in the clock network, 13.7 mW in the registers, 13.2 mW in the logic and 15.4 mW in the SRAMs (39.4 mW with the 24 mW added for the drop). That is 25.0 pJ a pixel against the goal's 29.8. The SRAMs' power is that of their Liberty alone, so these figures are estimates.

The worst drop is 10.7 mV on ``VDD`` at a clock buffer near NT1 (114.0, 46.7 um) and 9.7 mV on ``VSS`` beside it, against 8.4 mV in the base. The grid is the base's, fed over 16 M9 pin shapes a rail as in the base.

Worst ``func`` paths by class
-----------------------------

``make signoff-classes GRADE=hoodoo_rmd_x2`` takes every endpoint's worst setup path at SS from the sign-off database and parasitics:

::

   class                     unit             endpoints  worst (ps)  worst endpoint
   range kernel              u_guided         1980       38.4        u_guided.g_kernel[8].u_chroma.high_over_q/D
   accumulate                u_guided         512        38.9        u_guided.acc_part_q[110]/D
   range kernel              u_white          490        46.5        u_white.g_kernel[5].u_kernel.low_q[15]/D
   multiply                  u_guided         1628       49.4        u_guided.product_high_q[209]/D
   reciprocal                u_guided         460        54.2        u_guided.g_lane[1].u_reciprocal.high_q[21]/D
   SRAM input                u_noise_table    148        119.9       u_noise_table.u_ram1.u_macro/addr_in[3]
   clock-gate enable         u_combined_rows  23         132.2       u_combined_rows.u_ram0.u_clock_gate.u_icg/ENA
   SRAM input                u_combined_rows  296        169.0       u_combined_rows.u_ram3.u_macro/ce_in
   port                      from inputs      85         205.4       u_packer.read_q[2]/D
   port                      to outputs       43         360.7       out_data[12]
   SRAM read                 u_combined_rows  256        588.8       u_combined_rows.g_capture[2].u_capture.capture_q[4]/D

- The guided lanes' chroma products and partial accumulators set the period, at 38 to 46 ps. Their twenty worst paths have 762 ps of cells, 7 ps of wire and 52 ps of derate on average (``make timing-classes``). Both lanes are alike, lane 1's reciprocal at +54.2 ps.
- The NT lookups: NT1's address at +119.9 ps is the worst SRAM input, and the NT captures are at +601.0 ps. The SRAM capture of C2 is at +588.8 ps.
- ``out_ready`` reaches the FIFO read pointer at +205.4 ps and the output register's clock gate at +216.2 ps (``u_packer.u_out_gate``). The packer's other clock gates are at +305.4 ps, and the output ports at +360.7 ps.
- The clock-gate enables are at +132.2 ps at worst (the SRAM gate of C0).

Hold at FF is +5.2 ps at ``u_guided.sample_q[8]``, where cells give 38.6 ps against 10.6 ps of skew and 11.6 ps of derate. ``make sram-report`` gives the SRAM paths: write data hold at FF is +8.9 ps at NT1 and +14.9 ps at NT0, and the SRAM clock slew is 32.6 to 33.0 ps at SS. ``make scan-enable-report`` gives ``scan_en`` setup +3,225.3 ps at SS and hold +63.8 ps at FF.

Global routing left 14 gcell edges over their adjusted capacity by one track each, all with free tracks, south of the corner of C1 and the guided channel (x 182 to 199 um, y 16 to 22 um). Detailed routing ended with 0 violations.

What was not checked
--------------------

- ``rtl`` proves 30,124 of 32,115 compare points and holds the other 1,991 (``u_guided.acc_part_q`` among them) to 20,000 random cycles.
- The SRAM paths and power rest on the typical-only SRAM view, as in the base.
- The derivative's die goal is not in the locked limits yet, so ``goals`` judged four goals, and the outline was held only by the project's floorplan check.
