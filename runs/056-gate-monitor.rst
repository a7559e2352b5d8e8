056: monitor of the lanes' stage clock gates
============================================

The release 1.8 sign-off left three new control mutants alive at one pixel a cycle, 92, 98 and 103 (verification notes, "Mutants and coverage"). Each only adds clock pulses to a lane stage that holds no item: the guided lane's first valid bit stuck at 1, and two enables of white lane stage gates stuck at 1. The stage registers then load values that nothing reads, so the output words do not move, and the locked bench passes. The specification states that each stage's clock gate is enabled by its advance combined with the stage's valid bit, which these mutants break, so the better test checks that rule.

``tests/gate_monitor.sv`` is bound into ``rmd_white_denoise`` and ``rmd_guided_recon``. It follows each lane's items from its own counts (centres taken, pulses at each stage gate's enable, valid output words) and never reads the lanes' valid bits or their enable expressions, so a stuck valid bit shows as a pulse with no item behind it. ``make gate-monitor`` at commit ``ea14e01`` with the monitor, 133 runs a size, about 60 s from clean:

.. code-block:: text

   gate monitor verilator_gate: 133 runs, 0 failed, 0 monitor errors
   gate monitor verilator_gate u_white: 246175 takes, 246175 items in, 246145 items out, 139 resets, 30 dropped at resets, 0 left at the end, 2461615 pulses
   gate monitor verilator_gate u_guided: 244085 takes, 488170 items in, 488083 items out, 139 resets, 87 dropped at resets, 0 left at the end, 6589710 pulses
   gate monitor verilator_gate_other: 133 runs, 0 failed, 0 monitor errors

``make gate-monitor-fault`` builds the monitored bench on a copy of the lanes with each survivor patched in and runs the workload, about 40 s:

.. code-block:: text

   gate fault gate_valid_stuck: caught as u_guided: stage 1 pulse without an item
   gate fault gate_reset_stuck: caught as u_white: stage 7 pulse without an item
   gate fault gate_enable_stuck: caught as u_white: stage 2 pulse without an item

=========================================  ==========  ==========
survivors of the 1.8 draw, one pixel       before      after
=========================================  ==========  ==========
caught by a project test                   0 of 3      3 of 3
caught by the sign-off's locked bench      0 of 3      0 of 3
=========================================  ==========  ==========

One-off runs outside the targets also saw the other messages fire: a white stage 4 gate stuck at 0 gave "missed the item", and a stage 5 gate that ignores flow gave "pulse while flow is low" in the backpressure run, which the bench alone passes. Seeds 2 to 11 at both sizes on six runs gave no monitor error. A wrong expected message makes the fault target report MISSED and exit 2. Both targets went into CI.

Not checked here
----------------

- The sign-off's mutant score stays at 14 of 20, because it runs the locked bench.
- The monitor trusts each lane's takes and reads only the gates' enable pins, not the gated clocks, the scan test enable or which registers each gate clocks.
- The packer's, decoder's and row buffers' gates are not monitored.
