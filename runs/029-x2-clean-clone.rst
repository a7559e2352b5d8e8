029: the derivative from a clean clone, and CI
==============================================

``make signoff GRADE=hoodoo_rmd_x2 THREADS=8`` ran in a clean clone of e94e059 with an empty build folder, beside the project but without the lock folder, so ``lock`` was not applicable. It made the changed copy and ``protocol_eco1`` first, synthesised at two pixels a cycle, laid out, wrote the views and ran the sign-off command and the project checks, in 25 min 46 s:

::

   PASS  rebuilt      5 of 5 items passed, 0 s
   PASS  faults       3 of 3 items passed, 63 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS hoodoo_rmd_x2: 30 passed; not applicable: lock, frozen, antenna, levels
   lane_registers: PASS 10491 registers, guided lane registers by lane: lane 0 214, lane 1 214, 2 lanes expected
   sliced_registers: PASS 0 of 1181 sliced registers off their slot by more than one site or outside their row

Every project check passed as in run 027. The final DEF (8cfa1282) equals run 027's, the rebuilt views equal the committed ones, and ``record`` found the 21 figures of run 027 again. The make went on to no change configuration.

``.ci/run`` passed in another clean clone of e94e059 with an empty HOME in 6 min 16 s (``5 passed, 0 failed``), the derivative's lock, design and bench checks among the other configurations', and again at b109329, after the report targets and notes that followed, in 6 min 42 s.

.. list-table::
   :header-rows: 1

   * - figure
     - run 027
     - run 029
   * - verdict
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - final DEF
     - 8cfa1282
     - 8cfa1282
   * - ``func`` setup at SS, hold at FF (ps)
     - +38.4, +5.2
     - +38.4, +5.2 (``record`` 21 of 21)
