054: monitor of the noise tables' hold registers
================================================

Review row L4 found that nothing checks the hold registers of the two noise-table read captures. A hold register could be loaded while it still holds a word not yet taken, or a word could be taken while neither register holds one. The RTL and the locked bench stay as they are, so the check is a monitor, ``tests/hold_monitor.sv``, bound into every ``rmd_read_capture``. Its checks exist only where ``HOLD`` is set, because they read the capture's flags inside ``g_hold``. The simulator accepts no bind to an instance path, so the bind names the module and passes ``HOLD`` on.

``make hold-monitor`` builds the bench with the monitor at both sizes and runs every bench run and every stall sweep case. A run fails on its verdict, on a monitor error, or when either capture printed no summary. It took 44 s from clean, 25 s of them for the two builds:

.. code-block:: text

   hold monitor verilator_monitor: 133 runs, 0 failed, 0 monitor errors, 490257 takes and 223000 hold loads seen, of which u_white_capture 246172 and 0, u_guided_capture 244085 and 223000
   hold monitor verilator_monitor_other: 133 runs, 0 failed, 0 monitor errors, 490262 takes and 5196 hold loads seen, of which u_white_capture 246191 and 2255, u_guided_capture 244071 and 2941

``make hold-monitor-fault`` runs the monitored workload on two patched copies of the read capture (``tests/cases/hold_overwrite``, ``tests/cases/hold_underflow``) and passes only when each fails with its condition. It took 28 s from clean:

.. code-block:: text

   %Error: hold_monitor.sv:63: ... u_guided_capture: overwrite at 1910.906 ns, clock edge 2150, hold register loaded while its word is not yet taken
   hold fault hold_overwrite: caught as overwrite
   %Error: hold_monitor.sv:69: ... u_guided_capture: underflow at 1915.351 ns, clock edge 2155, word taken while neither register holds one
   hold fault hold_underflow: caught as underflow

Without the monitor, ``hold_overwrite`` passes all 12 bench runs at one pixel a cycle and fails 8 of 12 at two. A first overwrite patch, which broke only a take in the cycle in which the next word arrives with the hold register empty, passed unnoticed at one pixel a cycle, because that case never occurs there. It was replaced by one that the runs reach. Both targets are in CI.

Not checked here
----------------

- At one pixel a cycle the white capture's hold register never loads, so its overwrite check is exercised only at two pixels a cycle, and no planted fault fires in the white capture.
- The monitor reads the RTL's own valid flags, and keeps no count of words read against words taken.
- The simulator stops at the first error, so a failing run shows one violation.
