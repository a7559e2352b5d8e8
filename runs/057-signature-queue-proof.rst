057: proof of the signature queue's depth
=========================================

The decoder of release 1.6 queues one signature bit per closed stripe whose status word is still to be pushed, six entries at one pixel a cycle and eight at two. The bound rests on the timing argument in the decoder's comment, and the bench reaches six. This run tried to prove it, over the whole changed block with ``rst_n``, the input stream and ``out_ready`` free in every cycle after a reset, using the mutant proofs' set-up (clock gates as enables, ``scan_en`` at 0, the RTL's own assertions left out and restated in the harness). The SRAMs and the pixel datapath fall outside the claim's logic. The output FIFO's almost-full register, the stripe height and the row count are made free (``tests/proofs/cut.ys``), which only adds behaviour.

=====================================  ============================  ==========================================  ========
target                                 engine                        result                                      time
=====================================  ============================  ==========================================  ========
``signature-proof``, bound 6           PDR                           time-out at frame 53, undecided             3,601 s
``signature-proof-other``, bound 8     PDR                           time-out at frame 35, undecided             1,801 s
``signature-cover``, reach 6           bounded cover, depth 110      reached at step 103                         2,080 s
``signature-bound-fault``, bound 5     bounded check, depth 110      fails at step 103, with a trace             374 s
=====================================  ============================  ==========================================  ========

The cover's trace has six stripes of one row of width 1, closing every 16 cycles, 12 cycles into each slot, and no status word pushed before the sixth close at cycle 103. So the queue cannot be smaller at one pixel a cycle. Runs outside the targets got no further: PDR on the model without free registers stopped at frame 46 after 45 min, and bounded checks found no fill above 6 within about 120 cycles at one pixel a cycle and none above 7 within about 86 cycles at two. These are not proofs, and eight is not known to be reachable at two pixels a cycle.

An inductive proof would need an exact count of the stripe ends in flight (the decoder's descriptors, the slot queue, the stream slot and its beat count, the centre stages, the guided lane's tag and the packer's pending status flag) and the timing of the stream's replay, 13 cycles behind the front, against the next close. PDR found neither. The next attempt is k-induction with those lemmas asserted.

Not checked here
----------------

- The bound itself is unproved at both sizes. ``signature-proof`` fails, as an undecided proof must, and is not in CI.
- The decoder's immediate assertion on the bound still guards every bench run.
