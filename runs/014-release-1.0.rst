014: release 1.0
================

We cloned commit 7e3472b into a folder beside the project, so that the sign-off command compares the locked limits, and ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` there. The run built everything from the clean checkout (synthesis, floorplan, scan, slices, placement with the spare cells, tree, repair, routing, GDS and views), ran the whole sign-off under the release bars, and then the project checks:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoodoo_rmd: 30 passed; not applicable: frozen, antenna, levels, faults

The report gives ``"release": true`` and nothing not run. The goals hold the outline (die 24,355 um2, between 24,350 and 24,360), throughput, latency and macro area, and the record check found the figures of run 013 within 2%. The final DEF equals that of run 013 byte for byte (MD5 286650ab739ccf88be20858f1dfa67d6), so every figure of run 013 stands for this layout.

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS, TT, FF (ps)
     - hold at SS, TT, FF (ps)
   * - func
     - +23.2, +269.6, +342.8
     - +18.2, +10.8, +3.7
   * - scan_shift
     - +544.0, +637.9, +688.4
     - +18.2, +10.8, +3.7
   * - scan_shift, ``scan_en`` paths alone
     - +3,277.5 at SS (clock gate test enable)
     - +20.7 at FF (scan flop enable)

The ``scan_en`` rows come from ``make scan-enable-report`` in the same clone. The project checks passed: 12 chains shifted every bit, no control output unknown after reset on the RTL or the netlist, 4.2% SLVT, the outline at 4.000:1 and 54.0% planned, 0 of 95 pins off their edge, 0 of 1,128 sliced registers off their slot, and 97.58% of flops behind 73 clock gates, the 15 spare flops left out.

``.ci/run`` passed in another clean clone of the same commit, with an empty HOME, in 7 min 13 s (4 passed, 0 failed). The release run took 27 minutes at ``-j 8``, alongside it.

Not covered: a typical-corner timing model, which the hand-off does not include, and the margins listed as open in the README.
