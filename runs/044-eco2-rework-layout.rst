044: layout of the functional change made again at its causes
=============================================================

Release 1.6's layouts of the change had three faults at their causes: the CRC's gate hung from a leaf of the ungated tree, the copied cones came without synthesis's buffers, and the router moved 181 and 39 nets whose pins did not change. With the cut edit of run 043 in hand, each idea below was judged on both grades at placement (the clock stage's estimate on the start's extracted wiring) and after the change's route (``flow/eco2_timing.tcl`` on the router's extraction of the start and of the change), before any sign-off run. Figures are from trial builds in folders of their own, the last of them at commit ``4085ffa`` in the build folder.

Routing every changed net with the rest held
--------------------------------------------

The fourth approach to the wiring requirement routes the changed and new nets in a scratch session (``flow/eco2_route.py``) in which every other net is special wiring, as release 1.3 did, with fewer new cells from the cut edit and the new cells kept off the fillers under the start's M1 and M2 wiring within M2's end-of-line distances (60 by 36 database units). The session's own check of the held wiring passed every time, and ``make eco2-route-fault`` shows it failing on a held wire moved by one track (``eco2 route: FAIL, the wiring of 1 held nets changed, such as in_data[0]``).

================================  =================  =================  ==============================
1.125 GHz                         nets routed        router, end        markers on changed nets after
                                                                        the splice, all nets regular
================================  =================  =================  ==============================
1.6 edit, round 1                 965                0 in 17 min        303
1.6 edit, round 2 (keep-outs)     167                1 in 22 min        211
cut edit, round 1                 657                0 in 21 min        222
================================  =================  =================  ==============================

The router no longer stalls, but it applies corner spacing and end-of-line keep-out only between regular nets, so the check of the spliced DEF finds what the scratch session could not see. By cause, the cut edit's 222 markers were corner spacing on M3 (103), M4 (22) and M2 (8), end-of-line keep-out on M4 (45), M3 (10), M5 (6) and M2 (3), and end-of-line spacing on M4 (15). Keep-outs at the markers took 303 to 211 in a round of 22 minutes. Obstructions over the end-of-line window of every held wire end within the changed nets' guides (147,000 on M2 to M7, then 34,000 on M4 to M7) left 2,661 and 91 violations after 3 and 7 iterations, and both runs were stopped. The requirement therefore stays open in ``signoff/pending``, and this way was not taken for the signal nets. It is kept for the branches below, which are few and short.

Way taken
---------

The router's incremental session routes the changed signal nets from their old wiring, as in 1.6, with these changes, each found on a trial build:

- The CRC gate was judged as synthesis's ``ICGx1``, whose delay into 16 flops put the estimate 30 to 50 ps late. It is sized to ``ICGx4DC`` before its tap is judged, and the estimate then equals the routed arrival within 0.2 ps.
- A tap net loaded by the gate's pin and a branch of 15 to 53 um delayed every flop below it by 8 to 20 ps. The gate now takes its clock through a ``BUFx4`` of the tree's own list placed beside the tap net's pin nearest the gate, and the taps tried are every tree net with a pin within 25 um: the nets that clock the packer's gates and the nodes of the ungated tree. The tap whose flops fall within the registers' range nearest their mean is taken.
- New flops hung on start leaves by branches of up to 68 um moved the FIFO's and the output register's flops by up to 10 ps. They are now placed among their leaves' flops, the other new cells placed again around them, and each takes the leaf with the pin nearest its place.
- The clock nets that gained pins keep their wiring, and a branch from one of their pins to the new pins is routed in the scratch session above and joined to their wiring in the placed DEF. The changed signal nets keep their old wiring there, which the incremental session routes from (1.125 GHz: 119 start nets routed again with the changed nets bare, 48 with their old wiring).
- The new cells are placed again off the sites under held M1 and M2 wiring (start nets routed again, 27 to 5 at 1.125 GHz and 124 to 33 at 1.2 GHz), and the new logic's setup is repaired on the placed change with every start cell and net dont_touch, since the spread CRC chain read -246.6 ps at 1.2 GHz.
- The routed repair at a 6 ps hold margin padded four start endpoints in the guided lane that the change left alone (start hold 6.2 to 6.7 ps on the router's extraction). It now touches only the new cells and their nets.

.. list-table::
   :header-rows: 1

   * - after the route, router's extraction, ps
     - 1.125 GHz
     - 1.2 GHz
   * - tap of the CRC gate (through ``eco2_tap_buffer_0``)
     - ``clknet_leaf_30_clk``
     - ``clock_u_combined_rows_u_ram0_u_macro2025``
   * - CRC flops at SS / FF
     - 293.9 to 297.3 / 176.4 to 180.1
     - 246.5 to 258.1 / 138.6 to 150.5
   * - start registers at SS, least / mean / most
     - 280.6 / 297.5 / 316.5
     - 241.1 / 256.3 / 267.4
   * - skew and port skew at SS, start / change
     - 35.8, 19.0 / 36.0, 19.0
     - 26.3, 15.2 / 26.3, 15.0
   * - skew and port skew at FF, start / change
     - 29.8, 16.6 / 29.8, 16.5
     - 18.3, 9.3 / 24.8, 15.9
   * - start flops and gates below the tap, moved at SS
     - 247, +1.1 to +2.0
     - 1 SRAM gate, +1.7
   * - largest move of a start flop's clock at SS
     - 5.7
     - 3.1
   * - setup at SS, worst of the change's endpoints
     - +2.3 (start +18.7)
     - +23.7 (start +13.1)
   * - hold at FF, worst of the change's endpoints
     - +5.5 (start +6.2)
     - +6.1 (start +6.1)
   * - start nets routed again with the same pins
     - 5, 1 of them a clock net
     - 30, 2 of them clock nets

Not checked here
----------------

- The taps were judged on the start's extraction with estimated new nets, not routed. The routed CRC flops came within 0.5 ps of the estimate at 1.125 GHz.
- The 1.2 GHz CRC flops arrive at FF 6.5 ps before the start's earliest register, so the FF skew grows by 6.5 ps there. The targets are set at SS only.
- The scratch route of every changed net was not tried with regular neighbours, which release 1.3 found to fail on held pins without access.
