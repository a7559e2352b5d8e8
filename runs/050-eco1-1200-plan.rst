050: metal-only change of the 1.2 GHz grade, new plan
=====================================================

Run 049 left ``hoodoo_rmd_1200_eco1`` unbuilt. Every plan that moved a pin of the counter's AO32 ``_076928_`` ended its routing rounds on one corner-spacing marker against a held net beside the counter. This run first asked whether that marker was real, then moved the change to another pin.

Was the marker real
-------------------

The router's check of the spliced DEF runs ``drt::check_drc`` on a box around each changed net, and a bare ``drt::check_drc`` can report false markers at the edges of its tiles. We spliced the last scratch routing of run 049's third plan into the tape-out DEF and ran sign-off's ``routing`` check alone on it (``--only routing`` with its own ``--out``):

.. code-block:: text

   FAIL  routing      5 of 6 items passed, 191 s
           fail rules/Corner_Spacing/M2: 1 in .../routing/violations.txt: _006343_ and _040504_ at 81.977 69.219 um

So the marker is real. It lies at ``_076930_/A2``, one of the 12 other loads of ``_040504_``, which that plan routed again whole because its pin on ``_076928_`` moved. The new M2 stub of ``_040504_`` at (81.864, 69.228) to (81.954, 69.246) stands one track diagonally off the end of a held M2 wire of ``_006343_``. The scratch router reported no violation there even with ``_006343_`` kept regular.

New plan
--------

The complement of the drop condition, ``_040498_``, comes from the OA211 ``_076920_`` (``Y = (A1 | A2) & B & C``), 15 um west of the counter and 8 um from the spares of decoder group 0. Its pin ``C`` takes ``_040497_``, the complement of ``pending_drop``. ANDing the new term's complement into that pin makes ``_040498_`` the complement of the new drop condition, so the counter's AO32 and inverter, and ``_040498_`` with its 14 um of M4, stay as they are. The tap is now ``_040497_`` in place of ``_040498_``, found by ``flow/eco_taps.py`` with the drop condition's terms added and proved by ``make tap-proof``:

.. code-block:: text

   tap_5 ~_040497_ = u_decoder.pending_drop

The spares are the same five cells, and the new nets are named ``eco1_pending_drop`` and ``eco1_pending_drop_n``.

Routing rounds
--------------

===========  ===========================  ====================================================
round        scratch router, end          markers on changed nets in the spliced DEF
===========  ===========================  ====================================================
1            4 violations (14 min)        4: corner spacing at ``_040522_``, ``_009719_`` and ``_040526_``, a short of ``_040526_`` with ``net1566`` at a far pin
2            0 (55 s)                     1: corner spacing of ``_009720_`` against ``_039420_`` on M3
3            0 (55 s)                     none
===========  ===========================  ====================================================

``check_eco_wiring``: 10 changed and 5 new nets, all listed, and no clock net. The final DEF is 33adb182. The whole ``make gds`` took 19 min 20 s.

Sign-off
--------

``make update-views`` wrote the change's SS, TT and FF models (the LEF and pin table are the grade's, unchanged), and ``make signoff GRADE=hoodoo_rmd_1200_eco1 SIGNOFF_ARGS=--record`` at 8 threads took 15 min 13 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 166 s
   PASS  routing      6 of 6 items passed, 360 s
   SIGNOFF PASS hoodoo_rmd_1200_eco1: 31 passed; not applicable: antenna, levels, record

The project's checks passed, with 5 spares used and 310 free. ``make eco-timing`` on the changed nets and the counter:

==============================  ==================  ==================
figure                          tape-out (run 049)  change
==============================  ==================  ==================
setup at SS, whole layout       +14.1 ps            +14.1 ps
hold at FF, whole layout        +5.0 ps             +5.0 ps
worst setup of the new nets     ..                  +191.5 ps
counter's worst setup           +141.4 ps           +141.6 ps
counter's worst hold at FF      +36.0 ps            +36.0 ps
workload power                  30.80 mW            30.80 mW
==============================  ==================  ==================

``flow/released.json`` now holds the change's hash, and ``signoff/pending`` is empty.

Not checked here
----------------

- Round 1 still spends about 14 minutes on the four violations of ``_040526_`` at a far pin, which round 2 clears with ``net1566`` regular.
- The picture of the change (``make eco-picture``) was made but not committed, since the committed picture is release 1.3's.
- ``make parent-timing`` was not run on this layout.
