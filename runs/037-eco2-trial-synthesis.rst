037: trial synthesis of the functional change
=============================================

The changed copy of release 1.6 (``make eco2-source``: the RTL of release 1.3 with the signature patch, commit d44602a) was synthesised for both grades before any layout work, with ``make synth GRADE=hoodoo_rmd_eco2`` and ``make synth GRADE=hoodoo_rmd_1200_eco2``, and compared with the synthesised netlists of the two 1.3 changes. The 1.3 RTL synthesised again with today's script gives both recorded 1.3 netlists byte for byte, so every difference below comes from the change.

Registers
---------

Every register of 1.3 is in both new netlists under its own name and on its own clock gate. No register is removed. The 30 new registers are all in the decoder and the packer:

=======  ======================================  =====  =====================================
unit     register                                flops  clock
=======  ======================================  =====  =====================================
decoder  ``pending_signature_q``                 1      ``clk``, logic reset
decoder  ``active_signature_q``                  1      ``clk``, logic reset
decoder  ``signature_queue_q[5:0]``              6      ``clk``, logic reset
packer   ``signature_pending_q``                 1      ``clk``, logic reset
packer   ``crc_q[15:0]``                         16     new gate ``u_packer.u_crc_gate``
packer   ``g_entry[0..3].signature_q``           4      the FIFO entries' gates
packer   ``out_signature_q``                     1      ``u_out_gate``
=======  ======================================  =====  =====================================

The plan expected about 25 new flops. The queue holds six entries because ``outstanding_q`` can reach 6 at one pixel a cycle (back-to-back one- and two-row stripes in ``protocol_eco2`` reach it), so the change takes 30. The queue cannot sit behind the decoder's status gate, whose enable (``start | close``) does not fire when a status word is pushed, so it runs on ``clk`` with its reset, as ``outstanding_q`` does.

Cells
-----

=================================  ==========================  ==========================
figure                             1.125 GHz (1.3 to 1.6)      1.2 GHz (1.3 to 1.6)
=================================  ==========================  ==========================
cells                              43,266 to 43,530            43,612 to 43,430
registers                          8,138 to 8,168              8,138 to 8,168
clock gates                        81 to 82                    81 to 82
synthesis area (um2)               11,732.2 to 11,761.6        11,796.6 to 11,803.2
decoder cells, registers           1,396 / 435 to 1,453 / 443  +51 cells, +8 registers
packer cells, registers            448 / 199 to 579 / 221      +137 cells, +22 registers
=================================  ==========================  ==========================

The decoder and packer figures of the 1.125 GHz grade are from ``flow/unit_area.py`` on both netlists. Outside the decoder and the packer the totals move by synthesis alone (the 1.2 GHz grade's guided lane comes out 311 cells smaller), which the layout never sees, because the change copies only the cones of the changed registers and clock gates into the 1.3 database. The worst unplaced slack of the new netlist at 889 ps (-148.6 ps, in the white lane, against -63.6 ps for 1.3) is of the same kind and is not carried into the layout. The new endpoints had 139 ps (CRC), 251 ps (output kind bit) and 35 ps (queue) in the same estimate.

Not checked here
----------------

The queue bound of six rests on the reasoning in the decoder's comment and on simulation margins, not on a proof. The immediate assertions that guard it and the rule that no pixel word meets a status or signature word run only in a Verilator build with assertions on, which the project's bench target does not use.
