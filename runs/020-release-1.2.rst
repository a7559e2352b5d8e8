020: release 1.2, both grades from a clean checkout
===================================================

The release runs were made from a clean clone of d146eb1 beside the project, so that the sign-off command compared the locked limits. The flow of each grade was built first with ``make gds GRADE=... THREADS=8``, the two side by side, and then each grade's sign-off ran alone with ``make signoff SIGNOFF_ARGS=--release`` and ``make signoff GRADE=hoodoo_rmd_1200 SIGNOFF_ARGS=--release``. Each ``make signoff`` found its flow up to date, ran the sign-off command and then the project's own checks.

::

   SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels

Both reports have ``release: true`` and nothing in ``not_run``.

=================  ===================================  ===================================
check              ``hoodoo_rmd``                       ``hoodoo_rmd_1200``
=================  ===================================  ===================================
lock               3 of 3                               3 of 3
rebuilt            5 of 5 (LEF, SS, TT and FF models,   5 of 5 (the same, under the grade's
                   pin table)                           names)
goals              6 of 6, workload power 28.84 mW      6 of 6, workload power 31.01 mW
faults             2 of 2                               2 of 2
record             21 of 21                             21 of 21
project checks     11 of 11 passed                      11 of 11 passed
=================  ===================================  ===================================

Each grade's final DEF equals the one of its sign-off run: MD5 2136ba44 for ``hoodoo_rmd`` (runs 016 and 017) and 42498b0c for ``hoodoo_rmd_1200`` (run 019). The figures of those runs therefore hold for the release, and the README and release notes take theirs from them.

``.ci/run`` passed in another clean clone of d146eb1 with an empty HOME: 5 passed, 0 failed, in 8 min 2 s, the 1.2 GHz grade's lock, design and bench checks among them.

Hand-off views
--------------

``make views`` and ``make views GRADE=hoodoo_rmd_1200`` then wrote each grade's GDS, LEF, SS, TT and FF models, netlist, SPEF and the SDCs of both modes with the grade's period filled in, under ``build/flow/views/`` and ``build/hoodoo_rmd_1200/flow/views/`` of the release clone.
