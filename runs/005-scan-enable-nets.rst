005: scan_en tree nets held, electrical misses by 9 ps
========================================================

The whole sign-off ran at commit 35bd090, in which repair may buffer the scan_en port's net but holds the nets inside the tree that scan stitching built. It was stopped after about 22 minutes, before power, ir, drc, gatesim and mutants had finished, so that the fix could be built and checked in the time left. Every other check had run:

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    3 of 3 items passed
    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 7 pins over; worst scan_en_buffer_0_165/A 0.3291 ns (at most 0.32), scan_en_buffer_0_164/A 0.3291 ns (at most 0.32)
            fail slew/scan_shift/SS: 7 pins over; worst scan_en_buffer_0_165/A 0.3291 ns (at most 0.32), scan_en_buffer_0_164/A 0.3291 ns (at most 0.32)
    PASS  slack        36 of 36 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed

Structure and crossings pass since the configuration allows the three constant output bits and no longer lists a reset crossing for scan_shift. The root buffer cured the port's net, but the stitched tree itself misses the slew limit at SS by 9 ps on the inputs of seven second-level buffers, which repair can only mend on nets that it may change.

Commit 35f9df6 holds only the stitched buffers, as in run 003, and leaves every scan_en net to repair. The final DEF that it builds is byte for byte the DEF of run 003 (MD5 54010ba4c673de389a592ee5b4d25a24), whose whole sign-off passed electrical, slack, clocks, sdc, power, ir, routing, drc and lvs. The checks that the configuration changed since then (structure, crossings) and electrical were run again on it with ``--only``, and all three passed (``SIGNOFF PARTIAL hoodoo_rmd: 3 passed``). No check of the sign-off fails on this layout as far as it was run.

.. list-table::
   :header-rows: 1

   * - layout
     - scan_en nets held
     - electrical
     - func setup at SS (ps)
     - hold at FF (ps)
   * - run 003
     - none
     - pass
     - +31.2
     - +6.8
   * - run 004
     - all
     - 0.75 ns at the first level
     - 
     - 
   * - run 005
     - inside the tree
     - 0.329 ns at SS
     - +29.4
     - +3.8
   * - 35f9df6 (run 003's DEF)
     - none
     - pass
     - +31.2
     - +6.8
