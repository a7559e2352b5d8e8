# Hoodoo-RMD

Hoodoo-RMD (`hoodoo_rmd`) is the RGBW remosaic and denoise block of the main-camera ISP. It takes stripes of up to 1,024 pixels of 4x4 RGBW raw data as 12-bit pixel pairs, filters the white samples with a bilateral filter, rebuilds a Bayer mosaic from the filtered white and a weighted average of color differences, and sends it on as pixel pairs, at one pixel a cycle. It is one flat ASAP7 block with one clock (`clk`) and eight 256x64 SRAMs in a 4:1 strip.

![routed layout: the eight SRAMs hatched, the cells in grey, the supply straps on M7 (pink), M8 (purple) and M9 (green)](doc/routed_layout.png)

**Status: release 1.2, both grades signed off.** Release 1.2 adds a 1.2 GHz speed grade of the block, `hoodoo_rmd_1200` (833 ps), beside the 1.125 GHz grade `hoodoo_rmd` (889 ps), in the same outline and pins and from the same RTL. Release 1.2 is commit `d146eb1`. Its release runs from a clean checkout beside the project, with the locked limits compared (run 020, `make signoff SIGNOFF_ARGS=--release` and the same with `GRADE=hoodoo_rmd_1200`), ended `SIGNOFF PASS hoodoo_rmd: 31 passed; not applicable: frozen, antenna, levels` and `SIGNOFF PASS hoodoo_rmd_1200: 31 passed; not applicable: frozen, antenna, levels`, and the project checks (`make own-checks`) passed on both layouts. Each grade's final DEF equals that of its recorded run (016 and 019). The 1.125 GHz grade's layout is release 1.1's, with its views renewed. The release notes are in `doc/release.rst`.

Release 1.1 is commit `00e3a5a` (release run 017: `SIGNOFF PASS hoodoo_rmd: 31 passed`, 28.8 mW on the workload, setup +30.4 ps at SS, hold +5.6 ps at FF). Release 1.0 is commit `7e3472b` (release run 014: `SIGNOFF PASS hoodoo_rmd: 30 passed`, 45.6 mW, setup +23.2 ps, hold +3.7 ps). To rebuild either, make a clean clone beside the project, check out its commit and run `make signoff` (and `make views` for its hand-off views). On the current commit `make signoff` still rebuilds release 1.1's layout.

## Speed grades

| grade | `func` clock | design description | sign-off configuration | build folder | make |
|---|---|---|---|---|---|
| `hoodoo_rmd` | 889 ps (1.125 GHz) | `design.json` | `signoff/hoodoo_rmd.toml` | `build/` | `make signoff` |
| `hoodoo_rmd_1200` | 833 ps (1.2 GHz) | `designs/hoodoo_rmd_1200.json` | `signoff/hoodoo_rmd_1200.toml` | `build/hoodoo_rmd_1200/` | `make signoff GRADE=hoodoo_rmd_1200` |

Both SDCs take the period from `CLOCK_PERIOD_PS`, which make derives from the grade's design description and each sign-off configuration gives as a mode variable. The other limits are the same for both grades.

## Targets and results

Figures come from run 016 for `hoodoo_rmd` (its layout is rebuilt byte for byte in this release) and from run 019 for `hoodoo_rmd_1200`, unless the last column names another source.

