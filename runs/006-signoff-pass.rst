006: first whole sign-off pass
==============================

The whole sign-off ran with ``make signoff SIGNOFF_ARGS=--record THREADS=8`` at commit 03113aa, on the RTL frozen at fbdbbe5 and the layout of run 003, whose final DEF the flow rebuilt byte for byte. Since run 003 the configuration allows the three constant ``out_data`` bits and no longer lists a reset crossing for ``scan_shift``, and the floorplan check reads routed nets correctly. The run took 28 minutes and ended:

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    PASS  slack        36 of 36 items passed
            note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
    PASS  electrical   13 of 13 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 16 pin shapes on M9; VSS over its 16 pin shapes on M9
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS hoodoo_rmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's own checks, which the target runs after the command, passed on the routed netlist and DEF:

::

    scan_shift_sim: PASS 12 of 12 chains shift every bit (879 to 880 flops a chain, 10551 of 10551 scan flops, 10773 bits compared)
    reset_x_rtl: PASS RTL: 0 unknown values of in_ready and out_valid over edges 3 to 74, rst_n seen high from edge 11
    reset_x_netlist: PASS final netlist: 0 unknown values of in_ready and out_valid over edges 3 to 74, rst_n seen high from edge 11
    slvt_share: PASS 8164 of 73847 cells are SLVT (11.1%, at most 35%), taps, fill and SRAMs not counted
    outline: PASS die 343.440 x 85.860 um, 4.000:1 (4:1, long edges north and south)
    utilisation: PASS 53.8% planned from the netlist, 54.4% placed (repair buffers included, taps and fill excluded), against 54% within 1 point
    pin_sides: PASS 0 of 95 signal pins off their edge or place
    sliced_registers: PASS 0 of 1192 sliced registers off their slot by more than one site or outside their row
    clock_gating: PASS 10358 of 10551 flops behind 71 clock gates (98.17%), target 98.1% from the RTL's 10427 of 10620 register bits behind 71 gates

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
   * - func setup at SS, TT, FF (ps)
     - +31.2, +273.6, +368.3
   * - func hold at SS, TT, FF (ps)
     - +15.0, +8.9, +6.8
   * - scan_shift setup at SS, TT, FF (ps)
     - +497.4, +603.0, +661.2
   * - clock latency, skew, slew, port skew
     - 266 ps, 25 ps, 23.5 ps, 6.4 ps
   * - cells, synthesised and placed
     - 62,417 and 73,847
   * - cell area, SLVT share
     - 10,520 um2, 11.1%
   * - power, of it SRAMs, leakage (mW)
     - 60.5, 25.4, 2.2
   * - IR drop at SS
     - 2.00% (12.6 mV)
   * - router and DRC violations
     - 0, 0
   * - coverage, mutants (all, control)
     - 100% lines and branches, 96.7%, 95.0%

The margins are thin in two places. Hold at FF is +6.8 ps after about 8,000 hold buffers, most of them on scan inputs and SRAM inputs, and setup at SS is +31.2 ps on the adder chains of the guided lanes. Both rest on a typical-only SRAM view, so the SRAM paths are estimates, as the sign-off notes say. The power and the IR drop take the SRAMs' power from their Liberty alone.
