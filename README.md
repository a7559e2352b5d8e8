# Hoodoo-RMD

Hoodoo-RMD (`hoodoo_rmd`) is the RGBW remosaic and denoise block of the main-camera ISP. It takes stripes of up to 1,024 pixels of 4x4 RGBW raw data as 12-bit pixel pairs, filters the white samples with a bilateral filter, rebuilds a Bayer mosaic from the filtered white and a weighted average of color differences, and sends it on as pixel pairs at one pixel a cycle. It is one flat ASAP7 block with one clock (`clk`) and eight 256x64 SRAMs in a 4:1 strip.

<img src="doc/routed_layout.png" width="600" alt="routed layout: the eight SRAMs hatched, the cells in grey, the supply straps on M7 (pink), M8 (purple) and M9 (green)">

## Targets and results

The figures come from the sign-off runs 016 (`hoodoo_rmd`), 019 (`hoodoo_rmd_1200`), 027 (the derivative, `hoodoo_rmd_x2`) and 034 (the compact layout, `hoodoo_rmd_compact`) unless the source column names another. The derivative's throughput and latency targets are those of two pixels a cycle, and its workload power goal is release 1.1's energy a pixel at 1,939 pixels per thousand cycles. The metal-only changes of release 1.3 meet every target with their grade's figures (release notes, "Release 1.3"), and the functional changes of release 1.6 meet every target with figures within a few ps of them (runs 041 and 039, release notes, "Release 1.6").