| target | required | `hoodoo_rmd`, 889 ps | `hoodoo_rmd_1200`, 833 ps | source |
|---|---|---|---|---|
| core clock, `func` setup at SS (0.63 V, 100 C) / TT / FF | slack >= 0 | +30.4 / +271.6 / +371.1 ps | +17.1 / +234.0 / +290.4 ps | runs 016, 019 |
| hold at SS / TT / FF, both modes | slack >= 0 | +15.5 / +10.9 / +5.6 ps | +15.7 / +9.9 / +5.4 ps | runs 016, 019 |
| scan shift at 200 MHz, setup at SS / TT / FF | slack >= 0 | +492.5 / +597.3 / +654.7 ps | +468.3 / +568.5 / +623.2 ps | runs 016, 019 |
| `scan_en` to every scan and clock-gate enable, `scan_shift` | slack >= 0 | setup +3,279.1 ps at SS, hold +37.6 ps at FF | setup +3,346.7 ps, hold +56.3 ps | `make scan-enable-report` |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV | as required | as required | `sdc` check |
| port budgets | 330 ps in, 350 ps out, BUFx4 driver, 4 fF | as required, port skew 18.7 ps | as required, port skew 12.4 ps | `sdc`, `clocks` checks |
| throughput | >= 984 pixels per 1,000 cycles | 987 | 987 | bench `test=workload` |
| latency | <= 40 cycles | 38 (38 at a row end, 34 in mid-row) | 38 (38 at a row end, 34 in mid-row) | bench `test=workload` |
| outline | 4:1, long edges north and south, 54% starting utilisation; die 24,350 to 24,360 um2 | die 312.12 x 78.03 um (24,355 um2), 53.9% planned | the same die, 54.2% planned | sign-off goals, project checks |
| pins | stream in north, out south, scan and reset west | 0 of 95 pins off their edge | the same LEF pins | project checks |
| static IR drop at SS | <= 3% per rail, with each SRAM's full-rate draw | 1.33% on VDD, 1.18% on VSS, 3 mW a SRAM added | 1.41% on VDD, 1.25% on VSS, 3.2 mW a SRAM added | `ir` check |
| SLVT share | <= 35% of cells | 6.4% | 9.3% | project check |
| routing | M1 to M7 signals, M8 and M9 power | 0 router and 0 DRC violations, LVS clean | the same | `routing`, `drc`, `lvs` |
| full scan | 12 chains, equal within one flop | 12 chains of 678 or 679 flops, every bit shifted | the same | project scan shift simulation |
| clock gating | throughout | 97.6% of flops behind 73 stage gates; every SRAM behind its own gate | the same | project checks |
| SRAM clock pins | within the 60 ps clock slew limit | 32.7 to 33.2 ps at SS | 32.5 to 33.3 ps at SS | `make sram-report` |
| sliced registers | within one site of their slot | 1,128 of 1,128 | 1,128 of 1,128 | project check |
| SS model `minimum_period` | at most the period | 858.9 ps | 815.9 ps | committed views |
| size | 48,000 placed cells estimated | 42,872 synthesised, 48,048 placed, 315 spares | 43,318 synthesised, 48,231 placed, 315 spares | `size`, `placement` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | `mutants` check |
| workload power (project goal) | <= 33 mW at 1.125 GHz, <= 35.2 mW at 1.2 GHz | 28.8 mW, of it 8.4 mW in the SRAMs | 31.0 mW, of it 8.9 mW in the SRAMs | `power_mw` less the SRAMs' added draw |

The sign-off's own `power_mw` is 52.8 mW and 56.6 mW, because it adds each SRAM's full-rate draw for the IR drop check (3 mW at 1.125 GHz, 3.2 mW at 1.2 GHz, the same energy a cycle). The workload power is that figure less the 24 mW or 25.6 mW added. The integration notes ("Power and IR drop") say which figure serves which purpose.

## RTL freeze

`PIXELS_PER_CYCLE` is 1, chosen by the sizing rule from a trial synthesis of both values (43,270 cells at 1 and 61,253 at 2, run 007). The RTL is frozen at commit `94e0102`. At that point the standard cells after scan took 6,822 um2 (6,229 plus 593 for scan) and the SRAMs 5,618 um2, which at 54% utilisation and 4:1 gave a core of 303.48 x 75.87 um (281 rows) and the die in the table above. The floorplan keeps that outline (`flow/floorplan.py`). Later RTL changes need a reason from a report, a review or a failing test. Release 1.1 changes the SRAM wrapper and the read capture (commit `6183aee`), for the SRAM clock power that the sign-off power report of run 015 showed, and review rows P1 to P5. Release 1.2 changes no RTL.

## Closed in this release

- The 1.2 GHz grade, signed off with every target of release 1.1 at 833 ps (review rows G1 to G5). It closed with the grade's period in synthesis, placement and repair alone, with no RTL change and no setting of its own (runs 018 and 019).
- The timing models are timed on OpenROAD's extraction, equal to sign-off's, and state a `minimum_period` within 0.3 ps of sign-off's measure. The 1.1 model had stated 870.3 ps against 858.6 ps, because the router's extraction reads about 16% more wire capacitance (run 018).
- Both grades have SS, TT and FF timing models, which closes release 1.1's open item of a typical-corner model.
- From release 1.1: each SRAM clocked through its own gate, the capture assertion, the SRAM gate check and the hold ECO stage. From release 1.0: `scan_en` timed in `scan_shift`, the SRAM access counts in every bench run, and 315 spare cells for metal-only fixes.

