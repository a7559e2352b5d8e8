036: release run of release 1.5
================================

Release 1.5 is commit ``9ce2495``. The release run was made from a clean clone of it beside the project, with an empty build folder (``make eco-source`` first, then each command with 8 threads):

- ``make signoff SIGNOFF_ARGS=--release``, which goes on to ``hoodoo_rmd_eco1``;
- ``make signoff GRADE=hoodoo_rmd_1200 SIGNOFF_ARGS=--release``, which goes on to ``hoodoo_rmd_1200_eco1``;
- ``make signoff GRADE=hoodoo_rmd_x2 SIGNOFF_ARGS=--release``;
- ``make signoff GRADE=hoodoo_rmd_compact SIGNOFF_ARGS=--release``.

The first two, the derivative's and the CI run were started side by side. Memory ran out while the two grades' sign-off commands were in their ``crossings`` check, and the kernel killed both (``Out of memory: Killed process`` for two ``python3`` processes of about 5 GB each). Their changes went on and passed. Both commands were then run again, one after the other and beside no other flow, in the same clone. The builds were up to date, so each rerun judged the same databases and went on to its change again. The verdicts of the reruns, and of the derivative and the compact layout:

::

   SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_x2: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_compact: 31 passed; not applicable: frozen, antenna, levels

Each report has ``release: true`` and an empty ``not_run``. ``lock``, ``rebuilt``, ``goals`` (the compact's die goal of at most 20,700 um2 among them, at 20,323 um2), ``faults`` and ``record`` passed on all six, and so did the project checks. The compact layout's ``record`` compared its figures with those of run 034.

.. list-table::
   :header-rows: 1

   * - layout
     - final DEF
     - recorded run
     - time of its ``make signoff``
   * - ``hoodoo_rmd``
     - 2136ba44
     - 016
     - 24 min 38 s with its change (rerun)
   * - ``hoodoo_rmd_eco1``
     - a5ba99b6
     - 021
     - 
   * - ``hoodoo_rmd_1200``
     - 42498b0c
     - 019
     - 24 min 41 s with its change (rerun)
   * - ``hoodoo_rmd_1200_eco1``
     - 23ef6016
     - 022
     - 
   * - ``hoodoo_rmd_x2``
     - 8cfa1282
     - 027
     - 25 min 17 s
   * - ``hoodoo_rmd_compact``
     - dc850c94
     - 034
     - 13 min 55 s

``make released-def`` compared the five released DEFs with their MD5 in every run, and the compact's DEF equals that of its sign-off run 034, so the figures of the release notes hold for the release. CI passed in a clean clone of ``e87024b`` with an empty HOME: 5 passed, 0 failed, in 5 min 49 s.

Global route of the released layouts
------------------------------------

The release run's global-route logs show that the compact layout's 18 edges over adjusted capacity are not new. The released layouts, rebuilt byte for byte, leave such edges too, all one track over and with free tracks, at the same corners of C1 and C2:

::

   hoodoo_rmd            22 gcell edges exceed the adjusted capacity by 22 tracks   (x 160 to 200 um, y 10 to 30 um; x 250 um)
   hoodoo_rmd_1200       30 gcell edges exceed the adjusted capacity by 30 tracks   (x 180 to 200 um, y 10 to 40 um; x 250 to 270 um)
   hoodoo_rmd_x2         14 gcell edges exceed the adjusted capacity by 14 tracks
   hoodoo_rmd_compact    18 gcell edges exceed the adjusted capacity by 18 tracks

Every one of them routed in detail with 0 violations. The bar of no overflow at global route is therefore met by none of the six layouts, and the records of the base grades did not say so before. It is listed as open for all of them.
