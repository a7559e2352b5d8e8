051: release run of release 1.8
===============================

Release 1.8 is commit ``62e033b``. The release run was made from a clean clone of it beside the project, with an empty build folder (``make eco-source eco2-source`` first, then each command with 8 threads). Two chains ran side by side, one command after another in each:

- ``make signoff SIGNOFF_ARGS=--release``, then the same with ``GRADE=hoodoo_rmd_eco1``, ``GRADE=hoodoo_rmd_eco2`` and ``GRADE=hoodoo_rmd_x2``;
- ``make signoff GRADE=hoodoo_rmd_1200 SIGNOFF_ARGS=--release``, then the same with ``GRADE=hoodoo_rmd_1200_eco1``, ``GRADE=hoodoo_rmd_1200_eco2`` and ``GRADE=hoodoo_rmd_compact``.

Memory never ran short. The verdicts as printed:

.. code-block:: text

   SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_eco2: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_x2: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200_eco2: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_compact: 31 passed; not applicable: frozen, antenna, levels

``rebuilt``, ``goals``, ``faults`` and ``record`` passed in all eight, and ``frozen`` in both metal-only changes. Every command ended with exit status 0, so the project's checks passed on every layout, ``eco-wiring`` and ``eco-spares`` on both changes among them, and every final DEF equals the hash in ``flow/released.json``:

========================  ========  ==================
layout                    DEF       command time
========================  ========  ==================
``hoodoo_rmd``            1bf338f2  15 min 4 s
``hoodoo_rmd_eco1``       9139c4ef  18 min 11 s
``hoodoo_rmd_eco2``       c4c685c7  20 min 56 s
``hoodoo_rmd_x2``         bbe4f84a  25 min 8 s
``hoodoo_rmd_1200``       8ae8c88e  15 min 24 s
``hoodoo_rmd_1200_eco1``  33adb182  33 min 6 s
``hoodoo_rmd_1200_eco2``  1dfdc8c4  21 min 35 s
``hoodoo_rmd_compact``    eb2e4676  16 min 23 s
========================  ========  ==================

The two chains took 86 min 28 s, after 17 s for the changed copies. The 1.2 GHz change repeated the three routing rounds of run 050. Since every DEF equals that of its recorded run, the figures of runs 049 and 050 hold for the release.

This is the run that the requirements name for sign-off: ``make signoff`` from a clean checkout, with ``SIGNOFF PASS`` at every level and the project's scripts passing.

Not checked here
----------------

- The hand-off views were not written again from the clean build (``make views``). ``rebuilt`` compared the LEFs, the SS, TT and FF models and the pin tables with the committed ones.
- CI was not run from this clone. It ran from a clean clone of the commits after it.