| target | required | `hoodoo_rmd`, 889 ps | `hoodoo_rmd_1200`, 833 ps | `hoodoo_rmd_x2`, 889 ps | `hoodoo_rmd_compact`, 889 ps | source |
|---|---|---|---|---|---|---|
| `func` setup at SS (0.63 V, 100 C) / TT / FF | slack >= 0 | +30.4 / +271.6 / +371.1 ps | +17.1 / +234.0 / +290.4 ps | +38.4 / +280.0 / +351.7 ps | +26.3 / +268.5 / +385.1 ps | sign-off |
| hold at SS / TT / FF, both modes | slack >= 0 | +15.5 / +10.9 / +5.6 ps | +15.7 / +9.9 / +5.4 ps | +16.4 / +9.8 / +5.2 ps | +15.5 / +10.0 / +5.7 ps | sign-off |
| scan shift at 200 MHz, setup at SS / TT / FF | slack >= 0 | +492.5 / +597.3 / +654.7 ps | +468.3 / +568.5 / +623.2 ps | +500.5 / +607.6 / +664.6 ps | +512.6 / +616.6 / +671.0 ps | sign-off |
| `scan_en` to every scan and clock-gate enable in `scan_shift`, setup at SS / hold at FF | slack >= 0 | +3,279.1 / +37.6 ps | +3,346.7 / +56.3 ps | +3,225.3 / +63.8 ps | +3,336.9 / +40.5 ps | `make scan-enable-report` |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV | as required | as required | as required | as required | `sdc` check |
| port budgets | 330 ps in, 350 ps out, BUFx4 driver, 4 fF | as required, port skew 18.7 ps | as required, port skew 12.4 ps | as required, port skew 16.4 ps | as required, port skew 8.8 ps | `sdc`, `clocks` checks |
| throughput | >= 984 pixels per 1,000 cycles | 987 | 987 | 1,975 (goal 1,939) | 987 | bench `test=workload` |
| latency | <= 40 cycles | 38 at a row end, 34 in mid-row | the same | 36 in mid-row, 35 at a row end | 38 at a row end, 34 in mid-row | bench `test=workload` |
| outline | 4:1, long edges north and south; 54% starting utilisation and a die of 24,350 to 24,360 um2 (x2: 29,480 to 29,495 um2); compact: 65% and a die of at most 20,700 um2 | die 312.12 x 78.03 um (24,355 um2), 53.9% planned | the same die, 54.2% planned | die 343.44 x 85.86 um (29,487.8 um2), 54.0% planned | die 285.12 x 71.28 um (20,323 um2), 65.1% planned | sign-off goals, project checks |
| pins | stream in north, out south, scan and reset west | 0 of 95 pins off their edge | the same LEF pins | 0 of 95 off their edge, output stream under the guided channel | 0 of 95 off their edge | project checks |
| static IR drop at SS | <= 3% per rail, with each SRAM's full-rate draw | 1.33% on VDD, 1.18% on VSS | 1.41% on VDD, 1.25% on VSS | 1.70% on VDD, 1.54% on VSS | 1.42% on VDD, 1.26% on VSS | `ir` check |
| SLVT share | <= 35% of cells | 6.4% | 9.3% | 10.2% | 3.7% | project check |
| routing | M1 to M7 signals, M8 and M9 power | 0 router and 0 DRC violations, LVS clean | the same | the same | the same (global route: 18 edges one track over adjusted capacity) | `routing`, `drc`, `lvs` |
| full scan | 12 chains, equal within one flop | 678 or 679 flops a chain, every bit shifted | the same | 874 or 875 flops a chain, every bit shifted | 678 or 679 flops a chain, every bit shifted | scan shift simulation |
| clock gating | throughout | 97.6% of flops behind 73 stage gates, each SRAM behind its own | the same | 98.2% of flops behind 73 stage gates, each SRAM behind its own | 97.6% of flops behind 73 stage gates, each SRAM behind its own | project checks |
| SRAM clock pins | within the 60 ps clock slew limit | 32.7 to 33.2 ps at SS | 32.5 to 33.3 ps at SS | 32.6 to 33.0 ps at SS | 32.6 to 33.4 ps at SS | `make sram-report` |
| sliced registers | within one site of their slot | 1,128 of 1,128 | 1,128 of 1,128 | 1,181 of 1,181 | 1,128 of 1,128 | project check |
| timing in a parent (flat, port nets joined) | as at sign-off | as `hoodoo_rmd_eco1`, register paths within 0.22 ps, hold at FF +5.6 ps | not timed | register paths within 0.22 ps, hold at FF +5.2 ps | register paths as at sign-off, hold at FF +5.73 ps | `make parent-timing`, runs 030 and 034 |
| SS model `minimum_period` | at most the period | 858.9 ps | 815.9 ps | 851.7 ps | 862.8 ps | committed views |
| size | 48,000 placed cells estimated | 42,872 synthesised, 48,048 placed, 315 spares | 43,318 synthesised, 48,231 placed, 315 spares | 62,868 synthesised, 68,983 placed, 441 spares (ceiling 146,000) | 43,258 synthesised, 47,436 placed, 315 spares | `size`, `placement` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 20 of 20 | 29 of 30, 17 of 20 | `mutants` check |
| workload power (project goal) | <= 33 mW at 1.125 GHz, <= 35.2 mW at 1.2 GHz | 28.8 mW, 8.4 mW of it in the SRAMs | 31.0 mW, 8.9 mW in the SRAMs | 49.3 mW, 15.4 mW in the SRAMs (goal <= 65 mW) | 28.5 mW, 8.4 mW in the SRAMs | `power_mw` less the SRAMs' added draw |

For the IR drop check the sign-off adds each SRAM's full-rate draw (3 mW at 1.125 GHz and 3.2 mW at 1.2 GHz, the same energy a cycle) to its own `power_mw`, and the workload power is that figure less the 24 mW or 25.6 mW added (integration notes, "Power and IR drop").

## Status

