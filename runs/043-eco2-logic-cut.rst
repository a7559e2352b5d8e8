043: logic edit of the functional change cut at equal nets
==========================================================

Release 1.6's logic edit copied each changed point's whole fan-in cone down to registers, ports and macros: 541 cells at 1.125 GHz, and the routed repair then added 255 buffers because the cones came without synthesis's buffering. ``flow/eco2_logic.py`` now stops each cone at every net of the 1.3 netlist whose function equals a net of the changed netlist. The equal nets are found as the changed points are: structural keys, then 2,048 random patterns, then SAT sweeping in ABC, and only a structural match or a proved one is taken as a cut. Among equal start nets the edit takes the driver nearest the changed point and, within 5 um of the nearest, the stronger cell. Spare and tie nets, hold-delay outputs, scan hops and the scan enable, clock-tree nets and output-port nets are never offered. A reused net whose fanout after the edit passes 8 loads per unit of drive, with at least 2 new loads, gets a copy of synthesis's buffer below the cut, sized down to its new loads.

Both grades were run with ``make eco2-logic`` at commit ``ed3313b``.

===================================================  ======================  ======================
figure                                               1.125 GHz (1.6)         1.2 GHz (1.6)
===================================================  ======================  ======================
changed points                                       187 (187)               187 (187)
cells added: logic, buffers below a cut              339, 2 (541)            338, 4 (544)
flops, clock gates                                   30, 1 (30, 1)           30, 1 (30, 1)
cells removed                                        169 (190)               160 (174)
pins reconnected                                     156 (156)               156 (156)
trial synthesis, logic that differs                  368                     370
trial cells below a cut, not copied                  29                      32
cuts taken (structure, solver)                       54 (37, 17)             53 (37, 16)
start nets reused, of them buffered                  54, 2                   53, 4
second reading                                       0 changed points        0 changed points
proof of ``patched.v`` against the changed RTL       equivalent, 10 s        equivalent, 12 s
===================================================  ======================  ======================

The trial synthesis's count of a point is the cells of the changed netlist in its cone, buffers left out, whose output has no equal start net. It comes to 368 and 370 cells, not the 190 that the plan took from run 037. Most of it is the 16 ``crc_q`` registers' logic (22 to 41 cells each) and about 5 cells of new multiplexing for each of the 58 ``word_q`` bits. The patch lies below that count because 29 and 32 of the trial's cells fall below a cut, and its only cells beyond it are the buffers below the cuts, each listed in ``report.txt`` with its net and new loads (``net2113`` took 24 new loads at 1.125 GHz).

``make eco2-logic-fault`` forces a wrong cut on the edit, two start nets that simulation tells apart, and passes only if the edit stops on its cut check. It passed on both grades: ``eco2: FAIL, 1 of 53 cuts do not stand: _048111_ = net77 (simulation tells them apart)`` and ``1 of 52 ... _048545_ = net51``.

Not checked here
----------------

- The forced wrong cut is always caught by simulation, so no wrong pair has been shown to be refuted by the solver. The solver side of the cut check is exercised only by the 17 and 16 correct cuts it proved.
- No cut reads a start net through a new inverter. At 1.125 GHz 19 nets would qualify.
- Register and port nets read by the new cells are not under the buffer rule, as in 1.6. ``_08062_``, a register output, takes 16 new loads (14 at 1.2 GHz) with no buffer.
- The slew of each reused net is estimated from the Liberty tables with 1 fF of wire a load; the placed and routed slew is judged by sign-off's ``electrical`` check.
