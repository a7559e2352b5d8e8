048: back end on its own advance
================================

With the output stall mended (run 047), ``test=input_gaps`` still missed the latency bound on 605 words at one pixel a cycle (worst 107 cycles) and 606 at two (worst 153). The pipeline advanced as a whole: a beat that needed an input pair held every stage, the white and guided lanes and the packer included, while they held pixels whose raw words had all arrived. The miss was 32 cycles plus the pause. The white window also waited for the pair after the last one a pixel needs, one beat more.

First step (``3e8f008``)
------------------------

The front (decoder, raw line buffers, NT0 lookups, white window and the white lane's first stage) keeps the advance register. A new flow register, set whenever the output FIFO's almost-full flag is clear, steps the white lane's later stages, the live row, the guided lane and the packer, each with its valid bit a cycle. Every front step pushes a token into a shift register that moves on flow and reaches the guided stream 12 back-end cycles later at one pixel a cycle and 13 at two, in the cycle in which the white lane's output of that step reaches the live row's second register. The guided stream's beat counter and slot start, the C0 to C3 reads and the combined-row writes, the NT1 lookups, the guided window and the guided lane's first stage step only on tokens, so counted in tokens their schedule is the old one. Every bench run stayed bit-exact at both sizes, and the misses fell to 40 words, worst 91 cycles, at one pixel a cycle and to 30, worst 93, at two. The remaining misses were the pixels of the beat that waited for the next pair.

Second step (``79ad7dd``)
-------------------------

A white in an even column is now filtered in the beat of its own pair, with the centre row's next pair from a look-ahead register (``ahead_q``), and its NT0 word is issued a beat earlier and taken by the white lane's first back-end stage, which replaces the noise table's white pending pipe. The guided stream runs a beat earlier, so a live row whose whites sit in odd columns enters the guided window one pair behind the stored rows, because its pair *p* + 2 is never used. That row's combined words would then land on read beats, so they wait one stream beat in ``late_q``. The white tag gained the row's parity bit.

Results
-------

The bench at the merge (``3080368``), ``make bench-verilator``, ``make bench-other`` and ``make stall-sweep``:

======================================  =================  ================  ==================  =================
run, figure                             one pixel, before  one pixel, after  two pixels, before  two pixels, after
======================================  =================  ================  ==================  =================
``input_gaps``, words over 40, worst    605, 107           0, 35             606, 153            0, 35
``early_header``, words over 40, worst  0, 38              0, 36             0, 36               0, 35
stall sweep, cases failed, worst        0, 40              0, 38             0, 39               0, 39
``workload``, pixels per kcycle         987                987               1,975               1,975
``workload``, mid-row, row end          34, 38             32, 36            36, 35              35, 34
======================================  =================  ================  ==================  =================

"Before" is commit ``f56923a``, with the output stall mended. Every other run passed at both sizes, and so did the benches of ``hoodoo_rmd_eco1``, ``hoodoo_rmd_eco2``, ``hoodoo_rmd_1200_eco2``, ``hoodoo_rmd_x2`` and ``hoodoo_rmd_compact`` with the release patches rebased (fuzz 0). The signoff command's ``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` passed on the base configuration before the merge.

Synthesis removes the bits of the white window that are no longer read (the live row's position 0 and the even halves of the raw rows' position 0), so the sliced registers fall from 1,128 to 1,076 in the layouts at one pixel a cycle.

The change was reviewed (rows L3 and L4 of the design review). The reviewer's monitors of SRAM read and write in one cycle, hold register overflow, the late registers and the slot queue's depth, in a scratch copy, never fired over every bench run, the stall sweep and 150 random cases of source gaps and output stalls, whose worst latency was 36 cycles at one pixel a cycle and 37 at two.

Not checked here
----------------

- The mutant proofs of ``tests/mutants/`` (``make mutant-proofs``, outside CI) no longer elaborate, since their harnesses use the old ports of the white lane and the guided lane. They had already stopped at a later step at ``d89db47``.
- A new surviving mutant, the guided lane's first-stage valid held at 1, only adds clock pulses at one pixel a cycle, which no port test can see. It is listed, not proved.
- Placed timing with ideal clocks moved by tens of picoseconds between builds of this change. The layouts' timing is in run 049.
