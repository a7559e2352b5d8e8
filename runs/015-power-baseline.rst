015: power and SRAM paths of release 1.0, before the SRAM clock gates
=======================================================================

Before changing the SRAM clocking we ran the whole sign-off again on the release layout, from a clean clone of f3c4daa (release 1.0, 7e3472b, plus the run-014 record) beside the project, with ``make signoff THREADS=8``. It rebuilt the flow from nothing and gave the verdict and slacks of runs 013 and 014:

::

   SIGNOFF PASS hoodoo_rmd: 30 passed; not applicable: frozen, antenna, levels, faults
   setup_slack_func_SS_ns 0.023217   hold_slack_func_FF_ns 0.003727   power_mw 45.6406   ir_drop_pct 1.0416

``make sram-report`` (new with this record, ``flow/sram_report.tcl``) then read the SRAM paths from the database and parasitics of that run.

Power on the workload
---------------------

The sign-off ``power`` check runs the workload bench on the final netlist with extracted parasitics at SS, over the whole run of 30,786 cycles (27,369 ns). Its figures, and our own grouping of ``power/instances.tsv`` by instance:

===========================  ========  ===========================  =========  ========
figure                       mW        group of instances           cells      mW
===========================  ========  ===========================  =========  ========
``power_mw``                 45.64     SRAMs                        8          25.44
``internal_power_mw``        36.49     flip-flops                   8,153      8.33
``switching_power_mw``       7.48      clock tree buffers           723        4.00
``leakage_power_mw``         1.67      clock gates                  73         0.25
``macro_power_mw``           25.44     hold buffers                 2,058      0.12
``sequential_power_mw``      8.33      other logic                  the rest   7.50
``combinational_power_mw``   7.62
``clock_power_mw``           4.25
===========================  ========  ===========================  =========  ========

Each SRAM takes 3.18 mW: 3.04 mW internal, 0.02 mW switching at its pins and 0.13 mW leakage. The SRAM Liberty charges 1.345 pJ on every rising and every falling clock edge whatever ``ce_in`` is, which is 3.0 mW at 1.125 GHz, and every SRAM is clocked in every cycle. The SRAM clocks are therefore 24.3 mW of the 45.6, more than the flops, the tree and the logic together. The cells' leakage is 0.63 mW, of which the SLVT cells take a small part, so a change of threshold voltage could save at most a few tenths of a milliwatt.

Access duty on the workload
---------------------------

The bench's macro model counts the enables at each SRAM's pins. The workload run printed:

::

   SRAM reads/writes of segment 0: RAW0 6156/3078 RAW1 6156/3078 NT0 12312/256 NT1 12312/256 C0 6156/1538 C1 6156/1538 C2 6156/1540 C3 6156/1540

=========  ========  =========  ===============
SRAM       reads     writes     duty (30,786)
=========  ========  =========  ===============
RAW0       6,156     3,078      30.0%
RAW1       6,156     3,078      30.0%
NT0        12,312    256        40.8%
NT1        12,312    256        40.8%
C0, C1     6,156     1,538      25.0%
C2, C3     6,156     1,540      25.0%
mean                            30.2%
=========  ========  =========  ===============

A full-width row slot keeps RAW0 and RAW1 busy in about 3/8 of its cycles, NT0 and NT1 in 1/2 and C0 to C3 in 5/16. The workload comes lower, because its narrow stripes, row gaps and table loading add cycles without accesses. With each SRAM clocked only when accessed, its clock energy falls to 30.2% of 24.3 mW, about 7.3 mW, and the block to about 28.7 mW plus the cost of the gates.

SRAM paths
----------

Worst slack in ``func`` on the sign-off parasitics (ps). Read paths start at the macro clock and pass its outputs into the capture registers. Input paths end at the macro's address, data, write and chip enables. The clock pin arrival and slew are at SS, behind a BUFx16f that the repair stage had hung 2 to 5 levels above the register leaves.

==========  ===========  ============  ==========  ===========  ==========  ========
SRAM        read, SS     input, SS     read, FF    input, FF    clock, SS   slew, SS
==========  ===========  ============  ==========  ===========  ==========  ========
RAW0        619.9        214.4         142.8       17.2         202.4       23.4
RAW1        631.7        216.4         143.7       20.4         188.1       23.3
NT0         654.3        160.1         119.8       31.0         162.8       23.1
NT1         598.4        81.8          169.3       9.7          232.1       23.7
C0          626.0        204.9         130.9       26.5         189.0       23.0
C1          622.1        185.2         149.6       21.3         208.6       23.6
C2          628.3        167.0         140.2       45.8         193.4       24.0
C3          646.0        147.6         122.1       58.3         169.1       25.1
==========  ===========  ============  ==========  ===========  ==========  ========

The read paths have over 590 ps of setup at SS, because each word is registered at once. A gate in front of the SRAM clock pin delays the macro clock by the gate's own delay. That costs the read paths setup, which they can spare. It gives the inputs hold, where NT1's chip enable (9.7 ps at FF) and write data elsewhere are the closest. The input setup paths (81.8 ps on NT1's address) are the ones that a gate raised up the tree would tighten, now at the gate's enable. The SRAM figures rest on the SRAM's typical-only timing view under 10% derates and are estimates.
