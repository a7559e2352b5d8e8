039: the functional change signed off on both grades
=====================================================

``make signoff GRADE=hoodoo_rmd_eco2 SIGNOFF_ARGS=--record`` and the same with ``GRADE=hoodoo_rmd_1200_eco2`` ran on the layouts of run 038 (DEFs da80d4e6 and 641df27d), after ``make update-views``. Each first rebuilt its grade's 1.3 change and checked it against a5ba99b6 and 23ef6016.

::

   SIGNOFF PASS hoodoo_rmd_eco2: 31 passed; not applicable: antenna, levels, record
   SIGNOFF PASS hoodoo_rmd_1200_eco2: 31 passed; not applicable: antenna, levels, record
   frozen: placement, clock_tree, pins, pin_order, outline and ports kept, with the except lists
   cells_added 827 / 590, cells_removed 190 / 174, cells_resized 0, cells_moved 0, nets_rerouted 1800 / 1206

Figures
-------

Each change beside its grade's 1.3 change (runs 021 and 022), in ps unless stated.

==================================  =========================  =========================  =========================  =========================
figure                              ``hoodoo_rmd_eco1``        ``hoodoo_rmd_eco2``        ``hoodoo_rmd_1200_eco1``   ``hoodoo_rmd_1200_eco2``
==================================  =========================  =========================  =========================  =========================
``func`` setup at SS / TT / FF      +30.4 / +271.6 / +371.1    +30.4 / +267.1 / +371.0    +17.1 / +234.0 / +290.4    +17.6 / +234.0 / +290.7
hold at SS / TT / FF, both modes    +15.5 / +10.9 / +5.6       +9.5 / +7.1 / +5.1         +15.7 / +9.9 / +5.4        +16.9 / +11.0 / +5.3
``scan_shift`` setup at SS / TT/FF  +492.3 / +597.5 / +654.7   +492.1 / +597.0 / +654.9   +468.3 / +566.7 / +623.2   +468.6 / +568.2 / +622.6
``scan_en`` setup at SS / hold FF   +3,278.9 / +37.6           +3,277.6 / +38.2           +3,346.7 / +56.3           +3,343.7 / +56.3
workload power                      28.84 mW                   29.04 mW                   31.01 mW                   31.14 mW
IR drop, ``VDD`` / ``VSS``          1.33% / 1.18%              1.34% / 1.18%              1.41% / 1.25%              1.42% / 1.26%
SLVT                                6.4%                       6.6%                       9.3%                       9.3%
placed cells                        48,048                     48,685                     48,231                     48,647
SRAM clock slew at SS               32.7 to 33.2               32.7 to 33.2               32.5 to 33.3               32.5 to 33.3
clock skew, port skew at SS         33.5, 18.7                 73.9, 58.6                 23.8, 12.4                 59.6, 47.6
==================================  =========================  =========================  =========================  =========================

- The worst hold at SS of ``hoodoo_rmd_eco2`` is a scan hop into ``u_noise_table.guided_pending_q[0]`` (+9.5 ps), whose wiring the router moved. Hold at FF, the thin one, lost 0.4 ps and 0.1 ps.
- The skews grew because the CRC's 16 flops are clocked through the new gate, which hangs from a leaf of the ungated tree, so they are the latest registers. The SS model's ``max_clock_tree_path`` is 322.3 ps against 278.6 ps in 1.3 (276.0 against 257.5 ps at 1.2 GHz), while ``min_clock_tree_path`` and ``minimum_period`` (858.9 and 815.3 ps) stay within 0.6 ps.
- The project checks passed on both but one: scan shift through 12 chains of 680 or 681 flops with every bit shifted, the four-state checks, SLVT, outline and utilisation against the 1.3 plan (54.8% and 54.3% placed), pins, sliced registers, clock gating (7,962 of 8,168 flops behind 82 gates, 97.48% against the RTL's 97.3%), SRAM gates and the spare report (311 and 310 spares left). ``eco2-wiring`` fails on the nets that the router moved and the change does not list (run 038), and on the fill it changed.
- ``make parent-timing`` on both: every register path as at sign-off, hold at FF +5.14 ps and +5.26 ps flat in the parent as at sign-off, port paths of the models within 0.9 ps of the stitched flat parent but ``out_ready`` at SS in ``hoodoo_rmd_1200_eco2``, which the model reads 9.3 ps harsher, and ``rst_n``, which the models carry as a setup check at the synchroniser. This is the first parent timing of the 1.2 GHz grade.

Not run
-------

The release run from a clean checkout was not made for these changes, and their DEFs have not joined ``flow/released.json``.
