023: release 1.3, all four layouts from a clean checkout
========================================================

The release runs were made from a clean clone of 4778227 beside the project, so that the sign-off command compared the locked limits. The tape-out flow of each grade was built first with ``make gds THREADS=8`` and ``make gds GRADE=hoodoo_rmd_1200 THREADS=8``, the two side by side, and ``make eco-source`` made the changed copy and case once. Each grade's sign-off then ran with ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` and ``make signoff GRADE=hoodoo_rmd_1200 THREADS=8 SIGNOFF_ARGS=--release``, the two side by side. Each signed off the grade's tape-out layout, ran the project's own checks on it, and went on to its metal-only change: the DEF hash check, the proof of the tapped nets, the rewiring and routing rounds, the wiring check, the views, the change's sign-off and its own checks. Both ``make`` calls exited 0.

::

   SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200_eco1: 32 passed; not applicable: antenna, levels

All four reports have ``release: true`` and nothing in ``not_run``. A change passes one check more than its grade, ``frozen``, and compares its figures with those of runs 021 and 022.

==============  ==============  ===================  ===================  ========================
check           ``hoodoo_rmd``  ``hoodoo_rmd_eco1``  ``hoodoo_rmd_1200``  ``hoodoo_rmd_1200_eco1``
==============  ==============  ===================  ===================  ========================
lock            3 of 3          3 of 3               3 of 3               3 of 3
rebuilt         5 of 5          5 of 5               5 of 5               5 of 5
frozen          n/a             7 of 7, 0 changes    n/a                  7 of 7, 0 changes
goals           6 of 6          10 of 10             6 of 6               10 of 10
faults          2 of 2          3 of 3               2 of 2               3 of 3
record          21 of 21        21 of 21             21 of 21             21 of 21
project checks  pass            pass                 pass                 pass
==============  ==============  ===================  ===================  ========================

The project checks of each change include the wiring check and the spare report.

The routing rounds repeated those of runs 021 and 022: one marker and then none in the 1.125 GHz change, three, one and none in the 1.2 GHz change. Each final DEF equals that of its recorded run: MD5 2136ba44 for ``hoodoo_rmd`` (runs 016, 017 and 020), 42498b0c for ``hoodoo_rmd_1200`` (runs 019 and 020), a5ba99b6 for ``hoodoo_rmd_eco1`` (run 021) and 23ef6016 for ``hoodoo_rmd_1200_eco1`` (run 022). The figures of those runs therefore hold for the release.

``.ci/run`` passed in another clean clone of 3bf28cd, the commit that adds this record, with an empty HOME: 5 passed, 0 failed, in 5 min 5 s, the lock, design and bench checks of both changes on the changed copy among them.
