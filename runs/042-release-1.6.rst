042: release run of release 1.6
================================

Release 1.6 is commit ``fc67d21``. The release run was made from a clean clone of it beside the project, with an empty build folder (``make eco-source eco2-source`` first, then each command with 8 threads):

- ``make signoff SIGNOFF_ARGS=--release``, which goes on to ``hoodoo_rmd_eco1`` and ``hoodoo_rmd_eco2``;
- ``make signoff GRADE=hoodoo_rmd_1200 SIGNOFF_ARGS=--release``, which goes on to ``hoodoo_rmd_1200_eco1`` and ``hoodoo_rmd_1200_eco2``;
- ``make signoff GRADE=hoodoo_rmd_x2 SIGNOFF_ARGS=--release``;
- ``make signoff GRADE=hoodoo_rmd_compact SIGNOFF_ARGS=--release``.

No more than two ran side by side: the two grades first, then the derivative beside the end of the 1.2 GHz grade's run, then the compact layout. Memory never ran short. The verdicts as printed:

::

   SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_eco2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200_eco2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_x2: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_compact: 31 passed; not applicable: frozen, antenna, levels

Each report has ``release: true`` and an empty ``not_run``, and ``lock``, ``rebuilt``, ``goals``, ``faults`` and ``record`` passed on all eight. The project checks passed on all eight layouts but one check on two of them: ``eco2-wiring`` fails on both changes, as in runs 039 and 041, with 181 nets routed again with the same pins (5 clock nets) at 1.125 GHz and 39 (1 clock net) at 1.2 GHz. Its rows in ``signoff/pending`` came out as committed. So the two grades' commands ended with exit 2, and the derivative's and the compact layout's with exit 0.

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF
     - recorded run
     - time of its ``make signoff``
   * - ``hoodoo_rmd``
     - 2136ba44
     - 016
     - 43 min 3 s with both changes
   * - ``hoodoo_rmd_eco1``
     - a5ba99b6
     - 021
     -
   * - ``hoodoo_rmd_eco2``
     - f7d78a7a
     - 041
     -
   * - ``hoodoo_rmd_1200``
     - 42498b0c
     - 019
     - 44 min 42 s with both changes
   * - ``hoodoo_rmd_1200_eco1``
     - 23ef6016
     - 022
     -
   * - ``hoodoo_rmd_1200_eco2``
     - 641df27d
     - 039
     -
   * - ``hoodoo_rmd_x2``
     - 8cfa1282
     - 027
     - 16 min 45 s
   * - ``hoodoo_rmd_compact``
     - dc850c94
     - 034
     - 12 min 41 s

``make released-def`` compared the six released DEFs with their MD5 in every run, and each change's DEF equals that of its recorded sign-off run, so the figures of the release notes hold for the release. After the release commit the changes' hashes joined the released ones in ``flow/released.json``.

CI passed in a clean clone of ``d69d0cf``, the commit that adds this record, with an empty HOME: 5 passed, 0 failed, in 5 min 5 s.
