012: sign-off of the landing commit from a clean checkout
=========================================================

``make signoff THREADS=8`` in a fresh clone of commit ea04817, placed beside the project's own folder so that ``lock`` compares the locked limits, with no ``--record``. The commits after run 011 move the Verilator bench and the size comparison out of ``tools/`` and change documents only.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoodoo_rmd: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks passed, ten of ten, with the figures of run 010. The target took 25 min 30 s. In a second clean clone with an empty HOME, ``.ci/run`` passed its four steps in 6 min 52 s. This is not the release run, because the locked limits carry no outline goal.
