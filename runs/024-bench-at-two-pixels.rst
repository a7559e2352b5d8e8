024: the bench at two pixels a cycle
====================================

The derivative ``hoodoo_rmd_x2`` is the changed RTL of release 1.3, the copy that ``make eco-source`` makes under ``build/eco1_source/``, built with ``RMD_PIXELS_PER_CYCLE`` = 2. Its bench runs ``protocol_eco1`` in place of ``protocol`` and keeps the other eleven runs. We compared it with ``hoodoo_rmd_eco1``, the same RTL at one pixel a cycle, which is the function of release 1.3.

Both were run at commit 34326fc. During the runs the working tree held uncommitted changes to the floorplan and placement scripts in ``flow/`` and to ``tests/check_floorplan.py``, which the bench does not read. The RTL, testbench, cases, patches, design descriptions and sign-off configurations were those of the commit. After ``make eco-source`` found the copy and case current, ``make bench-verilator GRADE=hoodoo_rmd_x2`` and ``make bench-verilator GRADE=hoodoo_rmd_eco1`` each built the bench with Verilator 5.046 and ran the twelve runs. ``make function GRADE=hoodoo_rmd_x2 FUNCTION_CHECKS=lock,design,bench THREADS=4`` then ran the sign-off command's lock, design and bench checks on the derivative. All twelve runs passed at each value, ``protocol_eco1`` included, and the sign-off command ended

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   PASS  bench        15 of 15 items passed, 18 s
   figures: bench_cycles=15740 bench_pixels_per_kcycle=1975 bench_max_latency_cycles=36 bench_max_row_end_latency_cycles=35 bench_max_mid_row_latency_cycles=36
   SIGNOFF PARTIAL hoodoo_rmd_x2 (not signed off): 3 passed; not run: coverage, mutants, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

Figures
-------

The figures are those of the workload run. The limits are the interface note's (section "Throughput and latency") for each value.

.. list-table::
   :header-rows: 1
   :widths: 34 18 14 20 14

   * - figure
     - 1.3 RTL, one pixel a cycle
     - limit
     - derivative, two pixels a cycle
     - limit
   * - pixels per thousand cycles
     - 987
     - at least 984
     - 1,975
     - at least 1,939
   * - latency, worst (cycles)
     - 38
     - at most 40
     - 36
     - at most 40
   * - latency in mid-row (cycles)
     - 34
     - at most 34
     - 36
     - at most 36
   * - latency at a row end (cycles)
     - 38
     - at most 38
     - 35
     - at most 35
   * - longest ``in_ready`` low stretch (cycles)
     - 8
     - at most 9
     - 3
     - at most 4
   * - longest row against its limit, 8-pixel stripe (cycles)
     - 16
     - 16
     - 8
     - 8
   * - run length (cycles)
     - 30,786
     -
     - 15,740
     -
   * - RAW0 reads / writes
     - 6,156 / 3,078
     -
     - 6,156 / 3,078
     -
   * - RAW1 reads / writes
     - 6,156 / 3,078
     -
     - 6,156 / 3,078
     -
   * - NT0 reads / writes
     - 12,312 / 256
     -
     - 12,312 / 256
     -
   * - NT1 reads / writes
     - 12,312 / 256
     -
     - 12,312 / 256
     -
   * - C0 reads / writes
     - 6,156 / 1,538
     -
     - 6,156 / 1,538
     -
   * - C1 reads / writes
     - 6,156 / 1,538
     -
     - 6,156 / 1,538
     -
   * - C2 reads / writes
     - 6,156 / 1,540
     -
     - 6,156 / 1,540
     -
   * - C3 reads / writes
     - 6,156 / 1,540
     -
     - 6,156 / 1,540
     -
   * - SRAM accesses per cycle of the run
     - 25.0% (C0 to C3) to 40.8% (NT0, NT1)
     -
     - 48.9% to 79.8%
     -

From the workload logs, two pixels a cycle first:

::

   throughput: 12312 pixel words in cycles 1043 to 13508 at 2 pixel(s) a cycle, goal 1939
   FIGURE max_row_end_latency_cycles 35
   FIGURE max_mid_row_latency_cycles 36
   longest in_ready low stretch while rows arrive: 3 cycles, ending at cycle 1049 (limit 4, more after wider rows)
   SRAM reads/writes of segment 0: RAW0 6156/3078 RAW1 6156/3078 NT0 12312/256 NT1 12312/256 C0 6156/1538 C1 6156/1538 C2 6156/1540 C3 6156/1540

   throughput: 12312 pixel words in cycles 2073 to 27002 at 1 pixel(s) a cycle, goal 984
   FIGURE max_row_end_latency_cycles 38
   FIGURE max_mid_row_latency_cycles 34

At two pixels a cycle the changed RTL gives 36 cycles in mid-row and 35 at a row end. These are the figures of the single-lane RTL at commit 94e0102 at two pixels a cycle and the interface note's limits for that value, so the change of release 1.3 adds no cycle there. At one pixel a cycle the figures equal those of run 021 (987 and 38).

The workload makes exactly the same SRAM accesses at both values, because they follow the rows and table words. The pixel words pass in 12,465 cycles instead of 24,929, so every SRAM is read twice as often per cycle while rows stream, and 1.96 times as often over the whole run. RAW0, RAW1 and C0 to C3 are read 391 times per thousand cycles instead of 200, and NT0 and NT1 782 times instead of 400.

In the other runs the counts of each last segment are the same at both values, except for the split of the row buffer writes in ``protocol_eco1`` and in the mix runs of seeds 2 and 3, where the empty slots differ. The segments that a reset ends in reset_input and reset_output differ by a few accesses, because the resets fall at other points of the rows. The bench holds those to a range.

Not run
-------

- Only the bench on the RTL in Verilator was run. It was not run in the simulator (``make bench-sim``).
- Coverage, the mutant check and the sign-off faults were not run at two pixels a cycle.
- The derivative was not synthesized or laid out here, so there are no gate-level runs, which run only in the full sign-off, and no equivalence, timing or power figures. The SRAM power on the workload was not estimated.
- At one pixel a cycle only the twelve runs of ``make bench-verilator`` were made, not the sign-off command's checks.
