017: release 1.1 from a clean checkout
======================================

We cloned the project beside it at the release commit 00e3a5a, so that the sign-off command compared the locked files, linked ``build/`` to an empty cache folder, and ran ``make signoff SIGNOFF_ARGS=--release THREADS=8``. The flow was rebuilt from nothing. The release commit differs from the layout of run 016 only in a comment of the SRAM wrapper and in documents, and the final DEF came out byte for byte equal to that of run 016 (MD5 2136ba44ea259b9c62fa09f5131a1209).

::

   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 81 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels

The report has ``release: true`` and nothing in ``not_run``. The lock (3 of 3), rebuilt views (4 of 4), goals (6 of 6, the workload power of 28.836 mW against 33 among them), faults (2 of 2) and record (21 of 21) checks passed, and the figures are those of run 016. The project checks then passed on the routed netlist and DEF, the SRAM gate check among them:

::

   sram_clock_gates: PASS 8 of 8 SRAM clock pins driven through their own clock gate
   clock_gating: PASS 7941 of 8138 flops behind 81 clock gates (97.58%), target 97.4% from the RTL's 7994 of 8207 register bits behind 81 gates, 15 spare flops left out

``.ci/run`` passed at the release commit in another clean clone with an empty ``HOME``: 4 passed, 0 failed, 7 min 26 s.

Nothing failed and nothing went unchecked beyond what run 016 lists.
