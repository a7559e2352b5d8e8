038: layout of the functional change on both grades
====================================================

The logic edit of each grade (``make eco2-logic``: 187 changed points, 541 cells, 30 flops and one clock gate added and 190 cells removed at 1.125 GHz, 544, 30, 1 and 174 at 1.2 GHz, each proved equal to the changed RTL) was applied to the grade's release-1.3 DEF, checked against a5ba99b6 and 23ef6016 first. The edit stage (``flow/eco2_edit.tcl``) removes the listed cells, creates the new ones with their nets, swaps each new flop to its scan twin, clocks it from the nearest leaf of its gate's tree, stitches it into the nearest chain and legalises the new cells beside the cells they join, with every start cell LOCKED. The chains came out at 680 or 681 flops at 1.125 GHz. Three ways of routing and timing the change were tried, each judged on the router's violations and the routed timing before a sign-off run.

Routing with every other net held
---------------------------------

As in release 1.3, the nets whose pins changed (964 at 1.125 GHz, 163 of them clock leaves routed as branches of their wiring) were routed in a scratch session in which every other net was special wiring, to be spliced into the start DEF. The router stalled at 15 to 87 violations, short, end-of-line and end-of-line keep-out markers on M2 beside the new cells' pins, for over 40 minutes in each of two tries, the second with the new cells kept out of sites under the start's M2 wiring. The held wires leave the new cells' pins too few ways in. That way was not taken.

Incremental route, cells beside their neighbours
------------------------------------------------

The router's incremental session (``follow_edits -detailed``) routed the same nets from the placed DEF in seconds with 0 violations. The sign-off run of that layout (scratch configuration, not recorded) then showed what the edit still lacked:

::

   FAIL  slack        setup/func/SS: -1.4139 ns, u_packer.write_q[2]$_DFF_P_/QN to u_packer.almost_full_q$_DFF_P_/D; 164 of 16977 endpoints miss
   FAIL  electrical   slew/func/SS: 187 pins over; worst eco2_packer_21/B1 0.8465 ns (at most 0.32)
   FAIL  clocks       slew/func/TT: 98.642 ps (at most 60), u_packer.crc_q[9]$_DFF_P_/CLK; 16 of 8183 pins over
   ERROR ir           the current of eco2_decoder_0, eco2_decoder_1, eco2_decoder_10 and 569 more cannot be counted

- The copied cones come without synthesis's buffers, so their high-fanout nets (the FIFO word select) broke slew and capacitance.
- The new cells, each put beside the start cells it joins, spread the CRC over 60 um (x 203 to 263 um), so the CRC's full-adder chains ran 631 ps late at SS after the buffers were added.
- The CRC's gate, mapped to ``ICGx1``, drove its 16 flops at 99 ps of slew.
- The DEF carries no supply connection for new cells.

Placed again, repaired with the start locked (taken)
----------------------------------------------------

``flow/eco2_repair.tcl`` now sizes the CRC gate to ``ICGx4DC`` like the packer's other gates, places the new cells again by wire length among themselves (incremental global placement with every start cell FIRM, then legalisation), routes them in the incremental session, and runs the flow's routed repair for slew, capacitance, setup at SS and hold at FF with the margins of the base flow's ECO stage (6 ps hold, 5 ps setup), every start cell LOCKED. The spares, their tie cells and tie nets are dont_touch there, since the DEF drops that attribute and the repair had otherwise put 340 buffers behind the spares' tie cells.

==========================  ===================  ==================
router's timing, ps         1.125 GHz            1.2 GHz
==========================  ===================  ==================
``func`` setup at SS        +22.3                +14.1
``func`` hold at FF         +6.4                 +6.1
``scan_shift`` setup at SS  +489.5               +463.6
cells added by the repair   255                  15
start cells moved, resized  0, 0                 0, 0
==========================  ===================  ==================

The cost is in the wiring. The incremental router also moved wires of nets that the change does not touch, and ``make eco2-wiring`` fails on them: at 1.125 GHz 87 such nets and 3 clock nets (``clknet_leaf_3__08660_``, ``clknet_leaf_4__08659_``, ``clknet_leaf_62_clk``), at 1.2 GHz 47 nets and one clock net (``clknet_3_5__f__008667_``). The requirement that only nets whose pins changed are routed again is therefore not met, and the wiring check stays failing in the project's checks of both changes.

The figures are the repair log's, on the router's extraction, from the final builds at commit 2397801, whose DEFs (da80d4e6 and 641df27d) are the ones signed off in run 039. Both builds were made twice and came out the same.

Not checked here
----------------

The repair's margins were not varied, and the way with every other net held was not tried with the router's own incremental session.
