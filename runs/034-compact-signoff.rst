034: sign-off of the compact layout
=====================================

Floorplan B of run 033 was routed, finished and signed off with ``make signoff GRADE=hoodoo_rmd_compact SIGNOFF_ARGS=--record`` at commit 8ba72b1, after ``make views`` and ``make update-views`` had written and committed its LEF, models and pin table. The run took 11 min 41 s on 8 threads, and the project checks then passed:

::

   SIGNOFF PASS hoodoo_rmd_compact: 30 passed; not applicable: frozen, antenna, levels, record

``record`` had no figures of the compact to compare with, and this run wrote them to ``runs/signoff.csv``.

Routing
-------

Global route left the 18 gcell edges of run 033 over adjusted capacity, one track each. Detailed routing ended with 0 violations in its first run, and the ECO and final stages added none. The sign-off's ``routing`` check found 0 opens, shorts and rule violations in 51,952 signal nets and nothing above M7, and ``drc`` and ``lvs`` passed. The routed picture is ``doc/routed_layout_compact.png`` (``make routed-picture GRADE=hoodoo_rmd_compact``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``hoodoo_rmd`` (run 016)
     - ``hoodoo_rmd_compact``
   * - die
     - 312.12 x 78.03 um, 24,355 um2
     - 285.12 x 71.28 um, 20,323 um2 (goal at most 20,700)
   * - utilisation, planned / placed
     - 53.9% / 54.6%
     - 65.1% / 66.3%
   * - cells, synthesised / placed
     - 42,872 / 48,048
     - 43,258 / 47,436
   * - ``func`` setup at SS / TT / FF (ps)
     - +30.4 / +271.6 / +371.1
     - +26.3 / +268.5 / +385.1
   * - hold at SS / TT / FF, both modes (ps)
     - +15.5 / +10.9 / +5.6
     - +15.5 / +10.0 / +5.7
   * - scan shift setup at SS / TT / FF (ps)
     - +492.5 / +597.3 / +654.7
     - +512.6 / +616.6 / +671.0
   * - ``scan_en`` in ``scan_shift``, setup at SS / hold at FF (ps)
     - +3,279.1 / +37.6
     - +3,336.9 / +40.5
   * - port skew at SS (ps, at most 44.5)
     - 18.7
     - 8.8
   * - workload power (mW), of it in the SRAMs
     - 28.8, 8.4
     - 28.5, 8.4
   * - static IR drop at SS, ``VDD`` / ``VSS``
     - 1.33% / 1.18%
     - 1.42% / 1.26%
   * - SLVT share
     - 6.4%
     - 3.7% (1,739 of 47,436)
   * - wire length
     - 325,044 um
     - 308,868 um
   * - SRAM clock slew at SS
     - 32.7 to 33.2 ps
     - 32.6 to 33.4 ps
   * - scan chains
     - 12 of 678 or 679 flops
     - 12 of 678 or 679 flops, every bit shifted
   * - clock gating
     - 97.6% of flops
     - 97.58% of flops behind 81 gates, every SRAM behind its own
   * - sliced registers off their slot
     - 0 of 1,128
     - 0 of 1,128
   * - spares
     - 315 in 15 groups
     - 315 in 15 groups (decoder 2, white 3, guided 8, packer 2)
   * - SS model ``minimum_period``
     - 858.9 ps
     - 862.8 ps
   * - throughput, latency
     - 987, 38 cycles
     - 987, 38 cycles

Worst setup at SS by class (``make signoff-classes GRADE=hoodoo_rmd_compact``):

::

   difference and magnitude  u_guided         996        26.3        u_guided.white_delta_q[133]/D
   range kernel              u_white          491        27.1        u_white.g_kernel[1].u_kernel.high_over_q/D
   range kernel              u_guided         1440       27.2        u_guided.g_kernel[1].u_chroma.low_q[15]/D
   multiply                  u_guided         1124       29.1        u_guided.product_high_q[166]/D
   multiply                  u_white          239        29.1        u_white.product_q[59]/D
   reciprocal                u_white          320        29.2        u_white.u_reciprocal.high_q[20]/D
   SRAM read                 u_noise_table    80         552.2       u_noise_table.u_guided_capture.capture_q[10]/D

The SRAM read paths keep over 550 ps, and the worst paths are again the multiply and kernel stages of both lanes. The IR hotspot stays at the NT0 SRAM (8.96 mV on ``VDD``), 0.09 points above the base's with three M8 strap pairs a rail in place of four. The port paths keep wide margins (output setup +241.5 ps at SS), although the packer stands west of C1 (run 033).

``make signoff-classes`` ended with an error on this layout at its last step, because the compact's netlist has no path from ``out_ready`` to the packer's output clock gate. The step now gives the worst path from ``out_ready`` to any endpoint (+282.1 ps, to ``u_packer.out_valid_q``).

Views and flat timing in a parent
---------------------------------

``make views GRADE=hoodoo_rmd_compact`` wrote the GDS, LEF, SS, TT and FF models, netlist, SPEF, port nets' SPEF and both modes' SDCs. ``make parent-timing GRADE=hoodoo_rmd_compact`` then timed them in the test parent against this run:

::

   summary: mode, check, corner, worst sign-off, worst flat, worst stitched, flat endpoints over 1 ps
   func       setup SS    +26.33    +26.35    +26.35  124
   func       hold  FF     +5.73     +5.73     +5.73  100
   scan_shift setup SS   +512.62   +533.66   +530.18  8346
   scan_shift hold  FF     +5.73     +5.73     +5.73  8319

Between registers the flat parent reads sign-off's slack, and the ten worst endpoints of each check are the same. Every difference over 1 ps is on a port path and has the causes of run 030. The models give every port path within 0.8 ps of the stitched parent (``out_data`` at SS 0.8 ps harsher), but ``rst_n``, whose setup arc at the synchroniser is not the block's bound.

Open
----

- Global route left 18 edges over adjusted capacity (run 033).
- The packer stands under NT1 and C0, not over its output pins.
- Hold at FF is +5.7 ps, as thin as the base's.
- ``rtl`` proves 23,523 of 25,056 compare points and holds 1,533 (``u_guided.acc_part_q`` among them) to 20,000 random cycles.
- The SRAM figures rest on the typical-only SRAM view, and the workload power on the narrow-stripe workload, as in the base.
