031: release 1.4, all five layouts from a clean checkout
========================================================

The release runs were made from a clean clone of f6a915e beside the project, with an empty build folder, so that the sign-off command compared the locked limits. ``make eco-source`` made the changed copy and the case ``protocol_eco1`` once (14 s). Then, on 8 threads each:

::

   make signoff THREADS=8 SIGNOFF_ARGS=--release                        (48 min 19 s, with hoodoo_rmd_eco1)
   make signoff GRADE=hoodoo_rmd_1200 THREADS=8 SIGNOFF_ARGS=--release  (49 min 41 s, with hoodoo_rmd_1200_eco1)
   make signoff GRADE=hoodoo_rmd_x2 THREADS=8 SIGNOFF_ARGS=--release    (24 min 20 s)

The first two ran side by side, and the third started when the first had ended. Each built its layout from the RTL, signed it off, ran the project's own checks on it, and the two grades then went on to their metal-only changes: the DEF hash check, the proof of the tapped nets, the rewiring and routing rounds, the wiring check, the views, the change's sign-off and its own checks. All three ``make`` calls exited 0, and the verdicts were:

::

   SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hoodoo_rmd_1200_eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS hoodoo_rmd_x2: 31 passed; not applicable: frozen, antenna, levels

All five reports have ``release: true`` and nothing in ``not_run``.

==============  ==============  ===================  ===================  ========================  =================
check           ``hoodoo_rmd``  ``hoodoo_rmd_eco1``  ``hoodoo_rmd_1200``  ``hoodoo_rmd_1200_eco1``  ``hoodoo_rmd_x2``
==============  ==============  ===================  ===================  ========================  =================
lock            3 of 3          3 of 3               3 of 3               3 of 3                    3 of 3
rebuilt         5 of 5          5 of 5               5 of 5               5 of 5                    5 of 5
frozen          n/a             7 of 7, 0 changes    n/a                  7 of 7, 0 changes         n/a
goals           6 of 6          10 of 10             6 of 6               10 of 10                  6 of 6
faults          2 of 2          3 of 3               2 of 2               3 of 3                    3 of 3
record          21 of 21        21 of 21             21 of 21             21 of 21                  21 of 21
project checks  pass            pass                 pass                 pass                      pass
==============  ==============  ===================  ===================  ========================  =================

The derivative's goals include the locked die goal: ``die_area_um2`` 29,488 um2 against at least 29,480 and at most 29,495. Its other goals read 1,975 pixels per thousand cycles (at least 1,939), a latency of 36 cycles (at most 40) and 49.35 mW on the workload (at most 65). Its project checks passed as in run 027: both guided lanes in the synthesised netlist (10,491 registers), every bit of the 12 scan chains shifted, no unknown value after reset on the RTL and the final netlist, 10.2% SLVT, and the outline, pins, slices, clock gating and SRAM gates.

Each final DEF equals that of its recorded run:

::

   2136ba44ea259b9c62fa09f5131a1209  build/flow/6_final.def                  (runs 016, 017, 020, 023)
   42498b0caded39b9a0c415d0f1be58e9  build/hoodoo_rmd_1200/flow/6_final.def  (runs 019, 020, 023)
   a5ba99b66b62b16b343f16609824ad20  build/hoodoo_rmd_eco1/flow/6_final.def  (runs 021, 023)
   23ef601661b384ac94e080492b8fa2b1  build/hoodoo_rmd_1200_eco1/flow/6_final.def  (runs 022, 023)
   8cfa128250aef46cb33be480b389ee3c  build/hoodoo_rmd_x2/flow/6_final.def    (runs 027, 029)

The figures of those runs therefore hold for the release, and the flat timing of run 030 holds for its views. The derivative's flat hold at FF is +5.23 ps in both modes (run 030), so it keeps its routed hold margin and the layout of run 027.

``.ci/run`` passed in another clean clone of 62021da, the commit that adds this record, with an empty HOME: 5 passed, 0 failed, in 4 min 50 s, with the lock, design and bench checks of the derivative and of both changes on the changed copy among them.
