052: mutant proofs on the mended RTL
====================================

The mutant proofs of ``tests/mutants/`` (``make mutant-proofs``, outside CI) had not run since the latency mend (run 048). Two causes stopped them:

- The harnesses of the white lane, ``white_window.sv`` and ``white_pair.sv``, used the lane's old ports (``advance``, ``phase``), and elaboration failed.
- The read capture's clocked assertion became an edge-triggered check cell, which the proof preparation could not lower:

.. code-block:: text

   ERROR: Cannot lower edge triggered $check cell $905, run async2sync or clk2fflogic first.

Fixes
-----

- ``prepare.py`` leaves the RTL's own clocked assertions out of the proof model (8, one in each read capture). They are no part of any claim.
- Both white harnesses are wired as the top wires the lanes now: the window steps on ``white_advance``, which carries the phase, the back end on ``flow``, and the look-ahead pair comes from the raw line buffers. ``white_pair.sv`` also compares ``sigma_take`` of both copies.
- An even centre now sits at position 2 of the window, not 1. With the old comparison against position 1, ``white_slot`` failed at step 3, where the RTL drops a neighbor at position 1 of another slot and the mutant keeps it. The claim of ``white_window`` and the assumption of ``white_slot`` now compare every inside position with the centre's own slot. For an odd centre that is the old claim.
- ``mutate.py`` finds the four reads of the window slots in their new form.

Results
-------

=====================  =====================  ================  ================
proof                  engine                 one pixel         two pixels
=====================  =====================  ================  ================
``slots_cfa``          k-induction, depth 4   pass, 31 s        not run
``slots_chroma``       k-induction, depth 4   pass, 33 s        not run
``white_window``       PDR                    pass, under 1 s   pass, under 1 s
``white_slot``         PDR                    pass, 238 s       pass, 245 s
=====================  =====================  ================  ================

The times are SymbiYosys's process times, with the sign-off runs of the release beside them on the machine.

Not checked here
----------------

- Cover runs of ``white_window``, in a scratch copy, reached even and odd centres taken with neighbors inside at both values, but no even centre with a neighbor of another row inside within 60 cycles. That part of the claim is proved and never seen exercised.
- ``white_pair.sv`` leaves ``window_advance`` and ``flow`` independent, which allows more than the RTL does.
- The proofs cover the survivors of earlier mutant draws. The survivors of the mended RTL's draw (clock pulses that no port shows) have no proof.
