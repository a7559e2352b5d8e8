047: latency bound under the requirement's condition
====================================================

The requirement bounds a pixel's latency at 40 cycles "when the output isn't stalled", with no condition on the source. The testbench now measures that bound (measure bit 8) in ``test=input_gaps``, whose source pauses at random, and in ``test=early_header``, which holds ``out_ready`` low for six cycles in row 1 of its first stripe. A word counts when ``out_ready`` stayed high from the edge that took its last needed raw word until the word was valid. Both runs were written again by the case generator, and every other case still matches it.

On the RTL of release 1.7 (``f7102f5``) both runs failed:

.. code-block:: text

   test=input_gaps     605 output words valid more than 40 cycles after the last raw word they need, with out_ready high since, worst 107;
   test=early_header   1 output words valid more than 40 cycles after the last raw word they need, with out_ready high since, worst 41;

and at two pixels a cycle ``input_gaps`` gave 606 words over the bound, worst 153.

Output stall
------------

At one pixel a cycle the packer loads the output register only when it is empty, so the FIFO drains one word in two cycles, which is also the rate at which the pipeline fills it. The words that a stall left in the FIFO stayed there until the row's drain beats, and every later pixel of the row waited two cycles for each. In ``early_header`` the last pair of row 1 then took 41 cycles.

The almost-full flag now also rises on a backlog: at one pixel a cycle whenever a word is left in the FIFO after the cycle's pop, and at two pixels a cycle whenever more than the one word in flight is left. The pipeline then holds its input until the backlog has gone. The mark of three words stays, so no push can find the FIFO full. The output rule of one word in two cycles at one pixel a cycle is unchanged.

The status word needed a rule of its own. It always enters the FIFO, one cycle behind the stripe's last pixel word. With no exception for it the flag rose at every stripe end, and the workload missed its mid-row latency (35 against 34) and a row time (521 cycles against 520). The first version (``d89db47``) therefore let a status or signature word at the FIFO's tail through in every cycle. The review of the change found a case that this breaks: during a stall the pipeline ran on behind the status word, the next stripe's first pixel words queued behind it, and a row-end word taken as ``out_ready`` rose took 44 cycles. A status or signature word at the tail is now let through only while ``out_ready`` is high.

The review's cases became a test. ``make stall-sweep`` (``tests/stall_sweep.py``) writes 121 cases with periodic ``out_ready`` stalls, of 1 to 8 cycles every 53 or 97 cycles over wide and narrow stripes, and of 2 to 16 cycles every 61 to 89 cycles over 40 short stripes whose status words meet the stalls. It runs them at both sizes with the bound measured as above, and it is part of CI.

===========================================  ========================  =======================
packer rule                                  one pixel a cycle         two pixels a cycle
===========================================  ========================  =======================
release 1.7 (``f7102f5``)                    20 of 121 fail, worst 44  4 of 121 fail, worst 41
``d89db47``, status word always let through  4 of 121 fail, worst 44   4 of 121 fail, worst 41
``f56923a``                                  121 pass, worst 40        121 pass, worst 39
===========================================  ========================  =======================

Source pause
------------

The pipeline advances as a whole. A beat that needs an input pair holds every stage, including the white and guided lanes and the packer, which hold pixels whose inputs have all arrived. This cause is not mended here but in run 048. The miss is 32 cycles plus the pause, so at ``f56923a`` the run stays failed and is listed in ``signoff/pending``.

Results
-------

The bench at commit ``f56923a``, with ``make bench-verilator`` and ``make bench-other``:

======================================  ==================  ==================  ==================  ==================
run, figure                             one pixel, before   one pixel, after    two pixels, before  two pixels, after
======================================  ==================  ==================  ==================  ==================
``input_gaps``, words over 40, worst    605, 107            605, 107            606, 153            606, 153
``early_header``, words over 40, worst  1, 41               0, 38               0                   0, 36
``workload``, pixels per kcycle         987                 987                 1,975               1,975
``workload``, mid-row, row end          34, 38              34, 38              36, 35              36, 35
======================================  ==================  ==================  ==================  ==================

Every other run passed at both sizes, and so did the bench of ``hoodoo_rmd_eco2`` (the signature's case included) and of ``hoodoo_rmd_x2``, with the signature patch's packer hunk rebased onto the new rule.

Not checked here
----------------

- The flag's new term has no assertion of its own. The bound after a stall is checked by ``early_header``'s one stall and by the stall sweep, whose stalls are periodic. The sweep's worst case at one pixel a cycle is 40 cycles, on the bound itself, so a stall pattern it does not try may still miss by a cycle.
- The sweep was not run with the signature bit set, so no signature word met a stall in it. ``protocol_eco2``'s random ``out_ready`` does meet them, without a latency measure.
- No run measures a raw word taken while the pipeline still holds for a backlog. We expect none to be taken once ``out_ready`` is high again, because the skid buffer and the pair register fill while the pipeline holds, but this has not been shown for every stall length and phase.
