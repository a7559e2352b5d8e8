003: port buffers, SRAM clock buffers and the second full sign-off
====================================================================

The second full sign-off ran with ``make signoff SIGNOFF_ARGS=--record`` at commit bc4c795, on the same netlist as run 002. Two changes to the layout followed from run 002:

- The repair stage now puts a BUFx4 on every switching port (90 buffers), and marks these and the existing port buffers (93 in all) so that repair keeps them. clk keeps its root buffer and scan_en its own tree of 459 buffers, which is unchanged from placement.
- Each SRAM clock pin is driven by a BUFx16f in place of a copy of the neighbouring leaf buffer. The SRAMs are now clocked 7 to 22 ps after the registers' mean arrival at SS (292 to 307 ps against 285 ps), where they were 26 to 47 ps after it. Repair on global routes keeps 10 ps of hold margin, since hold at the SRAM write data read up to 10 ps worse on extracted wires than on global routes.

After the tree, the endpoints that missed hold at FF were scan inputs (770), SRAM inputs (289) and data inputs (158). Hold repair inserted 8,209 buffers in all, 5,657 on the placement and 2,552 on global routes, where the 10 ps margin costs the most. That is the largest share of the growth from 65,912 cells after the tree to 73,814 routed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 002
     - run 003
   * - func setup at SS, TT, FF (ps)
     - +28.0, +263.2, +388.2
     - +31.2, +273.6, +368.3
   * - func hold at SS, TT, FF (ps)
     - +8.5, +5.1, +4.3
     - +15.0, +8.9, +6.8
   * - scan_shift setup at SS, TT, FF (ps)
     - +535.9, +627.3, +681.3
     - +497.4, +603.0, +661.2
   * - scan_shift hold at SS, TT, FF (ps)
     - +8.5, +5.1, +4.3
     - +15.0, +8.9, +6.8
   * - out_ready setup and hold at SS (ps)
     - +273.1, +17.6
     - +241.6, +43.8
   * - cell area (um2), SLVT share
     - 10,420, 11.7%
     - 10,520, 11.1%
   * - power, of it SRAMs (mW)
     - 60.3, 25.4
     - 60.5, 25.4
   * - IR drop at SS
     - 1.96% (12.4 mV)
     - 2.00% (12.6 mV)
   * - router and DRC violations
     - 0, 0
     - 0, 0
   * - failed checks
     - structure, crossings, electrical, record
     - structure, crossings

The run took 27 minutes and ended ``SIGNOFF FAIL hoodoo_rmd (not signed off): 26 passed; failed: structure, crossings``. The port buffer item now passes (``PASS electrical 13 of 13 items passed``), and the record check wrote its 16 figures to ``runs/signoff.csv``. Timing passes in both modes at every corner, with clock skew 25 ps, clock slew 23.5 ps and port skew 6.4 ps. The sdc check passes in both modes, the port driver (BUFx4_ASAP7_75t_L) included. The worst out_ready path ends at ``u_packer.read_q[2]``, with 241.6 ps of setup slack at SS and 20.4 ps of hold slack at FF.

The two failures are not the layout's, and stand in the pending list:

::

    FAIL  structure    5 of 6 items passed
            fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": out_data[28], out_data[29], out_data[31]
    FAIL  crossings    3 of 4 items passed
            fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken

The crossings check found one crossing, rst_n into ``u_reset_sync.first_q`` in ``func``, and notes that ``scan_shift`` is not searched, so the configuration's second rst_n entry, for ``scan_shift``, cannot match.

Not checked in this run: the project's own sign-off scripts (scan shift simulation, four-state reset, SLVT share, final floorplan, sliced registers, clock gating), which read the final netlist and DEF once their make variables point at ``6_final``. The SRAM paths are estimates, because the SRAM has a typical view only.
