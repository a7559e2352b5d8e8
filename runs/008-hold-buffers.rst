008: hold buffers by endpoint class
===================================

The layout of run 006 routed with 8,209 hold buffers, 11% of its 73,814 placed cells, and kept 6.8 ps of hold slack at FF. We counted them by the class of endpoint they drive, took the worst paths of each class apart after the tree, and changed the flow where the paths pointed. The RTL and the floorplan are those of run 006. Every figure below comes from ``make final`` and ``make hold-report`` at ``THREADS=6`` unless it is marked as the sign-off's.

Counting
--------

``make hold-report`` (``flow/hold_report.tcl``) reads the database after the tree, after placed repair and after routing. It lists the hold endpoints under 10 ps at each scene by class (scan input SI, SRAM input, other) and takes each func FF path apart into launch and capture clock, hold time, data delay, wire delay and distance. It also tells whether launch and capture hang on one leaf net or behind one clock gate. Repair names its hold cells ``hold*``, and each one is counted by the endpoints it drives, through further cells and logic up to the next register, SRAM or port.

Causes
------

Scan inputs. After the tree, 2,807 scan inputs were under 10 ps at FF, 770 of them negative, on Q-to-SI hops of 2.1 um on average. Launch and capture sat behind one clock gate on only 3% of them. The nominal clock arrivals of chain neighbours differed by 2 ps (one standard deviation), so the tree was balanced, but a hop between two gates shares only the tree above them, where the 5% early and late derates are not taken back. Hops between gates were 3,576 of 10,531, and they made 2,724 of the 2,807 endpoints. Hops on one leaf net made none.

::

      class    count  negative   worst ps   skew ps   data ps   wire ps   dist um   hold ps   leaf   gate
      scan      2807       770      -36.9      25.9      32.1       0.1       2.1       5.5     0%     3%

SRAM inputs. The SRAMs were clocked from the registers' leaves, 7 to 22 ps after the registers' mean at SS. Their write data inputs ask 50 ps of hold, and the launching registers give about 35 ps of clock-to-output at FF, so the capture clock was too late, not too early. The same paths kept over 600 ps of setup at SS, and the paths out of the SRAMs well over 100 ps of hold at FF.

::

      -39.4    159.3   201.5   50.0     57.3     5.2    11.8 um  u_combined_rows.g_live[2].pair_q[0]$_DFF_P_/QN -> u_combined_rows.u_ram0.u_macro/wd_in[0]

Repair settings. On global routes of a trial layout with changes A, B and D below, 351 endpoints missed the 10 ps margin by 891 ps in all, most by under 2.5 ps, yet repair added 1,980 cells at 1,897 pins, only 332 of them endpoints that missed. By default it pads ends that meet the margin narrowly. Told to pad only the endpoints that miss (the hold repair hook in ``tools/``), it added 358 cells, and no endpoint was left under 10 ps. Hold repair also used BUFx2 and BUFx4 alone, because the ``*xp*`` pattern that bars the weakest drives bars the kit's HB delay cells too.

Other endpoints. These are mostly QN to inverter to D paths of delay lines and capture registers, whose launch and capture sit behind different clock gates (0% behind one gate), plus the stream inputs, whose minimum input delay of 0 counts from the registers' mean arrival.

::

      other     1560       158      -30.6      27.8      38.3       0.2       3.9       5.3     0%     0%
      -30.6        -   191.0    4.4        -     3.6       - um  in_data[30] -> u_decoder.g_skid[0].data_q[30]$_DFF_P_/D

We found no late gated branches behind them. The registers' nominal clock arrivals at FF spread from 172 to 184 ps (1st to 99th percentile).

Changes
-------

- A. ``flow/scan_stitch.tcl`` orders each half band in windows of 20 um along x, and within a window keeps the flops of one clock gate together. Hops between gates fell from 3,576 to 1,217, for 7.6 mm more Q-to-SI wire and no longer hop.
- B. ``flow/repair.tcl`` moves each SRAM's clock up the ungated tree after ``repair_design``, through a BUFx4 tap beside the driver of the higher net, until its inputs keep 10 ps of hold at FF without their data wires. A move is taken back when it gains nothing, or when a path into or out of the SRAM would drop under 10 ps of setup at SS. Six SRAMs reached the target, three or four levels up. Two of the combined row SRAMs stopped three levels up, held back by their enable logic (setup 8.4 and -1.3 ps at the next level).
- C. Both hold repairs pad only the endpoints that miss their margin, through the hold repair hook in ``tools/``.
- D. Both hold repairs may take the HB delay cells, which are barred again afterwards.

Each step was built on top of the one before. Buffers are those of the routed design, and one that drives endpoints of two classes counts as mixed. Slack and cells come from the flow's report after extraction.

