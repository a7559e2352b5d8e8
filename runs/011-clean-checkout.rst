011: sign-off from a clean checkout
===================================

``make signoff THREADS=8`` in a fresh clone of commit 26c0e54, which holds the recorded figures of run 010 and the mutant tests and proofs, with no ``--record``. The clone stood outside the project's own folder, where the locked limits' source is not found, so ``lock`` had nothing to compare and was not applicable. The locked limits file itself is the one that run 010 compared and found equal.

::

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 1307 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS hoodoo_rmd: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The flow rebuilt the layout of run 010 from the committed files, the views matched their committed copies, and every recorded figure came back within its 2%: setup 20.85 ps at SS, hold 4.55 ps at FF, 46.1 mW, 24,355 um2, 987 pixels per thousand cycles and 38 cycles of latency. The project's own checks passed as in run 010. The whole target took 26 min 29 s.
