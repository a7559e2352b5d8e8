# Hoodoo-RMD

Hoodoo-RMD (`hoodoo_rmd`) is the RGBW remosaic and denoise block of the main-camera ISP. It takes stripes of up to 1,024 pixels of 4x4 RGBW raw data as 12-bit pixel pairs, filters the white samples with a bilateral filter, rebuilds a Bayer mosaic from the filtered white and a weighted average of color differences, and sends it on as pixel pairs at one pixel a cycle. It is one flat ASAP7 block with one clock (`clk`) and eight 256x64 SRAMs in a 4:1 strip.

<img src="doc/routed_layout.png" width="600" alt="routed layout: the eight SRAMs hatched, the cells in grey, the supply straps on M7 (pink), M8 (purple) and M9 (green)">

## Targets and results

The figures come from the sign-off runs of run 049 at commit `3080368` unless the source column names another. The derivative's throughput and latency targets are those of two pixels a cycle, and its workload power goal is release 1.1's energy a pixel at 1,939 pixels per thousand cycles. The layouts with the functions of releases 1.3 and 1.6 meet every target with their own figures (runs 049 and 050, and `runs/signoff.csv`).

| target | required | `hoodoo_rmd`, 889 ps | `hoodoo_rmd_1200`, 833 ps | `hoodoo_rmd_x2`, 889 ps | `hoodoo_rmd_compact`, 889 ps | source |
|---|---|---|---|---|---|---|
| `func` setup at SS (0.63 V, 100 C) / TT / FF | slack >= 0 | +35.8 / +277.1 / +349.1 ps | +14.1 / +242.8 / +288.1 ps | +24.1 / +264.7 / +323.1 ps | +21.1 / +262.4 / +374.7 ps | sign-off |
| hold at SS / TT / FF, both modes | slack >= 0 | +20.7 / +11.7 / +6.1 ps | +14.5 / +9.2 / +5.0 ps | +18.3 / +11.6 / +5.3 ps | +17.6 / +11.4 / +6.5 ps | sign-off |
| scan shift at 200 MHz, setup at SS / TT / FF | slack >= 0 | +520.2 / +622.1 / +677.5 ps | +479.2 / +575.7 / +627.4 ps | +503.0 / +604.0 / +662.0 ps | +521.5 / +623.4 / +679.1 ps | sign-off |
| `scan_en` to every scan and clock-gate enable in `scan_shift`, setup at SS / hold at FF | slack >= 0 | +3,352.9 / +47.9 ps | +3,337.8 / +52.0 ps | +3,223.8 / +60.8 ps | +3,379.4 / +40.8 ps | `make scan-enable-report` |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV | as required | as required | as required | as required | `sdc` check |
| port budgets | 330 ps in, 350 ps out, BUFx4 driver, 4 fF | as required, port skew 12.4 ps | as required, port skew 13.4 ps | as required, port skew 16.3 ps | as required, port skew 11.5 ps | `sdc`, `clocks` checks |
| throughput | >= 984 pixels per 1,000 cycles | 987 | 987 | 1,975 (goal 1,939) | 987 | bench `test=workload` |
| latency, workload (source always valid, output always ready) | <= 40 cycles | 36 at a row end, 32 in mid-row | the same | 35 in mid-row, 34 at a row end | 36 at a row end, 32 in mid-row | bench `test=workload` |
| latency, whatever the source does, with the output not stalled | <= 40 cycles | 35 with source pauses, 36 after one output stall, 38 in the stall sweep | the same | 35 with source pauses, 35 after one output stall, 39 in the stall sweep | as `hoodoo_rmd` | bench `test=input_gaps`, `test=early_header` (measure bit 8), `make stall-sweep` |
| outline | 4:1, long edges north and south; 54% starting utilisation and a die of 24,350 to 24,360 um2 (x2: 29,480 to 29,495 um2); compact: 65% and a die of at most 20,700 um2 | die 312.12 x 78.03 um (24,355 um2), 53.9% planned | the same die, 54.4% planned | die 343.44 x 85.86 um (29,487.8 um2), 54.1% planned | die 285.12 x 71.28 um (20,323 um2), 65.0% planned | sign-off goals, project checks |
| pins | stream in north, out south, scan and reset west | 0 of 95 pins off their edge | the same LEF pins | 0 of 95 off their edge, output stream under the guided channel (one pitch west of release 1.4's) | 0 of 95 off their edge | project checks |
| static IR drop at SS | <= 3% per rail, with each SRAM's full-rate draw | 1.35% on VDD, 1.27% on VSS | 1.44% on VDD, 1.23% on VSS | 1.64% on VDD, 1.52% on VSS | 1.73% on VDD, 1.19% on VSS | `ir` check |
| SLVT share | <= 35% of cells | 7.7% | 6.1% | 14.5% | 10.5% | project check |
| routing | M1 to M7 signals, M8 and M9 power | 0 router and 0 DRC violations, LVS clean (global route: 16 edges one track over adjusted capacity) | the same (14 edges) | the same (18 edges) | the same (11 edges) | `routing`, `drc`, `lvs` |
| full scan | 12 chains, equal within one flop | 682 or 683 flops a chain, every bit shifted | the same | 878 or 879 flops a chain, every bit shifted | 682 or 683 flops a chain, every bit shifted | scan shift simulation |
| clock gating | throughout | 97.2% of flops behind 74 stage gates, each SRAM behind its own | the same | 97.9% of flops behind 74 stage gates, each SRAM behind its own | 97.2% of flops behind 74 stage gates, each SRAM behind its own | project checks |
| SRAM clock pins | within the 60 ps clock slew limit | 32.6 to 33.3 ps at SS | 32.5 to 33.2 ps at SS | 32.5 to 33.0 ps at SS | 32.5 to 33.0 ps at SS | `make sram-report` |
| sliced registers | within one site of their slot | 1,076 of 1,076 | 1,076 of 1,076 | 1,129 of 1,129 | 1,076 of 1,076 | project check |
| timing in a parent (flat, port nets joined) | as at sign-off | every endpoint more than 1 ps from sign-off a port path, hold at FF +6.08 ps | the same, hold at FF +4.97 ps (run 053) | the same, hold at FF +5.32 ps | the same, hold at FF +6.54 ps | `make parent-timing`, run 049 |
| SS model `minimum_period` | at most the period | 853.6 ps | 819.1 ps | 865.8 ps | 868.3 ps | committed views |
| size | 48,000 placed cells estimated | 42,729 synthesised, 47,188 placed, 315 spares | 43,737 synthesised, 48,401 placed, 315 spares | 63,045 synthesised, 70,092 placed, 441 spares (ceiling 146,000) | 42,854 synthesised, 47,262 placed, 315 spares | `size`, `placement` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 14 of 20 | 29 of 30, 14 of 20 | 29 of 30, 20 of 20 | 29 of 30, 14 of 20 | `mutants` check |
| workload power (project goal) | <= 33 mW at 1.125 GHz, <= 35.2 mW at 1.2 GHz | 28.7 mW, 8.4 mW of it in the SRAMs | 30.8 mW, 8.9 mW in the SRAMs | 49.7 mW, 15.4 mW in the SRAMs (goal <= 65 mW) | 28.7 mW, 8.4 mW in the SRAMs | `power_mw` less the SRAMs' added draw |

For the IR drop check the sign-off adds each SRAM's full-rate draw (3 mW at 1.125 GHz and 3.2 mW at 1.2 GHz, the same energy a cycle) to its own `power_mw`, and the workload power is that figure less the 24 mW or 25.6 mW added (integration notes, "Power and IR drop").

## Status

**Latency mend.** The requirement bounds a pixel's latency at 40 cycles whenever the output is not stalled, whatever the source does. Releases 1.0 to 1.7 held that bound only with the source always valid and the output always ready (release notes, "Latency of releases 1.0 to 1.7"). The RTL now meets it at both sizes:

- The pipeline has two advances. The decoder's side waits for input pairs, while the white lane after its window, the guided lane and the packer drain on their own, and no beat waits for the pair after the last one a pixel needs (specification, "Pipeline and stalls"; run 048). With random source pauses (`test=input_gaps`) the worst latency is 35 cycles at both sizes, against 107 and 153 before.
- The output FIFO's almost-full flag also rises on a backlog that an output stall left, so the pipeline holds its input until the backlog has gone (run 047). After one stall (`test=early_header`) the worst latency is 36 cycles at one pixel a cycle (41 before), and over the 121 cases of `make stall-sweep` it is 38 at one pixel a cycle and 39 at two (44 and 41 before).
- The workload measures 32 cycles in mid-row and 36 at a row end at one pixel a cycle (34 and 38 before), and throughput is unchanged.

Every layout was built again from the mended RTL and signed off with the locked limits compared, and all eight end `SIGNOFF PASS` with their project checks passing (run 049, and run 050 for `hoodoo_rmd_1200_eco1`). The metal-only change of release 1.3 is made again on the mended tape-out layouts with new plans. On the 1.2 GHz grade the new term now enters the drop condition one gate ahead of the counter, since every plan that moved the counter's own pins left a corner-spacing marker beside it.

Release 1.8 (commit `62e033b`) is this mended design. Its release run rebuilt all eight layouts from a clean clone with an empty build folder, and every one ended `SIGNOFF PASS` with the locked limits compared, its project checks passing and its final DEF equal to the recorded one (run 051). That is the sign-off run that the requirements ask for.

Open:
- The layouts of release 1.6 (`hoodoo_rmd_eco2`, `hoodoo_rmd_1200_eco2`) are whole layout runs of the changed RTL, no longer all-layer changes of the 1.3 layouts, so the wiring requirement of releases 1.6 and 1.7 no longer applies to them. The ECO scripts of those releases stay in the tree, outside the build, and run at commit `f7102f5`.
- The derivative's output pins moved one pitch (0.432 um) west, because its packer sits in the middle of the guided channel and the channel follows the units' synthesised area. A parent that placed release 1.4's derivative must move its wires to them.
- The control mutants caught fall from 17 to 14 of 20 at one pixel a cycle, the least that the specification asks for. The three new survivors only add clock pulses, which no port test can see. The gate monitor bound into the lanes catches all three (`make gate-monitor-fault`, run 056), but the sign-off's locked bench does not, so its score stays at 14. The mutant proofs of `tests/mutants/` pass again on the mended RTL (run 052) and cover the other survivors.
- The noise tables' hold registers are checked by a monitor bound into the bench (`make hold-monitor`, review row L4, run 054), not by an assertion in the RTL. At one pixel a cycle the white table's hold register is proved never to load (`make white-hold-proof`, run 055), so it is built there without a function, and its overwrite check runs only at two pixels a cycle.
- Hold at FF is thin on every layout, +3.5 ps in `hoodoo_rmd_1200_eco2` and +4.6 to +6.5 ps on the others. The SRAM paths and power rest on a typical-only SRAM view.
- Global routing leaves 11 to 38 gcell edges one track over adjusted capacity on every layout, all with free tracks. Detailed routing ended with 0 violations on all of them.
- The signature queue's depth of six rests on reasoning and the bench, not on a proof. Its proof (`make signature-proof`) is undecided after an hour at one pixel a cycle and 30 min at two, and fails as a check. A cover reaches six, so no smaller queue would do (run 057). A k-induction harness with the needed lemmas (`make signature-induction`) holds its base case to depth 24, but its step fails on the rule that no stripe closes while the oldest still waits (run 058). A reset can drop a signature word after its status word has left.
- The open items of releases 1.3 to 1.6 that the release notes list still hold: `rtl` compare points held to random cycles, the workload's narrow stripes, the parent timing's limits, the grades' different trees, the router's extraction in the routed stages, the tapped nets' proof with Yosys and review row F1.

## Releases

A release is rebuilt in a clean clone beside the project with its commit checked out. The layouts of releases 1.0 to 1.7 can be rebuilt only at their own commits, since release 1.8 carries the latency mend. The release notes give each release's contents, figures, sign-off and known limitations.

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
| 1.8 | `62e033b` | 051 | the latency bound met whatever the source does: the output FIFO's backlog rule and the back end's own advance; every layout laid out again, the 1.3 changes metal-only with new plans, the 1.6 layouts whole, the derivative's output pins one pitch west | `make eco-source eco2-source`, then `make signoff` with each of the eight grades, each `_eco1` after its tape-out grade, and `make views` with each |

## Layouts

| layout | what it is | `func` clock | sign-off configuration | build folder | make |
|---|---|---|---|---|---|
| `hoodoo_rmd` | tape-out layout of the 1.125 GHz grade (release 1.2) | 889 ps (1.125 GHz) | `signoff/hoodoo_rmd.toml` | `build/` | `make signoff` |
| `hoodoo_rmd_1200` | tape-out layout of the 1.2 GHz grade (release 1.2) | 833 ps (1.2 GHz) | `signoff/hoodoo_rmd_1200.toml` | `build/hoodoo_rmd_1200/` | `make signoff GRADE=hoodoo_rmd_1200` |
| `hoodoo_rmd_eco1` | `hoodoo_rmd` with the metal-only change of release 1.3 | 889 ps | `signoff/hoodoo_rmd_eco1.toml` | `build/hoodoo_rmd_eco1/` | `make signoff GRADE=hoodoo_rmd_eco1` |
| `hoodoo_rmd_1200_eco1` | `hoodoo_rmd_1200` with the metal-only change of release 1.3 | 833 ps | `signoff/hoodoo_rmd_1200_eco1.toml` | `build/hoodoo_rmd_1200_eco1/` | `make signoff GRADE=hoodoo_rmd_1200_eco1` |
| `hoodoo_rmd_eco2` | the 1.125 GHz grade with the function of release 1.6 (register 5 and the stripe signature), laid out whole | 889 ps | `signoff/hoodoo_rmd_eco2.toml` | `build/hoodoo_rmd_eco2/` | `make signoff GRADE=hoodoo_rmd_eco2` |
| `hoodoo_rmd_1200_eco2` | the 1.2 GHz grade with the function of release 1.6, laid out whole | 833 ps | `signoff/hoodoo_rmd_1200_eco2.toml` | `build/hoodoo_rmd_1200_eco2/` | `make signoff GRADE=hoodoo_rmd_1200_eco2` |
| `hoodoo_rmd_x2` | derivative at two pixels a cycle, the function of release 1.3 in its own outline (release 1.4) | 889 ps | `signoff/hoodoo_rmd_x2.toml` | `build/hoodoo_rmd_x2/` | `make signoff GRADE=hoodoo_rmd_x2` |
| `hoodoo_rmd_compact` | compact layout of the 1.125 GHz block at 65% starting utilisation (release 1.5) | 889 ps | `signoff/hoodoo_rmd_compact.toml` | `build/hoodoo_rmd_compact/` | `make signoff GRADE=hoodoo_rmd_compact` |

The tape-out layouts, the derivative, the compact layout and the layouts of release 1.6 run the whole flow from their own RTL: the base RTL, or for the function of release 1.3 or 1.6 the copy that the patches in `eco/` make. The layouts of release 1.3 are metal-only changes of their grade's tape-out layout (integration notes, "Metal-only change of release 1.3" and "Layouts of release 1.6"). A parent takes one of the base block, the derivative and the compact layout, whose outlines differ (integration notes, "Derivative at two pixels a cycle", "Compact layout"), and the views of the layout with the function it needs (`views/`, and `make views GRADE=...` for the GDS, netlist and SPEF). The tape-out layouts carry the latency mend, so their base layers differ from those of releases 1.2 to 1.7, and the layouts of release 1.6 are no longer changes of the 1.3 layouts.

## Documents

- `doc/specification.rst`: the function bit by bit, the sizing parameter, units, memories, beat phases, pipeline, latency and throughput budgets, clocking and floorplan.
- `doc/interface.rst`: everything seen at the ports at both values of the sizing parameter.
- `doc/integration.rst`: the speed grades, outline, pins, supplies, clock, port budgets, reset, scan, power and IR drop, spare cells, the derivative, the compact layout, how to rebuild each view, and how a parent times the block.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/verification.rst`: the bench runs, the SRAM access counts, the surviving mutants and the known weaknesses of the tests.
- `doc/release.rst`: what releases 1.0 to 1.7 contain, their figures, their sign-off and their known limitations.
- `eco/`: the patches of RTL, model and cases that give the functions of releases 1.3 and 1.6, and each grade's plan of the metal-only change of release 1.3.
- `runs/`: the run table (`runs.csv`), the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: the tools that run each step, with their versions.

## Usage

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD, KLayout, Yosys, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The reports read the last sign-off layout unless the table says otherwise.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with coverage and mutants, the lock, design and bench checks of the 1.2 GHz grade, the layouts of releases 1.3 and 1.6, the derivative and the compact layout, the stall sweep, the hold monitor and its planted faults, the gate monitor and its planted faults, the white hold register proof, the flow to global placement with its checks and equivalence proof, and an early sign-off run |
| `make synth`, `make floorplan`, `make place` | the flow stages to global placement, each saving a database under `build/flow/` |
| `make signoff` | the flow from a clean checkout to GDS, the views, the sign-off run and the project's checks |
| `make eco-source` | the changed copy of the RTL, model and case generator (`build/eco1_source/`), and the case `tests/cases/protocol_eco1` |
| `make eco2-source` | the changed copy of release 1.6 (`build/eco2_source/`) and the case `tests/cases/protocol_eco2` |
| `make tap-proof GRADE=hoodoo_rmd_eco1` | the proof of the metal-only change's tapped nets on the tape-out netlist |
| `make eco-wiring`, `make eco-spares`, `make eco-timing` (with an `_eco1` grade) | the nets the metal-only change moved, the spares it used, and the slack of its nets and the counter before and after |
| `make eco-picture` (with an `_eco1` grade) | the picture of the metal-only change's wiring, `doc/<layout>_layout.png` |
| `make stall-sweep` | the bench on 121 cases of periodic `out_ready` stalls at both sizes, each held to the latency bound of 40 cycles |
| `make hold-monitor`, `make hold-monitor-fault` | the bench runs and stall sweep cases at both sizes with a monitor of the noise tables' hold registers bound in, and the same monitor on two planted faults, each of which it must report |
| `make gate-monitor`, `make gate-monitor-fault` | the bench runs and stall sweep cases at both sizes with a monitor of the lanes' stage clock gates bound in, and the same monitor on the three clock-pulse survivors of the mutant check, each of which it must report |
| `make signature-proof`, `make signature-proof-other`, `make signature-cover`, `make signature-bound-fault` | the proof that the signature queue holds at both sizes (undecided, outside CI), a cover reaching six entries, and the claim failing with the bound lowered by one |
| `make signature-induction` | the same bound by k-induction with asserted lemmas (fails in its induction step, outside CI) |
| `make white-hold-proof` | the proof that the white noise table's hold register never loads at one pixel a cycle, with the same harness failing at two and cover runs at both |
| `make views`, `make update-views` | the hand-off views under `build/flow/views/` (GDS, abstract LEF, SS, TT and FF models, netlist, SPEF, the port nets' SPEF, SDC of both modes), and the copy of the committed ones |
| `make unit-area`, `make unit-fill` | cells, registers and area after scan of the synthesised netlist by unit with the outline at the configuration's planned utilisation, and each unit's home-region fill and median place in the placed DEF |
| `make released-def` | compares a layout's final DEF with the MD5 that its last recorded sign-off run gave (`flow/released.json`, runs 049 and 050), and passes for a configuration with none |
| `make place-classes`, `make signoff-classes` | the worst setup path of each path class in `func` at SS, placed and at sign-off |
| `make timing-classes` | the failing endpoints by unit and path class, and the worst paths broken down into cells, wires, skew and derate |
| `make hold-report` | the hold endpoints and buffers by endpoint class after the tree, repair and routing |
| `make scan-enable-report` | the worst `scan_en` paths in `scan_shift`, setup at SS and hold at FF |
| `make sram-report` | each SRAM's worst read, input and enable paths at SS and FF, with its clock pin's arrival and slew |
| `make parent-timing` | the views timed flat in a test parent (routed netlist and SPEF with and without the port nets, and the SS and FF models), both modes, every endpoint beside the last sign-off run (`build/.../flow/parent/report.txt`) |
| `make spare-report` | the spare cells of the final DEF by group, kind and place |
| `make own-checks` | the project's sign-off scripts: guided lanes, scan shift and four-state simulation, SLVT share, outline, utilisation and pin sides, sliced registers, clock gating, SRAM clock gates |
| `make bench-other`, `make synth-other` | the bench and synthesis at the other value of the sizing parameter |
| `make mutant-proofs` | the equivalence proofs of the mutants no port test can see (about 5 minutes, outside CI) |

Every target takes `GRADE=hoodoo_rmd_1200` for the 1.2 GHz grade, `GRADE=hoodoo_rmd_eco1` or `GRADE=hoodoo_rmd_1200_eco1` for the metal-only change of release 1.3, `GRADE=hoodoo_rmd_eco2` or `GRADE=hoodoo_rmd_1200_eco2` for that of release 1.6, `GRADE=hoodoo_rmd_x2` for the derivative and `GRADE=hoodoo_rmd_compact` for the compact layout. `build/` may be a link to a cache folder. All results are rebuilt from committed files.
