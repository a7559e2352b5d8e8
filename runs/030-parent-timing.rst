030: the views timed flat in a test parent
==========================================

The notes of the derivative's sign-off said that a parent's flat timing can read hold 4 to 6 ps worse than the block's own sign-off (review row H1). The statement stood only in those notes, not in the repository, and no run stood behind it. We timed the views as a parent would, for ``hoodoo_rmd_x2`` (DEF 8cfa1282, sign-off run 027) and ``hoodoo_rmd_eco1`` (DEF a5ba99b6, run 021), at commit c3fb60c:

::

   make parent-timing GRADE=hoodoo_rmd_x2 THREADS=8      (5 min 58 s)
   make parent-timing GRADE=hoodoo_rmd_eco1 THREADS=8

The test parent (``flow/parent_netlist.py``) holds only the block's instance ``u_rmd`` and has the block's ports as its own, each joined straight to its pin. Its constraints are the block's, carried up by ``flow/parent_sdc.py``: the ports keep the BUFx4 driver and 4 fF load of the port budgets, and ``clk`` comes from an ideal source at the parent's pin. Each mode is timed with setup at SS and hold at FF, one corner a session, in five ways:

.. list-table::
   :header-rows: 1

   * - way
     - what is read
   * - netlist
     - the routed netlist linked into the parent, the SPEF with ``read_spef -path u_rmd``, as the integration notes said
   * - stitched
     - netlist, and the block's port nets as nets of the parent (``flow/port_nets_spef.py``)
   * - driven
     - stitched, with ``clk`` driven by the block's port driver as in its own constraints
   * - block
     - the block alone, its netlist and SPEF at the top, its own constraints
   * - model
     - the SS or FF model in place of the netlist, the parent's port registers clocked as the flat parent's reference register

``flow/parent_compare.py`` sets every endpoint beside the sign-off run's own list of endpoint slacks. The SPEF of the views is byte for byte the sign-off's own extraction (the same MD5 over everything after the date line), and the netlist of the views has the same 68,991 instances and connections as the sign-off's, with 395,879 fill and tap cells beside them. The timer takes those for black boxes.

Result
------

Between registers, the flat parent equals sign-off. Every register-to-register endpoint is within 0.22 ps, the ten worst endpoints of each check are the same, and hold at FF is +5.23 ps and +5.56 ps in both modes. Nothing in the measurement supports the 4 to 6 ps, so the derivative keeps its routed hold margin, its layout and its DEF.

.. list-table:: Worst slack, ps (report.txt of each layout)
   :header-rows: 1

   * - check
     - ``hoodoo_rmd_x2`` sign-off
     - flat (netlist)
     - stitched
     - ``hoodoo_rmd_eco1`` sign-off
     - flat (netlist)
     - stitched
   * - ``func`` setup at SS
     - +38.43
     - +38.43
     - +38.43
     - +30.36
     - +30.36
     - +30.36
   * - ``func`` hold at FF
     - +5.23
     - +5.23
     - +5.23
     - +5.56
     - +5.56
     - +5.56
   * - ``scan_shift`` setup at SS
     - +500.45
     - +529.52
     - +521.90
     - +492.26
     - +530.46
     - +515.89
   * - ``scan_shift`` hold at FF
     - +5.23
     - +5.23
     - +5.23
     - +5.56
     - +5.56
     - +5.56

The ten worst endpoints of ``hoodoo_rmd_x2``'s ``func`` hold at FF, as the report gives them (ports: flat less stitched, clock: stitched less driven, hier: driven less block):

::

   endpoint                                               sign-off     flat flat-so   ports   clock    hier  blk-so
   u_combined_rows.g_stage[2].field_q[5]$_DFF_P_/D            5.23     5.23   +0.00   +0.00   +0.00   +0.00   +0.00
   u_guided.sample_q[8]$_DFF_P_/SI                            5.34     5.34   -0.00   -0.00   -0.00   +0.00   -0.00
   u_combined_rows.g_live[2].pair_q[30]$_DFF_P_/SI            5.71     5.71   +0.00   +0.00   +0.00   +0.00   -0.00
   u_guided.white_delta_q[118]$_DFF_P_/SI                     5.91     5.91   -0.00   -0.00   -0.00   +0.00   -0.00
   u_guided.weight_sum_q[6]$_DFF_P_/SI                        5.92     5.92   +0.00   +0.00   +0.00   +0.00   -0.00
   u_combined_rows.g_stage[2].field_q[6]$_DFF_P_/D            6.19     6.19   +0.00   +0.00   +0.00   +0.00   +0.00
   u_guided.u_sample.data_q[23]$_DFF_P_/D                     6.24     6.24   -0.00   -0.00   -0.00   +0.00   +0.00
   u_combined_rows.g_capture[0].u_capture.capture_q[17]$_DFF  6.27     6.27   -0.00   -0.00   -0.00   +0.00   -0.00
   u_guided.u_centre_white.data_q[115]$_DFF_P_/D              6.69     6.69   +0.00   +0.00   +0.00   +0.00   +0.00
   u_noise_table.u_guided_capture.g_hold.hold_q[9]$_DFF_P_/SI 6.77     6.77   +0.00   +0.00   +0.00   +0.00   +0.00