**Release 1.6: the functional change, released with one requirement open.** `hoodoo_rmd_eco2` and `hoodoo_rmd_1200_eco2` add register 5 and a per-stripe signature word to the function of release 1.3, as an all-layer change on each grade's release-1.3 layout. Release 1.6 is commit `fc67d21`. Its release run from a clean checkout beside the project (run 042) ended `SIGNOFF PASS` for all eight layouts with the locked limits compared: both grades' 1.3 and 1.6 changes with 32 passed, and `hoodoo_rmd`, `hoodoo_rmd_1200`, `hoodoo_rmd_x2` and `hoodoo_rmd_compact` with 31. The six released DEFs kept their hashes, and the changes' DEFs (f7d78a7a and 641df27d) equal those of their sign-off runs 041 and 039 and joined `flow/released.json`. Every target of release 1.3 is met in both changes (release notes, "Release 1.6"). One requirement is not met, so by the project's rule the changes are not signed off:
- Only nets whose pins changed may be routed again. The router's incremental session and its routed repair also moved the wires of 181 and 39 nets whose pins did not change, 5 and 1 of them clock nets, so `make eco2-wiring` fails on both changes. After the three ways of run 038 the miss stands in `signoff/pending` with its figure and cause, and the release went on from these layouts.
- The first release run (run 040) found that the 1.125 GHz change's DEF of run 039 (da80d4e6) did not rebuild from a clean checkout, and that the changes' routed netlist was never built there. Make now builds the netlist, and the clean build's layout was signed off again (run 041).

**Release 1.5: the compact layout, signed off and released.** `hoodoo_rmd_compact` is the 1.125 GHz block in 285.12 x 71.28 um (20,323 um2), 83% of the base's die and under the goal of 20,700 um2. Its sign-off (run 034 at commit `8ba72b1`, `make signoff GRADE=hoodoo_rmd_compact SIGNOFF_ARGS=--record`) ended `SIGNOFF PASS hoodoo_rmd_compact: 30 passed; not applicable: frozen, antenna, levels, record`, and the project checks passed. The five layouts of release 1.4 rebuild byte for byte (run 035 at `8291993`), and make now compares each of their final DEFs, and the compact's, with its recorded MD5. Release 1.5 is commit `9ce2495`. Its release run from a clean checkout beside the project (run 036) ended `SIGNOFF PASS` for all six layouts with the locked limits compared: `hoodoo_rmd`, `hoodoo_rmd_1200`, `hoodoo_rmd_x2` and `hoodoo_rmd_compact` with 31 passed, and both changes with 32. The project checks passed on all six, the five released DEFs kept their hashes, and the compact's (dc850c94) equals that of run 034.

Closed:
- Releases 1.0 to 1.5, whose figures above come from runs 016 (commit `4c6a238`), 019 (`7e049f4`), 021 and 022 (`92bd83e`), 027 (`1786f65`) and 030 (`c3fb60c`), each rebuilt unchanged by the later release runs.
- Release 1.6 apart from the wiring requirement: the specification and interface, the changed copy with its planted faults, the logic edit and its proof, the layout stages, both changes' sign-off (runs 039 at `2397801` and 041 at `fc67d21`), views, parent timing, review rows D1 to D6 and the release run (run 042).
- The compact layout: its outline from its first synthesis at 65% (run 032), three floorplans judged at placement and global route (run 033), its sign-off, views and flat timing in a parent (run 034, commit `8ba72b1`), and review rows C1 to C3.