## Open items

- Margins are thin on hold at FF (5.6 ps and 5.4 ps), setup at SS (30.4 ps and 17.1 ps), latency (2 cycles under the bound) and throughput (0.3% over the goal). The SRAM paths and the SRAMs' power rest on a typical-only view, and their figures are estimates, with the 1.2 GHz grade's SRAM input hold at FF at 5.7 ps.
- The two grades' trees differ by 36.6 ps at SS, so the parent must balance against the grade it uses.
- The routed stages judge timing on the router's extraction, which reads setup 4 to 12 ps worse than sign-off.
- The workload power rests on the bench's workload, whose narrow stripes and row gaps keep the SRAMs' access duty at 25% to 41%. Full-width rows without gaps access them more often.
- A change to a narrower stripe keeps the wider row time for three row slots (review row F1).
- One mutant has neither a port test nor a proof: survivor 99 at one pixel a cycle (the second word of a row taken a cycle later, which changes nothing that the interface note promises). Three more are proved equivalent at the ports (`make mutant-proofs`). The verification notes ("Mutants and coverage", "Known weaknesses") give the rest, the four-state simulation among it.
- The SRAM access counts check how often each macro is accessed, not at which addresses, and hold the split of row writes between buffers only to a range.

## Documents

- `doc/specification.rst`: the function bit by bit, the sizing parameter, units, memories, beat phases, pipeline, latency and throughput budgets, clocking and floorplan.
- `doc/interface.rst`: everything seen at the ports at both values of the sizing parameter.
- `doc/integration.rst`: the speed grades, outline, pins, supplies, clock, port budgets, reset, scan, power and IR drop, spare cells, and how to rebuild each view.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/verification.rst`: the bench runs, the SRAM access counts, the surviving mutants and the known weaknesses of the tests.
- `doc/release.rst`: what releases 1.2, 1.1 and 1.0 contain, their figures and their known limitations.
- `runs/`: the run table (`runs.csv`), the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: the tools that run each step, with their versions.

## Usage

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD, KLayout, Yosys, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with coverage and mutants through the sign-off command, the 1.2 GHz grade's lock, design and bench checks, the flow through global placement with its checks and the equivalence proof, and the early sign-off run on the placed design |
| `make synth`, `make floorplan`, `make place` | the flow stages to global placement, each saving a database under `build/flow/` |
| `make signoff` | the flow from a clean checkout to GDS, the views, the whole sign-off run, and the project's own checks |
| `make views`, `make update-views` | the hand-off views under `build/flow/views/` (GDS, abstract LEF, SS, TT and FF timing models, netlist, SPEF, SDC of both modes), and the copy of the committed ones |
| `make timing-classes` | the failing endpoints of the last sign-off layout by unit and path class, and the worst paths broken down into cells, wires, skew and derate |
| `make hold-report` | the hold endpoints and hold buffers by endpoint class after the tree, after repair and after routing |
| `make scan-enable-report` | the worst `scan_en` paths in `scan_shift`, setup at SS and hold at FF, on the last sign-off layout |
| `make sram-report` | each SRAM's worst read, input and clock-gate enable paths, setup at SS and hold at FF, with its clock pin's arrival and slew, on the last sign-off layout |
| `make spare-report` | the spare cells of the final DEF by group, kind and place |
| `make own-checks` | the project's sign-off scripts: scan shift simulation, four-state simulation after reset, SLVT share, outline, utilisation and pin sides, sliced registers, clock gating, SRAM clock gates |
| `make bench-other`, `make synth-other` | the bench and synthesis at the other value of the sizing parameter |
| `make mutant-proofs` | the equivalence proofs of the mutants that no port test can see (about 13 minutes, outside CI) |

Every target takes `GRADE=hoodoo_rmd_1200` for the 1.2 GHz grade. `build/` may be a link to a cache folder. All results are rebuilt from committed files.
