004: scan_en held whole, stopped for slew
==========================================

The floorplan check of the routed DEF reported that scan_en drove its loads straight from the port. In run 003, repair had put a slew buffer (``load_slew4074``) between the port and the 19 first-level buffers of the tree that scan stitching builds. To keep the tree as built, commit 81ab8c7 held the port's net as well as the tree's buffers, and the whole sign-off was started on that layout, at the outline frozen in 49793b1.

The run was stopped after 7.5 minutes, once electrical had failed at every corner of both modes:

::

    FAIL  electrical   7 of 13 items passed, 448 s
            fail slew/func/SS: 27 pins over; worst scan_en_buffer_1_2/A 0.7501 ns (at most 0.32), scan_en_buffer_1_5/A 0.7471 ns (at most 0.32)
            fail slew/func/FF: 19 pins over; worst scan_en_buffer_1_2/A 0.6831 ns (at most 0.32), scan_en_buffer_1_5/A 0.6798 ns (at most 0.32)

The port's driver, a BUFx4 by the constraints, cannot drive 19 buffers spread along the 335 um core, so the root buffer that repair added was needed. Structure, crossings, placement, equiv, bench, slack, corners and lvs had passed by then, with func setup and hold met at every corner.

Commit 35bd090 lets repair buffer the port's net again and holds only the nets inside the tree. The port then drives one buffer, which drives the stitched tree, and the floorplan check passes on the routed DEF (``placed_floorplan: PASS 0 other faults of SRAMs, keep-outs, layers and chains``). Run 005 is the whole sign-off of that layout.
