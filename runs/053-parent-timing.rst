053: flat timing in a parent of the other five layouts
======================================================

Run 049 timed ``hoodoo_rmd``, ``hoodoo_rmd_x2`` and ``hoodoo_rmd_compact`` flat in a test parent. This run made ``make parent-timing`` with the other five grades, on the layouts of runs 049 and 050, whose DEFs the release run (051) rebuilt unchanged. Each took 3 to 4 minutes.

The worst slack of sign-off against the flat parent (routed netlist with ``read_spef -path``) and the same with the block's port nets joined to the parent's, in ps:

========================  =====================  ====================  ==========================
layout                    ``func`` setup at SS   hold at FF            ``scan_shift`` setup at SS
========================  =====================  ====================  ==========================
``hoodoo_rmd_1200``       +14.12 / +14.12        +4.98 / +4.97         +479.17 / +502.23
``hoodoo_rmd_eco1``       +35.85 / +35.85        +6.08 / +6.08         +520.60 / +547.36
``hoodoo_rmd_1200_eco1``  +14.12 / +14.12        +4.98 / +4.97         +477.63 / +501.61
``hoodoo_rmd_eco2``       +21.69 / +21.69        +4.63 / +4.63         +549.37 / +580.39
``hoodoo_rmd_1200_eco2``  +18.71 / +18.71        +3.50 / +3.54         +441.25 / +470.22
========================  =====================  ====================  ==========================

In every layout, mode and check, each endpoint that lies more than 1 ps from sign-off starts at a port, as the reports' breakdown shows, for example for ``hoodoo_rmd_1200_eco2``:

.. code-block:: text

   endpoints more than 1 ps from sign-off in the flat parent: 124 (from an input port 80, output port 44)
   endpoints more than 1 ps from sign-off in the flat parent: 128 (from an input port 84, output port 44)

The ports' paths differ because the parent drives and loads them with its own cells, in place of the block's budgets. Inside the block flat timing equals sign-off within 1 ps on all eight layouts, so no margin for the parent is taken from the block's hold.

Not checked here
----------------

- The parent is a test parent, not a chip: its neighbours are the budgets' driver and load, not the sensor front-end and the Bayer pipeline.
