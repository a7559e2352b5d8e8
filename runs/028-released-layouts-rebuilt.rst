028: the released layouts after the derivative's flow changes
=============================================================

The derivative changed shared flow scripts: the floorplan, pin and slice scripts and the spare cells read their settings from ``flow/layouts.json``, and synthesis, the bench and the checks take the design description's defines. Any change to one of the four released layouts would be a defect to undo. We therefore rebuilt all four from a clean clone of ed68c41 with an empty build folder beside the project, one after the other on 8 threads:

::

   make gds GRADE=hoodoo_rmd          (2 min 19 s)
   make gds GRADE=hoodoo_rmd_1200     (2 min 3 s)
   make gds GRADE=hoodoo_rmd_eco1     (4 min 36 s)
   make gds GRADE=hoodoo_rmd_1200_eco1  (7 min 17 s)

Each change first checks its tape-out DEF against the hash that release 1.2 recorded, and both checks passed:

::

   check_def_hash: PASS build/flow/6_final.def md5 2136ba44ea259b9c62fa09f5131a1209
   check_def_hash: PASS build/hoodoo_rmd_1200/flow/6_final.def md5 42498b0caded39b9a0c415d0f1be58e9

The final DEFs:

::

   2136ba44ea259b9c62fa09f5131a1209  build/flow/6_final.def
   42498b0caded39b9a0c415d0f1be58e9  build/hoodoo_rmd_1200/flow/6_final.def
   a5ba99b66b62b16b343f16609824ad20  build/hoodoo_rmd_eco1/flow/6_final.def
   23ef601661b384ac94e080492b8fa2b1  build/hoodoo_rmd_1200_eco1/flow/6_final.def

.. list-table::
   :header-rows: 1

   * - layout
     - recorded DEF (release 1.3)
     - rebuilt at ed68c41
   * - ``hoodoo_rmd``
     - 2136ba44 (run 016)
     - 2136ba44
   * - ``hoodoo_rmd_1200``
     - 42498b0c (run 019)
     - 42498b0c
   * - ``hoodoo_rmd_eco1``
     - a5ba99b6 (run 021)
     - a5ba99b6
   * - ``hoodoo_rmd_1200_eco1``
     - 23ef6016 (run 022)
     - 23ef6016

The synthesised netlist of ``hoodoo_rmd`` was also the same byte for byte after the defines reached synthesis through the environment (ba858ae2 before and after). Later commits change only documents, run records and the report targets (``make signoff-classes``), which no layout stage reads.

Not run here: the sign-off command on the rebuilt layouts. Their DEFs equal those that releases 1.2 and 1.3 signed off, and the release runs of all five configurations from one checkout belong to the release.
