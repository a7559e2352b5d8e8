# Hoodoo-RMD

Hoodoo-RMD (`hoodoo_rmd`) is the RGBW remosaic and denoise block of the main-camera ISP. It takes stripes of up to 1,024 pixels of 4x4 RGBW raw data as 12-bit pixel pairs, filters the white samples with a bilateral filter, rebuilds a Bayer mosaic from the filtered white and a weighted average of color differences, and sends it on as pixel pairs at one pixel a cycle. It is one flat ASAP7 block with one clock (`clk`) and eight 256x64 SRAMs in a 4:1 strip.

<img src="doc/routed_layout.png" width="600" alt="routed layout: the eight SRAMs hatched, the cells in grey, the supply straps on M7 (pink), M8 (purple) and M9 (green)">

## Targets and results

The figures come from the sign-off runs 016 (`hoodoo_rmd`), 019 (`hoodoo_rmd_1200`), 027 (the derivative, `hoodoo_rmd_x2`) and 034 (the compact layout, `hoodoo_rmd_compact`) unless the source column names another. The derivative's throughput and latency targets are those of two pixels a cycle, and its workload power goal is release 1.1's energy a pixel at 1,939 pixels per thousand cycles. The metal-only changes of release 1.3 meet every target with their grade's figures (release notes, "Release 1.3"), and the functional changes of release 1.7 meet every target, with the figures of run 045 in the release notes ("Release 1.7").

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

**Release 1.7: the functional change made again at its causes.** `hoodoo_rmd_eco2` and `hoodoo_rmd_1200_eco2` carry register 5 and the stripe signature of release 1.6, made again on each grade's release-1.3 layout with a patch cut at equal nets, the CRC gate clocked among its siblings and the start's wiring held. Both changes end `SIGNOFF PASS` in their recorded sign-off runs (run 045), with clock skew, port skew and the models' insertion delay back at release 1.3's within 0.9 ps, 381 and 377 cells added against 827 and 590 in 1.6, and 4 and 31 start nets routed again with the same pins against 181 and 39. One requirement is still not met, so by the project's rule the changes are not signed off (below). Release 1.7 is commit `5e55e23`. Its release run from a clean checkout beside the project (run 046) ended `SIGNOFF PASS` for seven of the eight layouts with the locked limits compared, the 1.125 GHz change among them with its recorded DEF (437c2804). The 1.2 GHz change ended `SIGNOFF FAIL` on `rebuilt` alone: its clock stage's setup repair swapped one more cell to SLVT in that build (DEF af6abe43 against the recorded 19e1b1f1), so it is not released as signed off.

Closed:
- Releases 1.0 to 1.6, whose figures above come from runs 016 (commit `4c6a238`), 019 (`7e049f4`), 021 and 022 (`92bd83e`), 027 (`1786f65`), 030 (`c3fb60c`) and 034 (`8ba72b1`), each rebuilt unchanged by the later release runs. The release notes give each release's status.
- Release 1.7's clock targets: clock skew and port skew at SS and the SS model's `min_clock_tree_path` and `max_clock_tree_path` within 3 ps of each grade's 1.3 change (run 045).
- Release 1.7's patch: 341 and 342 cells added against 541 and 544 in 1.6, proved equal to the changed RTL (run 043), with review rows W1 to W5.

Open:
- The 1.2 GHz change does not rebuild the same on a loaded machine: the setup repair of its placed change gave two results within the release run, one of them the recorded DEF (run 046).
- Only nets whose pins changed may be routed again. The router's incremental session still moves 4 and 31 nets of the start beside the new cells (2 of them clock nets at 1.2 GHz), and routing every changed net with the rest held left 222 to 303 markers of rules that the router does not apply against held wiring (run 044). The requirement stays in `signoff/pending`, and by the project's rule the two changes are not signed off.
- The 1.125 GHz change's setup at SS is +14.0 ps against +30.4 ps in 1.3, on a guided-lane register whose output also drives the long scan hop to a new flop in the packer (run 045), and its SS model's `minimum_period` is 875.7 ps against 858.9 ps.
- Hold at FF is thin on every layout, +5.2 to +5.7 ps. The SRAM paths and power rest on a typical-only SRAM view.
- Global routing leaves gcell edges one track over adjusted capacity, all with free tracks, at the corners of C1 and C2 on every layout (run 036). Detailed routing ended with 0 violations on all of them.
- The signature queue's depth of six rests on reasoning and the bench, not on a proof. A reset can drop a signature word after its status word has left.
- The open items of releases 1.3 to 1.6 that the release notes list still hold for their layouts: the compact layout's packer place, `rtl` compare points held to random cycles, the thin setup of the 1.2 GHz grade, the workload's narrow stripes, the parent timing's limits, the grades' different trees, the router's extraction in the routed stages, the tapped nets' proof with Yosys and review row F1.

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
| 1.7 | `5e55e23` | 046 | the same change made again: the patch cut at equal nets, the CRC gate among its siblings, the clock nets' branches routed with the start held; the wiring requirement open, and the 1.2 GHz change not rebuilt the same in the release run | as 1.6 |

