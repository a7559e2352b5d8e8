055: the white noise table's hold register at one pixel a cycle
===============================================================

Run 054 counted no hold load in ``u_noise_table.u_white_capture`` over 133 bench runs at one pixel a cycle, against 2,255 at two. The question was whether no input can load it, or whether the runs missed a case that can.

Reading the RTL gave the answer, which the proof then settled. A white lookup is read only with the advance in the first cycle of a beat (``white_read = advance & white_lookup``), and the window steps with the advance of the second (``white_advance = advance_q & phase_q``). The raw lines' beat clock is off in the second cycle, so the word's centre is still valid when the window steps, and the lane's first stage takes the word on the next flow cycle. The next read needs the advance, which implies flow, so the take always comes first, and the new word reaches an empty capture register. At two pixels a cycle the front reads on every step and the window steps one cycle later, so flow dropping between two reads loads the hold register.

``make white-hold-proof`` at commit ``573409e`` with ``tests/proofs/white_hold.sv``, 15 s on one core:

.. code-block:: text

   white hold prove_one      -D RMD_PIXELS_PER_CYCLE=1                       abc pdr       expected PASS, got PASS, 0 s
   white hold induction_one  -D RMD_PIXELS_PER_CYCLE=1 -D WHITE_HOLD_STEPS   smtbmc yices  expected PASS, got PASS, 0 s
       failed assertion white_hold.no_hold_load at tests/proofs/white_hold.sv:156.7-156.41 step 31
   white hold prove_two      -D RMD_PIXELS_PER_CYCLE=2                       abc pdr       expected FAIL, got FAIL, 3 s
   white hold cover_one      -D RMD_PIXELS_PER_CYCLE=1 -D WHITE_HOLD_COVER   smtbmc yices  expected PASS, got PASS, 3 s
   white hold cover_two      -D RMD_PIXELS_PER_CYCLE=2 -D WHITE_HOLD_COVER   smtbmc yices  expected PASS, got PASS, 1 s

The harness holds the decoder, raw line buffers, noise tables and white lane as the top wires them, with the packer's flags and the guided lane's lookups free. The claim alone was not k-inductive at depths 4, 8, 12 and 16. Five invariants that state the argument above make it inductive at depth 2, and they are asserted. As a failing input, ``RMD_PIXELS_PER_CYCLE=2`` given to the one-pixel run makes the target report "expected PASS, got FAIL" and exit 2, and a copy of the RTL whose ``late_lookup`` lacks its phase term fails the claim at step 61 under PDR. That copy was made by hand and is not part of the target.

The target went into CI. No directed bench case was written, since none can load the register.

Not checked here
----------------

- The proof is of functional mode, with ``scan_en`` at 0.
- The hold register, its valid flag and its multiplexer stay in the RTL at one pixel a cycle without a function. The RTL is frozen and every layout signed off, so they are listed, not removed.