Open:
- Release 1.6: only nets whose pins changed may be routed again, and 181 and 39 other nets were (above). The CRC's flops raised the clock skew to 74.3 and 59.6 ps at SS and the models' `max_clock_tree_path` by 44.0 and 18.5 ps. The copied cones and their repair added 827 and 590 cells against about 250 planned. The signature queue's depth of six is not proved (release notes).
- Global routing leaves gcell edges one track over adjusted capacity, all with free tracks, at the corners of C1 and C2 on every layout: 18 on the compact layout, 22 and 30 on the two grades and 14 on the derivative (run 036). On the compact layout the C0 and C1 window slices' traffic crosses C1 on M6 there, and floorplans A and C and four further ideas did not remove it (run 033). Detailed routing ended with 0 violations on all of them.
- The compact layout's packer stands in the south rows under NT1 and C0, not at the east end over its output pins, where the plan puts it. Its port paths keep +241.5 ps of setup at SS.
- Hold at FF is thin on every layout: +5.6 and +5.4 ps on the two grades, +5.2 ps on the derivative and +5.7 ps on the compact layout, flat in a parent too. The SRAM paths and power rest on a typical-only SRAM view, with the derivative's NT1 write data hold at FF at +8.9 ps and the 1.2 GHz grade's SRAM input hold at FF at +5.7 ps.
- `rtl` holds part of the compare points to 20,000 random cycles instead of a proof: 1,991 of 32,115 on the derivative and 1,533 of 25,056 on the compact layout (`u_guided.acc_part_q` among them).
- Setup at SS is thin on the 1.2 GHz grade (+17.1 ps), latency is 2 cycles under the bound and throughput 0.3% over the goal at one pixel a cycle.
- The workload power rests on the bench's narrow-stripe workload, in which the SRAMs are accessed in 25% to 41% of the cycles at one pixel a cycle and 49% to 80% at two.
- The port nets' SPEF was joined only in the test parent, whose nets reach the pins with no wire of their own, and only setup at SS and hold at FF were timed there. The models were compared with the parent's port registers clocked as the flat parent's reference register. The derivative's `out_ready` setup at SS reads 5.2 ps harsher in its model than flat, and that of the 1.2 GHz grade's change 9.3 ps harsher. The 1.2 GHz grade's tape-out layout and 1.3 change were not timed in a parent, only its 1.6 change (run 039).
- The two grades' trees differ by 36.6 ps at SS, and the compact layout's is 20.5 ps earlier than the base's, so a parent balances against the layout it takes.
- The routed stages judge timing on the router's extraction, which reads setup 4 to 12 ps worse than sign-off.
- The changes' tapped nets are proved with Yosys's `sat` (`tests/prove_taps.py`), because the equivalence tool did not prove them on the routed netlists (tool notes). No sign-off mutant falls on the new term, and the scratch router needs extra rounds for corner spacing (release notes, "Release 1.3").
- A change to a narrower stripe keeps the wider row time for three row slots (review row F1). One mutant, survivor 99 at one pixel a cycle, has neither a port test nor a proof. The SRAM access counts check how often each macro is accessed, not at which addresses (verification notes, "Known weaknesses").

## Releases

A release is rebuilt in a clean clone beside the project with its commit checked out. The release notes give each release's contents, figures, sign-off and known limitations.

| release | commit | release run | what it adds | how it is rebuilt |
|---|---|---|---|---|
| 1.0 | `7e3472b` | 014 | the first signed-off layout, `hoodoo_rmd` | `make signoff`, `make views` |
| 1.1 | `00e3a5a` | 017 | each SRAM behind its own clock gate, for power | `make signoff`, `make views` |
| 1.2 | `d146eb1` | 020 | the 1.2 GHz grade `hoodoo_rmd_1200`, views timed on OpenROAD's extraction, SS, TT and FF models | as 1.1, and again with `GRADE=hoodoo_rmd_1200` |
| 1.3 | `4778227` | 023 | the register rule as a metal-only change on both tape-out layouts (`hoodoo_rmd_eco1`, `hoodoo_rmd_1200_eco1`) | as 1.2, each `make signoff` going on to its change, and `make views` with each `_eco1` grade |
| 1.4 | `f6a915e` | 031 | the derivative at two pixels a cycle, `hoodoo_rmd_x2`, and flat timing in a parent | as 1.3, and with `GRADE=hoodoo_rmd_x2` |
| 1.5 | `9ce2495` | 036 | the compact layout `hoodoo_rmd_compact`, layout settings per configuration, and the released DEFs compared by make | as 1.4, and with `GRADE=hoodoo_rmd_compact` |
| 1.6 | `fc67d21` | 042 | register 5 and the stripe signature as an all-layer change on both grades' 1.3 layouts (`hoodoo_rmd_eco2`, `hoodoo_rmd_1200_eco2`), with the wiring requirement open | as 1.5, each grade's `make signoff` going on to its 1.3 and 1.6 changes, and `make views` with each `_eco2` grade |

