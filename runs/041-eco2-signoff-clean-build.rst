041: the 1.125 GHz change signed off from a clean build
========================================================

Run 040 showed that the signed-off DEF of ``hoodoo_rmd_eco2`` (da80d4e6) does not come out of a clean checkout. We moved the change's build folder aside, built it again from nothing with ``make update-views GRADE=hoodoo_rmd_eco2`` at commit ``e344cf8`` with the netlist fix of ``fc67d21``, and signed it off with ``make signoff GRADE=hoodoo_rmd_eco2 SIGNOFF_ARGS=--record``. The DEF is f7d78a7a, the same as in the clean clone of run 040. The logic edit and every cell count are those of run 039. The edit stage read one more fill cell under the start's low wiring than in run 039, and from there the placement differs for 447 of the new and repair cells, and so does the wiring.

::

   SIGNOFF PASS hoodoo_rmd_eco2: 31 passed; not applicable: antenna, levels, record
   frozen: cells_added 827, cells_removed 190, cells_resized 0, cells_moved 0, nets_rerouted 1763
   check_eco_wiring: FAIL 186 faults, 181 of them nets routed again with the same pins (5 clock nets)

Figures
-------

In ps unless stated, against run 039's layout of the same change and the 1.3 change (run 021).

==================================  =========================  =========================  =========================
figure                              ``hoodoo_rmd_eco1``        run 039 (da80d4e6)         this run (f7d78a7a)
==================================  =========================  =========================  =========================
``func`` setup at SS / TT / FF      +30.4 / +271.6 / +371.1    +30.4 / +267.1 / +371.0    +30.3 / +264.0 / +370.4
hold at SS / TT / FF, both modes    +15.5 / +10.9 / +5.6       +9.5 / +7.1 / +5.1         +9.9 / +7.5 / +5.2
``scan_shift`` setup at SS / TT/FF  +492.3 / +597.5 / +654.7   +492.1 / +597.0 / +654.9   +493.0 / +597.1 / +654.2
``scan_en`` setup at SS / hold FF   +3,278.9 / +37.6           +3,277.6 / +38.2           +3,276.8 / +37.5
workload power                      28.84 mW                   29.04 mW                   29.04 mW
IR drop, ``VDD`` / ``VSS``          1.33% / 1.18%              1.34% / 1.18%              1.34% / 1.18%
SLVT                                6.4%                       6.6%                       6.6%
SRAM clock slew at SS               32.7 to 33.2               32.7 to 33.2               32.7 to 33.2
clock skew, port skew at SS         33.5, 18.7                 73.9, 58.6                 74.3, 59.2
SS model ``max_clock_tree_path``    278.6                      322.3                      322.6
SS / TT / FF ``minimum_period``     858.9 / 618.6 / 493.1      858.9 / 621.9 / 507.2      859.0 / 625.1 / 510.2
wire length                         325,080 um                 331,995 um                 331,763 um
nets routed again, same pins        0                          197, 2 of them clock nets  181, 5 of them clock nets
==================================  =========================  =========================  =========================

- The worst hold at SS is still the scan hop into ``u_noise_table.guided_pending_q[0]`` (+9.9 ps).
- The project checks passed but ``eco2-wiring``: 12 chains of 680 or 681 flops with every bit shifted, the four-state checks, SLVT, outline, utilisation (54.8% placed), pins, sliced registers, clock gating (97.48%), SRAM gates and the spare report (311 spares left).
- ``make parent-timing``: every register path as at sign-off (setup at SS +30.35 ps, hold at FF +5.15 ps, flat and stitched). With the port nets joined, the models' port paths lie within 0.8 ps of the flat parent. ``rst_n`` is the exception, as before, because the models carry it as a setup check at the synchroniser.
- The wiring figures of run 039 come from the check as written in ``e344cf8``, which reads the routed repair's nets from the edit's DEF. Run 038 had given 87 and 3 by an earlier count, which we could not reproduce.

The views, the recorded figures in ``runs/signoff.csv``, the open row in ``signoff/pending`` and the picture of the change were updated from this build.
