002: clock tree, routing and the first full sign-off
=====================================================

The flow was taken from the placed database to GDS with the new stages (clock tree, repair, global route, detailed route, fill and the GDS merge), at commit 0719ffa on the RTL of fbdbbe5, and the whole sign-off ran on the result with ``make signoff``. Every stage after placement times both modes at SS and FF, and repair may use SLVT.

The SRAM clock pins were taken off the clock before the tree and each was hung on the register tree after it, with a buffer of the size of the nearest register leaf, driven from that leaf's input net. The tree has 1,026 buffers, 286 to 300 ps of latency at SS and 14 ps of skew by the tree builder. By the timer, with the 5% derates on clock cells and wires, the registers lie 58 ps apart, because the gated trees part near the root and share little of their path. That cost the data paths about 40 ps against placement (func setup -16.2 ps placed, -52.9 ps after the tree). Repair on the placement closed it with 11% SLVT and several thousand hold buffers (the logs of this run were not kept, see run 003 for counts).

Global routing left no edge over its real capacity (44 edges over the 25% adjusted capacity, all with free tracks), and setup and hold were repaired again on its wires. Detailed routing took 12 s and left no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - func setup at SS (ps)
     - hold at FF (ps)
     - SLVT
   * - placement, ideal clocks
     - -16.2
     - 
     - 0%
   * - after the tree
     - -52.9
     - -49.8
     - 0%
   * - after repair on the placement
     - +24.0
     - +5.4
     - 11.0%
   * - after repair on global routes
     - +21.7
     - +7.3
     - 11.7%
   * - routed and extracted (flow)
     - +20.2
     - +4.3
     - 11.7%
   * - sign-off
     - +28.0
     - +4.3
     - 

The sign-off run took 26.5 minutes and ended ``SIGNOFF FAIL hoodoo_rmd (not signed off): 25 passed; failed: structure, crossings, electrical, record``. Timing passed in both modes at SS, TT and FF, as did clocks, sdc (the port driver too), routing, drc, lvs, power and ir:

::

    FAIL  structure    5 of 6 items passed
            fail constant_output: 3 constant outputs not listed under [[allow]] what = "constant_output": out_data[28], out_data[29], out_data[31]
    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 11 ports meet logic with no buffer or pad between: in_valid, out_ready, scan_out[0], scan_out[10], scan_out[11] and 6 more
    FAIL  crossings    3 of 4 items passed
            fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
    ERROR record       0 of 1 items passed
            error run: runs/signoff.csv has no row for hoodoo_rmd: run once with --record, and commit it

The port buffers are a fault of the flow, which did not buffer its ports. Repair had put buffers on most of them for hold or fanout and left these 11 bare. The repair stage now buffers each switching port and keeps the buffers. The SRAMs were clocked 26 to 47 ps after the registers' mean, because a leaf-sized buffer is slow into the SRAM's 25 fF clock pin, and hold at their write data was the worst hold in the design. A BUFx16f now drives each of them. The record check wants a committed row of figures, which the next run writes with ``--record``.

The constant outputs and the scan shift crossing entry are not the layout's. Bits 28, 29 and 31 of ``out_data`` are tied in the netlist and need either an allowance with its reason or a change in the RTL. The configuration lists a crossing for ``rst_n`` in ``scan_shift``, a mode that the crossings check does not search, and that entry cannot match.

Not checked here: the project's own sign-off scripts, which were not part of this target yet.