## Layouts

| layout | what it is | `func` clock | sign-off configuration | build folder | make |
|---|---|---|---|---|---|
| `hoodoo_rmd` | tape-out layout of the 1.125 GHz grade (release 1.2) | 889 ps (1.125 GHz) | `signoff/hoodoo_rmd.toml` | `build/` | `make signoff` |
| `hoodoo_rmd_1200` | tape-out layout of the 1.2 GHz grade (release 1.2) | 833 ps (1.2 GHz) | `signoff/hoodoo_rmd_1200.toml` | `build/hoodoo_rmd_1200/` | `make signoff GRADE=hoodoo_rmd_1200` |
| `hoodoo_rmd_eco1` | `hoodoo_rmd` with the metal-only change of release 1.3 | 889 ps | `signoff/hoodoo_rmd_eco1.toml` | `build/hoodoo_rmd_eco1/` | `make signoff GRADE=hoodoo_rmd_eco1` |
| `hoodoo_rmd_1200_eco1` | `hoodoo_rmd_1200` with the metal-only change of release 1.3 | 833 ps | `signoff/hoodoo_rmd_1200_eco1.toml` | `build/hoodoo_rmd_1200_eco1/` | `make signoff GRADE=hoodoo_rmd_1200_eco1` |
| `hoodoo_rmd_eco2` | `hoodoo_rmd_eco1` with the functional change, as release 1.7 makes it | 889 ps | `signoff/hoodoo_rmd_eco2.toml` | `build/hoodoo_rmd_eco2/` | `make signoff GRADE=hoodoo_rmd_eco2` |
| `hoodoo_rmd_1200_eco2` | `hoodoo_rmd_1200_eco1` with the functional change, as release 1.7 makes it | 833 ps | `signoff/hoodoo_rmd_1200_eco2.toml` | `build/hoodoo_rmd_1200_eco2/` | `make signoff GRADE=hoodoo_rmd_1200_eco2` |
| `hoodoo_rmd_x2` | derivative at two pixels a cycle, the function of release 1.3 in its own outline (release 1.4) | 889 ps | `signoff/hoodoo_rmd_x2.toml` | `build/hoodoo_rmd_x2/` | `make signoff GRADE=hoodoo_rmd_x2` |
| `hoodoo_rmd_compact` | compact layout of the 1.125 GHz block at 65% starting utilisation (release 1.5) | 889 ps | `signoff/hoodoo_rmd_compact.toml` | `build/hoodoo_rmd_compact/` | `make signoff GRADE=hoodoo_rmd_compact` |

A parent takes one of the base block, the derivative and the compact layout, whose outlines differ (integration notes, "Derivative at two pixels a cycle", "Compact layout"). A parent that takes release 1.7 uses the views of `hoodoo_rmd_eco2` or `hoodoo_rmd_1200_eco2`, and one that takes release 1.3 those of `hoodoo_rmd_eco1` or `hoodoo_rmd_1200_eco1` (`views/`, and `make views GRADE=...` for the GDS, netlist and SPEF).

## Documents

- `doc/specification.rst`: the function bit by bit, the sizing parameter, units, memories, beat phases, pipeline, latency and throughput budgets, clocking and floorplan.
- `doc/interface.rst`: everything seen at the ports at both values of the sizing parameter.
- `doc/integration.rst`: the speed grades, outline, pins, supplies, clock, port budgets, reset, scan, power and IR drop, spare cells, the derivative, the compact layout, how to rebuild each view, and how a parent times the block.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/verification.rst`: the bench runs, the SRAM access counts, the surviving mutants and the known weaknesses of the tests.
- `doc/release.rst`: what releases 1.0 to 1.7 contain, their figures, their sign-off and their known limitations.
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
| `make eco2-logic`, `make eco2`, `make eco2-report`, `make eco2-wiring`, `make eco2-spares`, `make eco2-picture` (with an `_eco2` grade) | the functional change's logic edit and its proof, its layout, its report of cells, nets, taps, clock arrivals, endpoints and chains, the nets it routed, the spares left, and its picture |
| `make eco2-logic-fault`, `make eco2-route-fault` (with an `_eco2` grade) | the logic edit with a wrong cut forced on it, and the scratch routing session with a held wire moved, each of which must fail |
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