## Layouts

| layout | what it is | `func` clock | sign-off configuration | build folder | make |
|---|---|---|---|---|---|
| `hoodoo_rmd` | tape-out layout of the 1.125 GHz grade (release 1.2) | 889 ps (1.125 GHz) | `signoff/hoodoo_rmd.toml` | `build/` | `make signoff` |
| `hoodoo_rmd_1200` | tape-out layout of the 1.2 GHz grade (release 1.2) | 833 ps (1.2 GHz) | `signoff/hoodoo_rmd_1200.toml` | `build/hoodoo_rmd_1200/` | `make signoff GRADE=hoodoo_rmd_1200` |
| `hoodoo_rmd_eco1` | `hoodoo_rmd` with the metal-only change of release 1.3 | 889 ps | `signoff/hoodoo_rmd_eco1.toml` | `build/hoodoo_rmd_eco1/` | `make signoff GRADE=hoodoo_rmd_eco1` |
| `hoodoo_rmd_1200_eco1` | `hoodoo_rmd_1200` with the metal-only change of release 1.3 | 833 ps | `signoff/hoodoo_rmd_1200_eco1.toml` | `build/hoodoo_rmd_1200_eco1/` | `make signoff GRADE=hoodoo_rmd_1200_eco1` |
| `hoodoo_rmd_eco2` | `hoodoo_rmd_eco1` with the functional change of release 1.6 | 889 ps | `signoff/hoodoo_rmd_eco2.toml` | `build/hoodoo_rmd_eco2/` | `make signoff GRADE=hoodoo_rmd_eco2` |
| `hoodoo_rmd_1200_eco2` | `hoodoo_rmd_1200_eco1` with the functional change of release 1.6 | 833 ps | `signoff/hoodoo_rmd_1200_eco2.toml` | `build/hoodoo_rmd_1200_eco2/` | `make signoff GRADE=hoodoo_rmd_1200_eco2` |
| `hoodoo_rmd_x2` | derivative at two pixels a cycle, the function of release 1.3 in its own outline (release 1.4) | 889 ps | `signoff/hoodoo_rmd_x2.toml` | `build/hoodoo_rmd_x2/` | `make signoff GRADE=hoodoo_rmd_x2` |
| `hoodoo_rmd_compact` | compact layout of the 1.125 GHz block at 65% starting utilisation (release 1.5) | 889 ps | `signoff/hoodoo_rmd_compact.toml` | `build/hoodoo_rmd_compact/` | `make signoff GRADE=hoodoo_rmd_compact` |

A parent takes one of the base block, the derivative and the compact layout, whose outlines differ (integration notes, "Derivative at two pixels a cycle", "Compact layout"). A parent that takes release 1.6 uses the views of `hoodoo_rmd_eco2` or `hoodoo_rmd_1200_eco2`, and one that takes release 1.3 those of `hoodoo_rmd_eco1` or `hoodoo_rmd_1200_eco1` (`views/`, and `make views GRADE=...` for the GDS, netlist and SPEF).

## Documents