The ten worst of every other check, and the ten furthest from sign-off, stand in the same form in ``build/<layout>/flow/parent/report.txt``.

Causes of the differences over 1 ps
-----------------------------------

Every endpoint more than 1 ps from sign-off starts at an input port or ends at an output port: 97, 99, 10,672 and 10,671 in ``hoodoo_rmd_x2`` (``func`` setup, ``func`` hold, ``scan_shift`` setup, ``scan_shift`` hold), 92, 83, 8,315 and 8,302 in ``hoodoo_rmd_eco1``. The five ways split each difference into three causes, and the block alone stays within 0.64 ps of sign-off at every endpoint.

.. list-table::
   :header-rows: 1

   * - cause
     - largest share
     - fix
   * - ``read_spef -path`` leaves the 95 port nets unannotated (review row H2). ``clk`` loses 5.8 fF and about 1 kOhm of wire, ``scan_en`` 13.3 fF.
     - setup too kind by 48.0 ps (``scan_en`` to the clock-gate enables, ``eco1``), hold too harsh by 24.1 ps (``scan_en`` at FF, ``eco1``), input hold too kind by up to 2.2 ps
     - ``make views`` writes the port nets as a parent's SPEF, and the notes tell the parent to join them at the pins. Stitched, no hold endpoint is more than 1.04 ps from sign-off.
   * - The ideal clock source (review row H4). No common path pessimism is removed between the reference register of the port budgets and the capturing register, so the input paths move with the shared top of the tree, and the ``rst_n`` bound, which ignores the capture's clock, with the reference register's whole arrival.
     - input paths 3.7 ps better at SS and 1.3 ps at FF, ``rst_n`` 21.5 ps (``x2``) and 23.0 ps (``eco1``) better
     - A parent setting: the notes give the figures and say that the parent's own driver takes the place of the block's.
   * - The hierarchy and the timer (driven less block, block less sign-off)
     - 0.02 ps and 0.64 ps
     - none needed

The models
----------

First run of ``hoodoo_rmd_x2``, with the parent's port registers on one virtual clock at the block's mean arrival derated by 5%: the inputs read 6.8 ps (setup) and 4.1 ps (hold) kinder than the stitched parent. The reference register's arrivals are 231.5 and 270.3 ps at SS, about 7.7% either side of the mean of 250.9 ps rather than 5%, because the derates also change the slews along the tree. Clocked at those arrivals, as the flat parent's ``-reference_pin`` counts them, the stream and scan inputs agree within 0.14 ps. The outputs then read 19.5 to 21.0 ps kinder at SS and 10.1 to 11.7 ps kinder at FF. That parent had left the block's instance out of its derates, as the integration notes said. A views session of the block gives 422.3 ps of late arrival at ``out_data[12]`` where the SS model's arc gives 402.4 ps: the models' clock-to-output arcs are nominal, and only their checks carry the derates (review row H3). With the instance derated as every cell, on cell delays only:

::

   port paths, func, setup at SS: model less stitched   hoodoo_rmd_x2          hoodoo_rmd_eco1
   in_data, in_valid, scan_in                            -0.14 to -0.01 ps      -0.11 to +0.02 ps
   out_ready                                             -5.17 ps               -0.25 ps
   in_ready, out_valid, out_data, scan_out               -0.36 to -0.09 ps      -0.52 to -0.36 ps
   port paths, func, hold at FF
   inputs                                                -0.02 to +0.06 ps      -0.02 to +0.05 ps
   outputs                                               -0.07 to -0.01 ps      -0.06 to -0.00 ps

So the models' arcs are not too kind once the parent derates them as the notes now say. ``out_ready`` at SS in the derivative reads 5.2 ps harsher in the model, which is safe and was left as it is. The models carry ``rst_n`` as a setup check at the synchroniser, whose slack (+1,021 ps) is not the block's bound, and ``scan_en`` in ``func`` only.

Checks of the scripts
---------------------

The annotation check of ``flow/parent_timing.tcl`` failed on a SPEF with one D_NET taken out (``1 loaded drivers of the block have no parasitics``, the driver ``u_packer.g_entry[2].word_q[18]$_DFF_P_/QN``), and ``flow/parent_compare.py`` failed on an endpoint list with one line removed and on one with a slack that is not a number.

Not covered
-----------

- TT, and setup at FF or hold at SS, were not timed in the parent.
- The models were compared with the parent's port registers clocked as the flat parent's reference register. A real parent's tree to its port registers has its own early and late spread, which the notes can only describe.
- The first model run with the old derate setting was made on ``hoodoo_rmd_x2`` only.
- The port nets' SPEF was joined in the test parent, whose nets reach the pins with no wire of their own. Joining it to a real parent's extraction at the pins was not tried.
