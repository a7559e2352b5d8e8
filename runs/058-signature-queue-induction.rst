058: signature queue depth by induction
=======================================

Run 057 left the signature queue's bound undecided under PDR. This run wrote the lemmas that an inductive proof needs into a second harness, ``tests/proofs/signature_induction.sv``, with the same start, set-up and three free registers:

- ghost bits for the stripes awaiting their status words, shifted at each slot start, and ``outstanding_q`` equal to their count;
- that count equal to the stripe ends in flight, in the decoder's descriptors, the slot queue, the stream slot up to its row-end beat, the centre stages, the guided lane and the packer's pending status flag;
- the tokens of the stream's delay line tied to the front's beat and phase;
- the oldest awaiting stripe pushed before its row passes two more slots, and no close while it is still pending.

Every lemma is asserted. Each failed induction step pointed to the next lemma, in the order count, queue fill, stream phase, beat chain, stream beat and the spacing of stripe ends.

====================================================  =================  ==========================================  ========
target                                                engine             result                                      time
====================================================  =================  ==========================================  ========
``signature-induction``                               k-induction, 24    base case holds, step fails on the close    98 s
``signature-induction-count``, no timing lemmas       k-induction, 12    step fails on the count                     11 s
``signature-induction-back-end``                      PDR                undecided, time-out                         2,400 s
``signature-induction-lemmas-bmc``                    bounded, 35        no failure, stopped                         12 min
``signature-induction-bound-fault``, bound 5          bounded, 72        no failure yet, stopped before step 103     23 min
====================================================  =================  ==========================================  ========

The last step counterexample holds five awaiting stripes, the oldest with its status word pending in the packer and two in the guided lane, an idle front after a 420-beat slot, and a control word that closes the open stripe by a cut, which needs no advance. So the close rule needs a bound on the oldest stripe end's age, in flow cycles to its push against the cycles the front needs before it can close. That is the next step, with a ghost end beat for each slot queue entry.

Not checked here
----------------

- Nothing here is a proof. ``signature-induction`` fails and is not in CI.
- The lowered bound was not seen to fail in this harness. Run 057's ``signature-bound-fault`` fails at step 103 on the same claim.
