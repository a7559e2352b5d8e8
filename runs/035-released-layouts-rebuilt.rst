035: the five released layouts rebuilt after the configuration settings changed
================================================================================

Release 1.5 changed shared scripts: ``flow/floorplan.py`` reads more settings of a configuration, ``flow/flow.mk`` takes the placement density from them and stamps ``flow/layouts.json`` into the placement's inputs, and the floorplan checks read the planned utilisation from the plan. The five released layouts were therefore rebuilt from a clean clone of commit ``8291993`` beside the project, with an empty build folder and 8 threads, and each final DEF was compared with its recorded MD5 by ``make released-def``:

- ``make final`` and ``make released-def`` for ``hoodoo_rmd``, ``hoodoo_rmd_1200`` and ``hoodoo_rmd_x2``;
- the final DEF of ``hoodoo_rmd_eco1`` and ``hoodoo_rmd_1200_eco1`` (which rebuild their tape-out layouts and check them against the hash of release 1.2 first), then ``make released-def`` on each;
- ``make own-checks`` on both changes, whose floorplan checks now read the tape-out's plan.

::

   check_def_hash: PASS build/flow/6_final.def md5 2136ba44ea259b9c62fa09f5131a1209
   check_def_hash: PASS build/hoodoo_rmd_1200/flow/6_final.def md5 42498b0caded39b9a0c415d0f1be58e9
   check_def_hash: PASS build/hoodoo_rmd_eco1/flow/6_final.def md5 a5ba99b66b62b16b343f16609824ad20
   check_def_hash: PASS build/hoodoo_rmd_1200_eco1/flow/6_final.def md5 23ef601661b384ac94e080492b8fa2b1
   check_def_hash: PASS build/hoodoo_rmd_x2/flow/6_final.def md5 8cfa128250aef46cb33be480b389ee3c

Both changes' own checks passed, their utilisation against the plan's 54%:

::

   utilisation: PASS 53.9% planned from the netlist, 54.6% placed (repair buffers included, taps and fill excluded), against the plan's 54% within 1 point
   utilisation: PASS 54.2% planned from the netlist, 54.1% placed (repair buffers included, taps and fill excluded), against the plan's 54% within 1 point

The changes needed one (``hoodoo_rmd_eco1``) and three (``hoodoo_rmd_1200_eco1``) routing rounds, as at their release. The rebuild took 6 minutes for each grade and its change.

The comparison was seen to fail on a changed DEF. Given the base's DEF in place of its change's, it stops make:

::

   check_def_hash: FAIL build/flow/6_final.def md5 2136ba44ea259b9c62fa09f5131a1209, not the recorded a5ba99b66b62b16b343f16609824ad20
   make: *** [Makefile:82: released-def] Error 1

``tests/test_released_defs.py`` gives each of the five a DEF of another design and expects the same failure, and ``tests/test_check_floorplan.py`` judges one layout at 54% and one at 65% against plans of both figures, each failing on the other's. Both ran in CI's model tests.

Commit ``d0e5c4e``, after this clone, changed only the last step of ``make signoff-classes``, which builds nothing. The release run repeats the comparison at the release commit.
