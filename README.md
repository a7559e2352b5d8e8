# Hoodoo-RMD

Hoodoo-RMD (`hoodoo_rmd`) is the RGBW remosaic and denoise block of the main-camera ISP. It takes stripes of up to 1,024 pixels of 4x4 RGBW raw data as 12-bit pixel pairs, filters the white samples with a bilateral filter, rebuilds a Bayer mosaic from the filtered white and a weighted average of color differences, and sends it on as pixel pairs, at one pixel a cycle. It is one flat ASAP7 block with one clock (`clk`) and eight 256x64 SRAMs in a 4:1 strip.

![routed layout: the eight SRAMs hatched, the cells in grey, the supply straps on M7 (pink), M8 (purple) and M9 (green)](doc/routed_layout.png)

**Status: release 1.1, signed off.** Release 1.1 gates each SRAM's clock by its accesses, which takes the workload's power from 45.6 mW to 28.8 mW at SS with every target of release 1.0 still met. Release 1.1 is commit `00e3a5a`. Its release run from a clean checkout beside the project, with the locked limits compared (run 017, `make signoff SIGNOFF_ARGS=--release`), ended `SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels`, with the power goal, both faults and the record check among the passes, and the project checks (`make own-checks`) passed on the routed netlist and DEF. Its final DEF equals that of run 016, which recorded the figures in `runs/signoff.csv`. The release notes are in `doc/release.rst`.

Release 1.0 is commit `7e3472b` (release run 014: `SIGNOFF PASS hoodoo_rmd: 30 passed`, 45.6 mW, setup +23.2 ps at SS, hold +3.7 ps at FF). To rebuild it, make a clean clone beside the project, check out `7e3472b` and run `make signoff` (and `make views` for its hand-off views).

## Targets and results

Figures come from run 016, whose layout the release run 017 rebuilt byte for byte and passed, unless the last column names another source.

| target | required | measured | source |
|---|---|---|---|
| core clock, `func` setup at SS (0.63 V, 100 C) / TT / FF | 889 ps, slack >= 0 | +30.4 / +271.6 / +371.1 ps | run 016 |
| hold at SS / TT / FF, both modes | slack >= 0 | +15.5 / +10.9 / +5.6 ps | run 016 |
| scan shift at 200 MHz, setup at SS / TT / FF | slack >= 0 | +492.5 / +597.3 / +654.7 ps | run 016 |
| `scan_en` to every scan and clock-gate enable, `scan_shift` | slack >= 0 | setup +3,279.1 ps at SS, hold +37.6 ps at FF | `make scan-enable-report`, run 016 |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV | as required (`sdc` passes in both modes) | run 016 |
| port budgets | 330 ps in, 350 ps out, BUFx4 driver, 4 fF | as required, port skew 18.7 ps | run 016 |
| throughput | >= 984 pixels per 1,000 cycles | 987 | bench `test=workload`, run 016 |
| latency | <= 40 cycles | 38 (38 at a row end, 34 in mid-row) | bench `test=workload`, run 016 |
| outline | 4:1, long edges north and south, 54% starting utilisation; die 24,350 to 24,360 um2 | die 312.12 x 78.03 um (24,355 um2), 53.9% planned | run 016 and project checks |
| pins | stream in north, out south, scan and reset west | 0 of 95 pins off their edge | project checks, run 016 |
| static IR drop at SS | <= 3% per rail, with 3 mW a SRAM | 1.33% (8.4 mV) on VDD, 1.18% on VSS, with 3 mW added to each SRAM | run 016 |
| SLVT share | <= 35% of cells | 6.4% | run 016, project check |
| routing | M1 to M7 signals, M8 and M9 power | 0 router and 0 DRC violations, LVS clean | run 016 |
| full scan | 12 chains, equal within one flop | 12 chains of 678 or 679 flops, every bit shifted; the 15 spare flops are on no chain | project scan shift simulation, run 016 |
| clock gating | throughout | 97.6% of flops behind 73 stage gates; every SRAM behind its own gate | project checks, run 016 |
| SRAM clock pins | within the 60 ps clock slew limit | 32.7 to 33.2 ps at SS | `make sram-report`, run 016 |
| sliced registers | within one site of their slot | 1,128 of 1,128 | project check, run 016 |
| size | 48,000 placed cells estimated | 42,872 synthesised, 48,048 placed, 315 of them spare cells | run 016 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | run 016 |
| workload power (project goal) | <= 33 mW | 28.8 mW, of it 8.4 mW in the SRAMs (45.6 mW in release 1.0) | run 016, `power_mw` less 24 mW |

The sign-off's own `power_mw` is 52.8 mW, because it adds 3 mW to each SRAM for the IR drop check. The workload power is that figure less the 24 mW added. The integration notes ("Power and IR drop") say which figure serves which purpose.

