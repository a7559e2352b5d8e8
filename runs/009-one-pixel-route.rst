009: first route at one pixel a cycle
=====================================

The RTL at one pixel a cycle (commit 94e0102) with the floorplan of 281 rows (commit 02c6efc), taken from synthesis to GDS by ``make gds`` at ``THREADS=8`` with the flow as it stood after run 006. It decided that the smaller design closes with the run-006 flow and that the remaining work is the hold buffers (run 008) and the records.

The flow's report after extraction gave setup +22.9 ps at SS and hold +7.8 ps at FF, with 0 router violations and 51,497 cells after routing repair. Synthesis to GDS took 3 min 7 s.

The sign-off command ran on this layout in three parts: ``--only logic,layout,timing,decks -j 6`` (23 min 33 s), ``--only gatesim,goals,faults,levels -j 4`` and the function checks (``make function``). Every check that ran passed, except ``goals``, which had no figures in a run of its own and failed for that reason only. ``record`` and ``rebuilt`` did not run.

::

   PASS  slack        36 of 36 items passed, 636 s
   setup/func/SS 0.030661 ns (at least 0), u_white.weight_q[34]$_DFF_P_/QN to u_white.product_q[99]$_DFF_P_/D
   hold/func/FF 0.007056 ns (at least 0), u_combined_rows.g_capture[3].u_capture.capture_q[6]$_DFF_P_/QN to u_guided.window_q[550]$_DFF_P_/D
   ir drop/VDD 1.07 % (at most 3), 6.74 mV at clkbuf_leaf_17_clk (149.094, 15.93)
   power total 46.18 mW on the run test=workload, mode func, corner SS
   PASS  gatesim      24 of 24 items passed, 328 s
   PASS  mutants      2 of 2 items passed, 281 s

.. list-table::
   :header-rows: 1

   * - figure
     - run 006 (two pixels a cycle)
     - this run
   * - synthesised, placed cells
     - 62,417, 73,847
     - 43,262, 51,531
   * - die (um)
     - 343.44 x 85.86
     - 312.12 x 78.03
   * - func setup at SS, TT, FF (ps)
     - +31.2, +273.6, +368.3
     - +30.7, +274.6, +341.1
   * - func hold at SS, TT, FF (ps)
     - +15.0, +8.9, +6.8
     - +21.5, +12.2, +7.1
   * - power at SS, of it SRAMs (mW)
     - 60.5, 25.4
     - 46.2, 25.4
   * - IR drop at SS, VDD
     - 2.00%
     - 1.07%
   * - SLVT share
     - 11.1%
     - 5.1%

The worst setup path is the white lane's weight slice into its product register (8 by 12 bits in one stage). The worst hold path at FF is a combined-row capture register into the guided window, two registers behind different clock gates.

The project's own checks passed on the routed netlist and DEF: the scan shift simulation (12 chains of 678 or 679 flops), the four-state check after reset on the RTL and the netlist, the SLVT share, the outline (312.120 by 78.030 um, 4.000:1), the utilisation (54.0% planned), the pin sides, the sliced registers (1,128 of 1,128 within a site) and the clock gating (97.58% of flops behind 73 gates).

The function checks listed eight surviving mutants, which are followed up in the verification notes (Mutants and coverage).