.. list-table::
   :header-rows: 1

   * - layout
     - scan
     - SRAM
     - other
     - mixed
     - hold cells
     - placed cells
     - cell area (um2)
     - setup SS (ps)
     - hold FF, SS (ps)
   * - run 006
     - 3,776
     - 688
     - 2,958
     - 787
     - 8,209
     - 73,814
     - 10,519
     - +25.2
     - +6.6, +14.5
   * - A
     - 1,272
     - 645
     - 2,992
     - 288
     - 5,197
     - 70,580
     - 10,282
     - +24.0
     - -1.8, +19.8
   * - A, B
     - 1,343
     - 31
     - 3,036
     - 101
     - 4,511
     - 70,253
     - 10,248
     - +21.8
     - +8.6, +20.6
   * - A to C
     - 1,084
     - 0
     - 1,919
     - 28
     - 3,031
     - 68,827
     - 10,123
     - +25.8
     - +4.8, +17.5
   * - A to D
     - 950
     - 0
     - 1,770
     - 30
     - 2,750
     - 68,503
     - 10,060
     - +29.0
     - +5.5, +13.2

A alone routed with three SRAM write data inputs under 0 at FF (-1.8 ps at ``u_combined_rows.u_ram2.u_macro/wd_in[16]``), so it must not go in without B. After the tree, A left 844 scan inputs under 10 ps, against 2,807.

Two settings were tried and kept as they were. A placed hold margin of 10 ps in place of 5 gave 3,031 hold cells in place of 2,750. From global routes to extracted wires hold moved by up to 12 ps at registers (1st percentile -7.2 ps at other endpoints), so the 10 ps margin on global routes stays.

Sign-off
--------

``signoff run signoff/hoodoo_rmd.toml --only slack -j 6`` on the layout of A to D passed 36 of 36 items.

.. list-table::
   :header-rows: 1

   * - figure
     - run 006
     - A to D
   * - func setup at SS, TT, FF (ps)
     - +31.2, +273.6, +368.3
     - +36.1, +274.1, +366.0
   * - func hold at SS, TT, FF (ps)
     - +15.0, +8.9, +6.8
     - +13.2, +7.1, +4.9
   * - scan_shift setup at SS (ps)
     - +497.4
     - +500.3

The worst hold path at FF is ``scan_in[10]`` into ``u_decoder.in_last_q[0]`` at +4.9 ps. The placed checks, the equivalence proof of the placed netlist and all the project's own checks passed, among them the scan shift simulation (12 of 12 chains, 879 to 880 flops each) and the utilisation (52.1% placed against 54.4% before).

What got worse
--------------

- Hold at FF fell by 1.9 ps at sign-off, and 115 endpoints end under 10 ps against 28, since repair no longer pads ends that meet its margin.
- The SLVT share rose from 11.1% to 13.7%, within the 35% limit.
- The Q-to-SI wire grew by 7.6 mm.

Setup at SS is not a gain of these changes. Over all the builds of this work, the trial variants included, it ranged from +10.1 to +29.0 ps in the flow's report, always on datapath registers of ``u_guided`` and ``u_white``, which none of the changes touch directly. A rebuild on the new RTL can land anywhere in that range.

Not checked on this layout: the whole sign-off (drc, lvs, electrical, clocks, power and ir among its checks), the early sign-off on the placed DEF, the GDS and the views.

At one pixel a cycle
--------------------

The changes were then built on the RTL at one pixel a cycle (commit 94e0102, floorplan of 281 rows) at commit c827662, and compared with the first route of that RTL without them (run 009). ``make hold-report`` on the routed databases:

.. list-table::
   :header-rows: 1

   * - layout
     - scan
     - SRAM
     - other
     - mixed
     - hold cells
     - placed cells
     - setup SS (ps)
     - hold FF (ps)
   * - first route (run 009)
     - 2,431
     - 973
     - 1,791
     - 961
     - 6,156
     - 51,497
     - +22.9
     - +7.8
   * - A to D (c827662)
     - 792
     - 62
     - 1,266
     - 35
     - 2,155
     - 47,589
     - +16.5
     - +4.5

Setup and hold are the flow's figures after extraction. After the tree, before any repair, the SRAM inputs were the worst class at FF (405 endpoints under 10 ps, worst -43.7 ps at ``u_combined_rows.u_ram0.u_macro/wd_in[1]``), and the SRAM clocks then moved three to five levels up the tree. ``u_noise_table.u_ram1`` stopped at three levels, where the next level would have left a path at -11.9 ps of setup at SS. C2 and C3 stopped at four levels, where one more gave no input hold, with -21.3 and -29.3 ps of input hold judged without wires (38.5 and 32.9 ps with them). The remaining hold buffers at the SRAMs (62) are on their write data. The worst hold paths left at FF are scan hops and delay-line hops between clock gates at 4.5 ps, with a capture clock about 25 ps later than the launch as timed.