## RTL freeze

`PIXELS_PER_CYCLE` is 1, chosen by the sizing rule from a trial synthesis of both values (43,270 cells at 1 and 61,253 at 2, run 007). The RTL is frozen at commit `94e0102`. At that point the standard cells after scan took 6,822 um2 (6,229 plus 593 for scan) and the SRAMs 5,618 um2, which at 54% utilisation and 4:1 gave a core of 303.48 x 75.87 um (281 rows) and the die in the table above. The floorplan keeps that outline (`flow/floorplan.py`). Later RTL changes need a reason from a report, a review or a failing test. Release 1.1 changes the SRAM wrapper and the read capture (commit `6183aee`), for the SRAM clock power that the sign-off power report of run 015 showed, and review rows P1 to P5.

## Closed in this release

- Each SRAM is clocked through its own clock gate, enabled by its accesses (review rows P1 to P5). The SRAMs take 8.4 mW on the workload against 25.4 mW in release 1.0.
- The RTL asserts that every SRAM capture loads in the cycle after its read, and a sign-off fault shows the assertion failing on a late capture that the bench alone passes.
- `make sram-gates` checks on the routed netlist that every SRAM clock pin is driven through its own gate, and a sign-off fault shows it failing on a bypassed gate.
- A hold ECO stage after routing pads the endpoints under 6 ps at FF (11 cells), which took hold at FF from +3.4 to +5.6 ps.
- From release 1.0: `scan_en` timed in `scan_shift` (V1), the SRAM access counts in every bench run (V2), and 315 spare cells for metal-only fixes (V3).

## Open items

- Margins are thin on hold at FF (5.6 ps), setup at SS (30.4 ps), latency (2 cycles under the bound) and throughput (0.3% over the goal). The SRAM paths and the SRAMs' power rest on a typical-only view, and their figures are estimates.
- The workload power rests on the bench's workload, whose narrow stripes and row gaps keep the SRAMs' access duty at 25% to 41%. Full-width rows without gaps access them more often.
- A change to a narrower stripe keeps the wider row time for three row slots (review row F1).
- One mutant has neither a port test nor a proof: survivor 99 at one pixel a cycle (the second word of a row taken a cycle later, which changes nothing that the interface note promises). Three more are proved equivalent at the ports (`make mutant-proofs`). The verification notes ("Mutants and coverage", "Known weaknesses") give the rest, the four-state simulation among it.
- The SRAM access counts check how often each macro is accessed, not at which addresses, and hold the split of row writes between buffers only to a range.
- There is no typical-corner timing model.

## Documents

- `doc/specification.rst`: the function bit by bit, the sizing parameter, units, memories, beat phases, pipeline, latency and throughput budgets, clocking and floorplan.
- `doc/interface.rst`: everything seen at the ports at both values of the sizing parameter.
- `doc/integration.rst`: outline, pins, supplies, clock, port budgets, reset, scan, power and IR drop, spare cells, and how to rebuild each view.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/verification.rst`: the bench runs, the SRAM access counts, the surviving mutants and the known weaknesses of the tests.
- `doc/release.rst`: what releases 1.1 and 1.0 contain, the power before and after, and their known limitations.
- `runs/`: the run table (`runs.csv`), the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: the tools that run each step, with their versions.

## Usage

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD, KLayout, Yosys, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with coverage and mutants through the sign-off command, the flow through global placement with its checks and the equivalence proof, and the early sign-off run on the placed design |
| `make synth`, `make floorplan`, `make place` | the flow stages to global placement, each saving a database under `build/flow/` |
| `make signoff` | the flow from a clean checkout to GDS, the views, the whole sign-off run, and the project's own checks |
| `make views`, `make update-views` | the hand-off views under `build/flow/views/` (GDS, abstract LEF, SS and FF timing models, netlist, SPEF, SDC of both modes), and the copy of the committed ones |
| `make hold-report` | the hold endpoints and hold buffers by endpoint class after the tree, after repair and after routing |
| `make scan-enable-report` | the worst `scan_en` paths in `scan_shift`, setup at SS and hold at FF, on the last sign-off layout |
| `make sram-report` | each SRAM's worst read, input and clock-gate enable paths, setup at SS and hold at FF, with its clock pin's arrival and slew, on the last sign-off layout |
| `make spare-report` | the spare cells of the final DEF by group, kind and place |
| `make own-checks` | the project's sign-off scripts: scan shift simulation, four-state simulation after reset, SLVT share, outline, utilisation and pin sides, sliced registers, clock gating, SRAM clock gates |
| `make bench-other`, `make synth-other` | the bench and synthesis at the other value of the sizing parameter |
| `make mutant-proofs` | the equivalence proofs of the mutants that no port test can see (about 13 minutes, outside CI) |

`build/` may be a link to a cache folder. All results are rebuilt from committed files.