- `doc/specification.rst`: the function bit by bit, the sizing parameter, units, memories, beat phases, pipeline, latency and throughput budgets, clocking and floorplan.
- `doc/interface.rst`: everything seen at the ports at both values of the sizing parameter.
- `doc/integration.rst`: the speed grades, outline, pins, supplies, clock, port budgets, reset, scan, power and IR drop, spare cells, the derivative, the compact layout, how to rebuild each view, and how a parent times the block.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/verification.rst`: the bench runs, the SRAM access counts, the surviving mutants and the known weaknesses of the tests.
- `doc/release.rst`: what releases 1.0 to 1.6 contain, their figures, their sign-off and their known limitations.
- `eco/`: the patches of the metal-only change and each grade's plan of it, and the patches of the functional change.
- `runs/`: the run table (`runs.csv`), the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: the tools that run each step, with their versions.

## Usage

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD, KLayout, Yosys, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The reports read the last sign-off layout unless the table says otherwise.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with coverage and mutants, the lock, design and bench checks of the 1.2 GHz grade, the changes of releases 1.3 and 1.6, the derivative and the compact layout, the flow to global placement with its checks and equivalence proof, and an early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stages to global placement, each saving a database under `build/flow/` |
| `make signoff` | the flow from a clean checkout to GDS, the views, the sign-off run and the project's checks, then the same for a grade's change |
| `make eco-source` | the changed copy of the RTL, model and case generator (`build/eco1_source/`), and the case `tests/cases/protocol_eco1` |
| `make tap-proof GRADE=hoodoo_rmd_eco1` | the proof of the change's tapped nets on the tape-out netlist |
| `make eco-wiring`, `make eco-spares`, `make eco-timing` (with an `_eco1` grade) | the nets the change moved, the spares it used, and the slack of its nets and the counter before and after |
| `make eco-picture` (with an `_eco1` grade) | the picture of the change's wiring, `doc/<layout>_layout.png` |
| `make eco2-source` | the changed copy of release 1.6 (`build/eco2_source/`) and the case `tests/cases/protocol_eco2` |
| `make eco2-logic`, `make eco2`, `make eco2-report`, `make eco2-wiring`, `make eco2-spares`, `make eco2-picture` (with an `_eco2` grade) | the functional change's logic edit and its proof, its layout, its report of cells, nets, new flops and chains, the nets it routed, the spares left, and its picture |
| `make views`, `make update-views` | the hand-off views under `build/flow/views/` (GDS, abstract LEF, SS, TT and FF models, netlist, SPEF, the port nets' SPEF, SDC of both modes), and the copy of the committed ones |
| `make unit-area`, `make unit-fill` | cells, registers and area after scan of the synthesised netlist by unit with the outline at the configuration's planned utilisation, and each unit's home-region fill and median place in the placed DEF |
| `make released-def` | compares a released layout's final DEF with the MD5 its release recorded (`flow/released.json`), and passes for a configuration that is not released |
| `make place-classes`, `make signoff-classes` | the worst setup path of each path class in `func` at SS, placed and at sign-off |
| `make timing-classes` | the failing endpoints by unit and path class, and the worst paths broken down into cells, wires, skew and derate |
| `make hold-report` | the hold endpoints and buffers by endpoint class after the tree, repair and routing |
| `make scan-enable-report` | the worst `scan_en` paths in `scan_shift`, setup at SS and hold at FF |
| `make sram-report` | each SRAM's worst read, input and enable paths at SS and FF, with its clock pin's arrival and slew |
| `make parent-timing` | the views timed flat in a test parent (routed netlist and SPEF with and without the port nets, and the SS and FF models), both modes, every endpoint beside the last sign-off run (`build/.../flow/parent/report.txt`) |
| `make spare-report` | the spare cells of the final DEF by group, kind and place |
| `make own-checks` | the project's sign-off scripts: guided lanes, scan shift and four-state simulation, SLVT share, outline, utilisation and pin sides, sliced registers, clock gating, SRAM clock gates |
| `make bench-other`, `make synth-other` | the bench and synthesis at the other value of the sizing parameter |
| `make mutant-proofs` | the equivalence proofs of the mutants no port test can see (about 13 minutes, outside CI) |

Every target takes `GRADE=hoodoo_rmd_1200` for the 1.2 GHz grade, `GRADE=hoodoo_rmd_eco1` or `GRADE=hoodoo_rmd_1200_eco1` for a metal-only change, `GRADE=hoodoo_rmd_eco2` or `GRADE=hoodoo_rmd_1200_eco2` for a functional change, `GRADE=hoodoo_rmd_x2` for the derivative and `GRADE=hoodoo_rmd_compact` for the compact layout. `build/` may be a link to a cache folder. All results are rebuilt from committed files.
