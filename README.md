# Hoodoo-RMD

Hoodoo-RMD (`hoodoo_rmd`) is the RGBW remosaic and denoise block of the main-camera ISP. It takes stripes of up to 1,024 pixels of 4x4 RGBW raw data as 12-bit pixel pairs, filters the white samples with a bilateral filter, rebuilds a Bayer mosaic from the filtered white and a weighted average of color differences, and sends it on as pixel pairs, at one pixel a cycle. It is one flat ASAP7 block with one clock (`clk`) and eight 256x64 SRAMs in a 4:1 strip.

![routed layout: the eight SRAMs hatched, the cells in grey, the supply straps on M7 (pink), M8 (purple) and M9 (green)](doc/routed_layout.png)

**Status: release 1.0, signed off.** Release 1.0 is commit `7e3472b`. Its release run from a clean checkout beside the project, with the locked limits compared (run 014, `make signoff SIGNOFF_ARGS=--release`), ended `SIGNOFF PASS hoodoo_rmd: 30 passed; not applicable: frozen, antenna, levels, faults`, with the outline goal met, and the project checks (`make own-checks`) passed on the routed netlist and DEF. Its final DEF equals that of run 013 (commit `c80dcc5`), which recorded the figures in `runs/signoff.csv`. The release notes are in `doc/release.rst`.

## Targets and results

Figures come from run 013, whose layout the release run 014 rebuilt byte for byte and passed, unless the last column names another source.

| target | required | measured | source |
|---|---|---|---|
| core clock, `func` setup at SS (0.63 V, 100 C) / TT / FF | 889 ps, slack >= 0 | +23.2 / +269.6 / +342.8 ps | run 013 |
| hold at SS / TT / FF, both modes | slack >= 0 | +18.2 / +10.8 / +3.7 ps | run 013 |
| scan shift at 200 MHz, setup at SS / TT / FF | slack >= 0 | +544.0 / +637.9 / +688.4 ps | run 013 |
| `scan_en` to every scan and clock-gate enable, `scan_shift` | slack >= 0 | setup +3,277.5 ps at SS, hold +20.7 ps at FF | `make scan-enable-report`, run 013 |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV | as required (`sdc` passes in both modes) | run 013 |
| port budgets | 330 ps in, 350 ps out, BUFx4 driver, 4 fF | as required, port skew 14.8 ps | run 013 |
| throughput | >= 984 pixels per 1,000 cycles | 987 | bench `test=workload`, run 013 |
| latency | <= 40 cycles | 38 (38 at a row end, 34 in mid-row) | bench `test=workload`, run 013 |
| outline | 4:1, long edges north and south, 54% starting utilisation; die 24,350 to 24,360 um2 | die 312.12 x 78.03 um (24,355 um2), 54.0% planned | run 013 and project checks |
| pins | stream in north, out south, scan and reset west | 0 of 95 pins off their edge | project checks, run 013 |
| static IR drop at SS | <= 3% per rail | 1.04% (6.6 mV) on VDD, 0.94% on VSS | run 013 |
| SLVT share | <= 35% of cells | 4.2% | run 013, project check |
| routing | M1 to M7 signals, M8 and M9 power | 0 router and 0 DRC violations, LVS clean | run 013 |
| full scan | 12 chains, equal within one flop | 12 chains of 678 or 679 flops, every bit shifted; the 15 spare flops are on no chain | project scan shift simulation, run 013 |
| clock gating | throughout | 97.6% of flops behind 73 gates | project check, run 013 |
| sliced registers | within one site of their slot | 1,128 of 1,128 | project check, run 013 |
| size | 48,000 placed cells estimated | 43,262 synthesised, 47,838 placed, 315 of them spare cells | run 013 |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | run 013 |
| power | none set | 45.6 mW, of it 25.4 mW in the SRAMs | run 013 |

## RTL freeze

`PIXELS_PER_CYCLE` is 1, chosen by the sizing rule from a trial synthesis of both values (43,270 cells at 1 and 61,253 at 2, run 007). The RTL is frozen at commit `94e0102`. At that point the standard cells after scan took 6,822 um2 (6,229 plus 593 for scan) and the SRAMs 5,618 um2, which at 54% utilisation and 4:1 gave a core of 303.48 x 75.87 um (281 rows) and the die in the table above. The floorplan keeps that outline (`flow/floorplan.py`). Later RTL changes need a reason from a report, a review or a failing test.

## Closed in this layout

- `scan_en` is timed in `scan_shift` from its port, with its 1,000 ps budget, to all 8,138 scan enables and 73 clock-gate test enables, and `func` holds it at 0 (review row V1). The integration notes and the timing models say which mode times what.
- The specification gives each SRAM's reads and writes per row slot, and every bench run holds the counts at the SRAM pins to it, which catches survivor 2 of the mutant check (review row V2).
- 315 spare cells in 15 groups stand along the data flow, with their inputs tied, for metal-only fixes (review row V3, integration notes "Spare cells", `make spare-report`).
- Hold buffers by endpoint class, each fixed at its cause (run 008): 2,058 in the layout of run 013.
- The abstract LEF and the SS and FF timing models are committed in `views/` as hand-off views, and the sign-off run compares them with each build.

## Open items

- Margins are thin on hold at FF (3.7 ps), setup at SS (23.2 ps), latency (2 cycles under the bound) and throughput (0.3% over the goal). The SRAM paths rest on a typical-only view, and their figures are estimates.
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
- `doc/release.rst`: what release 1.0 contains and its known limitations.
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
| `make spare-report` | the spare cells of the final DEF by group, kind and place |
| `make own-checks` | the project's sign-off scripts: scan shift simulation, four-state simulation after reset, SLVT share, outline, utilisation and pin sides, sliced registers, clock gating |
| `make bench-other`, `make synth-other` | the bench and synthesis at the other value of the sizing parameter |
| `make mutant-proofs` | the equivalence proofs of the mutants that no port test can see (about 13 minutes, outside CI) |

`build/` may be a link to a cache folder. All results are rebuilt from committed files.
