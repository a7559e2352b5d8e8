Hoodoo-RMD release 1.0
======================

Release 1.0 is the first hand-off of ``hoodoo_rmd`` to chip integration: the RGBW remosaic and denoise block at one pixel a cycle, as a flat ASAP7 macro of 312.12 by 78.03 um with eight ``fakeram_256x64`` SRAMs, signed off at 889 ps at SS. It is built from the release commit by ``make signoff`` and ``make views``, and the release run of the sign-off command passed on it (see Sign-off).

Contents
--------

- RTL frozen at commit ``94e0102``, with ``PIXELS_PER_CYCLE`` at 1. The later commits change the testbench, the constraints, the flow and the documents, not the RTL.
- Constraints of both modes, ``constraints/func.sdc`` and ``constraints/scan_shift.sdc``.
- The flow from synthesis to GDS, with the slice script ``flow/slices.py``, the scan swap and stitch, the power grid, the clock tree with the SRAM clock taps, repair, routing and 315 spare cells.
- Hand-off views, built by ``make views`` under ``build/flow/views/``: the GDS, the abstract LEF, SS and FF timing models, the routed netlist, the SPEF and the SDC of both modes. The LEF, the two models and the pin table are also committed (``views/``, ``doc/integration_pins.rst``) and compared with each build by the sign-off command.
- The integration notes (``doc/integration.rst``), the specification, the interface note, the verification notes and the review table.

Figures
-------

================================  ==========================================
figure                            release layout
================================  ==========================================
``func`` setup at SS, TT, FF      +23.2, +269.6, +342.8 ps
hold at SS, TT, FF, both modes    +18.2, +10.8, +3.7 ps
``scan_shift`` setup at SS        +544.0 ps
``scan_en`` setup at SS, hold     +3,277.5 ps, +20.7 ps
at FF
throughput, latency               987 pixels per kcycle, 38 cycles
die                               312.12 x 78.03 um, 24,355 um2
cells                             43,262 synthesised, 47,838 placed
power, IR drop at SS              45.6 mW (25.4 mW in the SRAMs), 1.04%
SLVT share                        4.2%
================================  ==========================================

The figures are those of run 013, which recorded them in ``runs/signoff.csv``.

Sign-off
--------

Release 1.0 is commit ``7e3472b``. The release run (run 014) was made from a clean checkout beside the project, so that the locked limits were compared, with ``make signoff SIGNOFF_ARGS=--release``. It ended ``SIGNOFF PASS hoodoo_rmd: 30 passed; not applicable: frozen, antenna, levels, faults``, the outline goal and the record check among the passes, and the project checks passed. Its final DEF equals that of run 013, so the figures above hold for it.

Known limitations
-----------------

- The SRAM model has a typical view only. Every path through an SRAM is timed under 10% derates and is an estimate, and the timing models mark such arcs.
- Hold at FF has 3.7 ps of slack and setup at SS 23.2 ps. Latency is 2 cycles under its bound of 40, and throughput 0.3% over its goal of 984.
- After a change to a narrower stripe, the wider row time holds for three row slots (review row F1). The interface note states the rule.
- In four-state simulation from an unknown start, the first output words carry unknown bits. The control outputs stay known.
- Mutant survivor 99 changes only the cycle in which the second word of a row is taken, which the interface note does not promise, and has no test.
- There is no typical-corner timing model.
- The SRAM has no layout in the kit and stays an empty box in the GDS.
