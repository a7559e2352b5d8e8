010: sign-off pass at one pixel a cycle
=======================================

We ran ``make signoff SIGNOFF_ARGS=--record THREADS=8`` on commit ccff86a. It takes the flow from synthesis to GDS with the hold fixes of run 008, builds the views, and runs the whole sign-off and the project checks. The run renewed ``runs/signoff.csv`` (commit d97ccf6), so the next run without ``--record`` compares its figures with these.

A first attempt on commit c827662 stopped early in ``rtl``, ``structure``, ``crossings``, ``equiv``, ``power`` and ``ir``, and failed ``parasitics``. The SRAM clock taps that run 008 adds were given the same name for their instance and their net, which a Verilog netlist cannot hold:

::

   ERROR: Cannot add cell `\clock_tap_u_combined_rows_u_ram0_u_macro' because a signal with the same name was already created
   fail SS: 8 of 52352 loaded nets have no or partial parasitics (unrouted or open?): clock_tap_u_combined_rows_u_ram0_u_macro, ...

The nets were renamed (commit ccff86a). The layout and the flow's slack came out the same, and the run then passed:

::

   SIGNOFF PASS hoodoo_rmd: 29 passed; not applicable: frozen, antenna, levels, faults, record
   setup/func/SS 0.02085 ns (at least 0), u_white.product_q[40]$_DFF_P_/QN to u_white.acc_q[40]$_DFF_P_/D
   hold/func/FF 0.00455 ns (at least 0), u_guided.u_difference.data_q[381]$_DFF_P_/QN to u_guided.u_difference.data_q[517]$_DFF_P_/D
   ir drop/VDD 1.0922 % (at most 3), 6.88 mV at _71832_ (283.392, 25.11)
   power total 46.1 mW on the run test=workload, mode func, corner SS
   rebuilt      4 of 4 items passed

The project checks passed on the routed netlist and DEF: 12 chains of 678 or 679 flops shifted every bit, no control output unknown after reset on the RTL and the netlist, 5.2% SLVT, the outline 312.120 by 78.030 um at 4.000:1, 54.0% planned utilisation, 0 of 95 pins off their edge, 0 of 1,128 sliced registers off their slot, and 97.58% of flops behind 73 clock gates.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006 (two pixels a cycle)
     - run 010
   * - synthesised, placed cells
     - 62,417, 73,847
     - 43,262, 47,623
   * - hold buffers
     - 8,209
     - 2,155
   * - func setup at SS, TT, FF (ps)
     - +31.2, +273.6, +368.3
     - +20.9, +275.4, +341.5
   * - func hold at SS, TT, FF (ps)
     - +15.0, +8.9, +6.8
     - +18.1, +10.5, +4.6
   * - scan_shift setup at SS (ps)
     - +497.4
     - +504.2
   * - clock latency, skew, port skew (ps)
     - 266, 25, 6.4
     - 264, 24, 6.6
   * - power at SS, of it SRAMs (mW)
     - 60.5, 25.4
     - 46.1, 25.4
   * - IR drop at SS
     - 2.00%
     - 1.09%
   * - die (um), area (um2)
     - 343.44 x 85.86, 29,488
     - 312.12 x 78.03, 24,355
   * - pixels per kcycle, latency (cycles)
     - 1,980, 37
     - 987, 38 (34 mid-row)

The worst setup path at SS is in the white lane's pair sums (``product_q`` into ``acc_q``, 21 ps). The worst hold path at FF, 4.6 ps, runs between two stages of the guided lane's difference delay line, whose registers sit behind different clock gates, as do the other endpoints under 10 ps. The margins are thin on both sides and are listed as open in the README (Open items).

The run took 24 min 14 s at ``-j 8``. Not covered: the outline goal, which the locked limits do not yet carry, and a second run from a clean checkout without ``--record``.
