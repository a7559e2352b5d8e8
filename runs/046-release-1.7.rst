046: release run of release 1.7
================================

Release 1.7 is commit ``5e55e23``. The release run was made from a clean clone of it beside the project, with an empty build folder (``make eco-source eco2-source`` first, then each command with 8 threads):

- ``make signoff SIGNOFF_ARGS=--release``, which goes on to ``hoodoo_rmd_eco1`` and ``hoodoo_rmd_eco2``;
- ``make signoff GRADE=hoodoo_rmd_1200 SIGNOFF_ARGS=--release``, which goes on to ``hoodoo_rmd_1200_eco1`` and ``hoodoo_rmd_1200_eco2``;
- ``make signoff GRADE=hoodoo_rmd_x2 SIGNOFF_ARGS=--release``, after the first;
- ``make signoff GRADE=hoodoo_rmd_compact SIGNOFF_ARGS=--release``, after the second.

No more than two ran side by side, and memory never ran short. The verdicts as printed:

::

   SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_eco2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF FAIL hoodoo_rmd_1200_eco2 (not signed off): 31 passed; failed: rebuilt; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_x2: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_compact: 31 passed; not applicable: frozen, antenna, levels

- The 1.125 GHz change rebuilt as 437c2804, the DEF of its recorded run 045, and passed with ``rebuilt``, ``goals``, ``faults`` and ``record``. The project checks passed on it but ``eco2-wiring`` (4 start nets routed again with the same pins, as in run 045).
- The 1.2 GHz change did not rebuild the same. Its clock stage's setup repair swapped one more cell to SLVT (``eco2_packer_71``, ``INVx2_ASAP7_75t_SL`` for ``INVx2_ASAP7_75t_L``), the DEF came out as af6abe43 against the recorded 19e1b1f1, and ``rebuilt`` failed on two entries of the SS model (``out_data[24]`` among them). Every other check passed. Make then ran the clock stage again within the same run, because a prerequisite of the change's placed DEF was newer, and that build came out as 19e1b1f1, so ``make released-def`` passed on it afterwards. The repair of the placed change is not repeatable when the machine is loaded, and release 1.7's 1.2 GHz change is not released as signed off. The project checks passed on it but ``eco2-wiring`` (31 start nets routed again with the same pins, as in run 045).
- The six layouts of earlier releases passed with their DEFs unchanged (2136ba44, a5ba99b6, 42498b0c, 23ef6016, 8cfa1282, dc850c94), and their project checks passed.

Times of the commands: 54 min 28 s for the 1.125 GHz grade with both changes, 55 min 0 s for the 1.2 GHz grade with both changes, 19 min 0 s for the derivative and 14 min 14 s for the compact layout, 73 min 41 s in all.

Not checked here
----------------

- Which prerequisite made make build the 1.2 GHz change's placed DEF a second time within the run was not traced.
- The release run of the 1.2 GHz change was not repeated with the clock stage's repair on one thread.
