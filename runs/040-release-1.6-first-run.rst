040: first release run of release 1.6
=====================================

We made the release run at commit ``e344cf8`` from a clean clone beside the project, with an empty build folder: ``make eco-source eco2-source``, then ``make signoff SIGNOFF_ARGS=--release`` and ``make signoff GRADE=hoodoo_rmd_1200 SIGNOFF_ARGS=--release`` side by side, with 8 threads each. Each went on to its grade's 1.3 change and then to its 1.6 change. The derivative and the compact layout were not run, because the two changes failed.

::

   SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF FAIL hoodoo_rmd_eco2 (not signed off): 30 passed; failed: rebuilt, faults; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF FAIL hoodoo_rmd_1200_eco2 (not signed off): 31 passed; failed: faults; not applicable: antenna, levels

The four released layouts kept their DEFs (2136ba44, a5ba99b6, 42498b0c and 23ef6016). Each command took 44 to 45 minutes.

The 1.125 GHz change does not rebuild
-------------------------------------

The 1.2 GHz change rebuilt its signed-off DEF (641df27d), but the 1.125 GHz change came out as f7d78a7a, not da80d4e6, and its three timing models differ from the committed ones by up to 1.1 ps:

::

   fail views/hoodoo_rmd_eco2_ff.lib: 1 entries differ from build/hoodoo_rmd_eco2/flow/views/hoodoo_rmd_eco2_ff.lib:
        hoodoo_rmd/clk/timing/rise_constraint/values (62.06 against 60.99)

The logic edit is the same in both builds. The first difference is the list of fill cells under the start's M1 and M2 wiring, which the edit stage writes from the start DEF before it places the new cells. The clean build lists 142,189 fill cells, and the build of run 039 listed 142,188. The list written again in the project's build folder from the same start DEF (a5ba99b6) has 142,189, twice over. The list of run 039 was written at 03:46:09, nine seconds before the start DEF was written again by another make in the same folder, so it was most likely read from a DEF that was being written. The edit's stamp holds only the check of the start DEF, so later builds of run 039 kept that list and rebuilt da80d4e6 from it. So da80d4e6 cannot be rebuilt from a clean checkout.

The clean build's layout meets every target as well. Its figures from this run's report: ``func`` setup at SS / TT / FF +30.3 / +264.0 / +370.4 ps, hold at SS / TT / FF +9.9 / +7.5 / +5.2 ps, workload power 29.04 mW, IR drop 1.34%, clock skew 74.3 ps. ``make eco2-wiring`` counts 181 nets routed again with the same pins, 5 of them clock nets, where run 039's layout had 197 and 2.

Planted faults
--------------

The fault ``sram_gate_bypassed`` failed on both changes with ``the command fails without the fault``. The change's routed netlist, ``6_final.v``, was never built: the sign-off command reads the DEF, and only ``make eco2`` named the netlist. The project checks that read it failed in the same way (``scan_shift_sim``, ``reset_x_netlist``, ``clock_gating`` and ``sram_clock_gates``: could not run, no such file). Run 039 had passed because its build folder still held a netlist built earlier by ``make eco2``.

Fixes that followed
-------------------

- ``flow/eco2.mk`` builds the change's netlist ahead of the sign-off command.
- The 1.125 GHz change was built again from an empty build folder of its own in the project, its views were updated and it was signed off again (run 041).
- The release run is made again at the next release commit.
