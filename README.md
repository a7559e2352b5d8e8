# Hoodoo-RMD

Hoodoo-RMD (`hoodoo_rmd`) is the RGBW remosaic and denoise block of the main-camera ISP. It takes stripes of up to 1,024 pixels of 4x4 RGBW raw data, two 12-bit pixels a cycle, filters the white samples with a bilateral filter, rebuilds a Bayer mosaic from the filtered white and a weighted average of color differences, and sends it on two pixels a cycle. It is one flat ASAP7 block with one clock (`clk`, 889 ps at SS, 0.63 V, 100 C) and eight 256x64 SRAMs in a 4:1 strip.

![routed layout](doc/routed_layout.png)

**Status: signed off.** The whole sign-off run on the routed layout (run 006) ended `SIGNOFF PASS hoodoo_rmd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record`, and the project's own checks passed on the routed netlist and DEF. See "Open items" for the margins and the known weaknesses.

## Targets and results

Figures come from sign-off run 006 (record in `runs/`) unless the last column names another source.

| target | required | measured | source |
|---|---|---|---|
| core clock, `func` setup at SS / TT / FF | 889 ps, slack >= 0 | +31.2 / +273.6 / +368.3 ps | run 006 |
| hold at SS / TT / FF, both modes | slack >= 0 | +15.0 / +8.9 / +6.8 ps | run 006 |
| scan shift at 200 MHz, setup at SS | slack >= 0 | +497.4 ps | run 006 |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV | as required (`sdc` passes in both modes) | run 006 |
| port budgets | 330 ps in, 350 ps out, BUFx4 driver, 4 fF | as required; `out_ready` setup +241.6 ps at SS | runs 003 and 006 |
| throughput | >= 1,939 pixels per 1,000 cycles | 1,980 | bench `test=workload` |
| latency | <= 40 cycles | 37 | bench `test=workload` |
| outline | 4:1, long edges north and south, 54% starting utilisation | 343.44 x 85.86 um die, 53.8% | own checks, run 006 |
| pins | stream in north, out south, scan and reset west | 0 of 95 pins off their edge | own checks, run 006 |
| static IR drop at SS | <= 3% per rail | 2.00% (12.6 mV) | run 006 |
| SLVT share | <= 35% of cells | 11.1% | run 006, own check |
| routing | M1 to M7 signals, M8 and M9 power | 0 router and 0 DRC violations, LVS clean | run 006 |
| full scan | 12 chains, equal within one flop | 12 chains of 879 or 880 flops, every bit shifted | own scan shift simulation |
| clock gating | throughout | 98.2% of flops behind 71 gates | own check |
| sliced registers | within one site of their slot | 1,192 of 1,192 | own check |
| size | 48,000 cells estimated, 96,000 planned ceiling | 62,417 synthesised, 73,847 placed | run 006 |
| power | none set | 60.5 mW, of it 25.4 mW in the SRAMs | run 006 |

## RTL freeze

The RTL is frozen at commit `fbdbbe5`. At that point the standard cells after scan took 9,470 um2 and the SRAMs 5,618 um2, which at 54% utilisation and 4:1 gave a core of 334.8 x 83.7 um (310 rows) and a die of 343.44 x 85.86 um. The floorplan keeps that outline (`flow/floorplan.py`). Later RTL changes need a reason from a report, a review or a failing test.

## Open items

- Hold at FF has 6.8 ps of margin after about 8,000 hold buffers, and setup at SS 31.2 ps. The SRAM paths rest on a typical-only view, so they are estimates.
- The design is 30% over the estimate of 48,000 cells. `PIXELS_PER_CYCLE` stays at 2, because 1 would halve the throughput against the required 1,939 pixels per 1,000 cycles.
- A change to a narrower stripe keeps the wider row time for three row slots (review row F1). The workload's widths never shrink, and a workload of 1,024, 512 and 1,024 measures 1,864 pixels per 1,000 cycles.
- Two mutants survive, which we believe change nothing at the ports (`doc/verification.rst`).

## Documents

- `doc/specification.rst`: the function bit by bit, the units, memories, pipeline, clocking and floorplan.
- `doc/interface.rst`: everything seen at the ports: stream words, registers, noise tables, protocol errors and reset.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/verification.rst`: the bench runs, the surviving mutants and the known weaknesses of the tests.
- `runs/`: the run table (`runs.csv`), the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: the tools that run each step, with their versions.

## Use

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD, KLayout, Yosys, Python 3 with numpy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with coverage and mutants through the sign-off command, the flow through global placement with its checks and the equivalence proof, and the early sign-off run on the placed design |
| `make synth`, `make floorplan`, `make place` | the flow stages to global placement, each saving a database under `build/flow/` |
| `make signoff` | the flow from a clean checkout to GDS, the whole sign-off run, and the project's own checks |
| `make views` | the hand-off views of the routed block under `build/flow/views/`: GDS, abstract LEF, SS and FF timing models, netlist, SPEF and the SDC of both modes |
| `make hold-report` | hold endpoints after the tree, after placed repair and after routing, and the hold buffers by the class of endpoint they drive (scan input, SRAM input, other), under `build/flow/reports/` |
| `make own-checks` | the project's own sign-off scripts: scan shift simulation, four-state simulation after reset, SLVT share, outline, utilisation and pin sides, sliced registers, clock gating |

`build/` may be a link to a cache folder. Every result is rebuilt from committed files.
