# Hoodoo-RMD

Hoodoo-RMD (`hoodoo_rmd`) is the RGBW remosaic and denoise block of the main-camera ISP. It takes stripes of up to 1,024 pixels of 4x4 RGBW raw data as 12-bit pixel pairs, filters the white samples with a bilateral filter, rebuilds a Bayer mosaic from the filtered white and a weighted average of color differences, and sends it on as pixel pairs, at one pixel a cycle. It is one flat ASAP7 block with one clock (`clk`) and eight 256x64 SRAMs in a 4:1 strip.

![routed layout: the eight SRAMs hatched, the cells in grey, the supply straps on M7 (pink), M8 (purple) and M9 (green)](doc/routed_layout.png)

**Status: release 1.4, all five layouts signed off.** Release 1.4 adds the derivative at two pixels a cycle, `hoodoo_rmd_x2`, beside the four layouts of release 1.3, which stay as they are and rebuild byte for byte. It is the derivative's first release. The derivative has the function of release 1.3 for a sensor that sends the raw stream at its full rate, in an outline of its own (343.44 x 85.86 um, 29,487.8 um2, within the locked die goal of 29,480 to 29,495 um2). Its sign-off run (run 027 at commit `1786f65`, `make signoff GRADE=hoodoo_rmd_x2 SIGNOFF_ARGS=--record`) ended `SIGNOFF PASS hoodoo_rmd_x2: 30 passed; not applicable: frozen, antenna, levels, record`, and the project checks passed. Timed flat in a test parent as the integration notes tell a parent to time it (run 030 at commit `c3fb60c`), it reads the same slack as its sign-off between registers, within 0.22 ps, with hold at FF +5.2 ps. Release 1.4 is commit `f6a915e`. Its release runs from a clean checkout beside the project, with the locked limits compared (run 031, `make signoff SIGNOFF_ARGS=--release`, the same with `GRADE=hoodoo_rmd_1200`, each going on to its change, and with `GRADE=hoodoo_rmd_x2`), ended `SIGNOFF PASS` for all five layouts: `hoodoo_rmd`, `hoodoo_rmd_1200` and `hoodoo_rmd_x2` with 31 passed, `hoodoo_rmd_eco1` and `hoodoo_rmd_1200_eco1` with 32 passed, and the project checks passed on all five. Each final DEF equals that of its recorded run (2136ba44, 42498b0c, a5ba99b6, 23ef6016 and 8cfa1282). The release notes are in `doc/release.rst`, and the integration notes ("Derivative at two pixels a cycle", "Timing the block in a parent") say how a parent takes it.

Release 1.3 is commit `4778227` (release run 023: `SIGNOFF PASS` for `hoodoo_rmd` and `hoodoo_rmd_1200` with 31 passed, and for `hoodoo_rmd_eco1` and `hoodoo_rmd_1200_eco1` with 32 passed). It counts a register word to an unused address (5 to 15) as an unexpected word in the status word, made in metal alone on both grades' release 1.2 layouts, each change a layout of its own with its own sign-off configuration and views (integration notes, "Metal-only change of release 1.3"). Make still rebuilds its four layouts byte for byte from release 1.4, the changes checked against the tape-out DEF hashes of release 1.2, so release 1.3's views are those of `hoodoo_rmd_eco1` and `hoodoo_rmd_1200_eco1` built here.

Release 1.2 is commit `d146eb1` (release run 020: `SIGNOFF PASS hoodoo_rmd: 31 passed` and `SIGNOFF PASS hoodoo_rmd_1200: 31 passed`), and its two layouts are the tape-out layouts that release 1.3 changes. Make still rebuilds each of them byte for byte from this commit, checked against the DEF hash that release 1.2 recorded. Release 1.1 is commit `00e3a5a` (release run 017: `SIGNOFF PASS hoodoo_rmd: 31 passed`, 28.8 mW on the workload, setup +30.4 ps at SS, hold +5.6 ps at FF). Release 1.0 is commit `7e3472b` (release run 014: `SIGNOFF PASS hoodoo_rmd: 30 passed`, 45.6 mW, setup +23.2 ps, hold +3.7 ps). To rebuild any of them, make a clean clone beside the project, check out its commit and run `make signoff` (and `make views` for its hand-off views).

## Layouts

| layout | what it is | `func` clock | sign-off configuration | build folder | make |
|---|---|---|---|---|---|
| `hoodoo_rmd` | tape-out layout of the 1.125 GHz grade (release 1.2) | 889 ps (1.125 GHz) | `signoff/hoodoo_rmd.toml` | `build/` | `make signoff` |
| `hoodoo_rmd_1200` | tape-out layout of the 1.2 GHz grade (release 1.2) | 833 ps (1.2 GHz) | `signoff/hoodoo_rmd_1200.toml` | `build/hoodoo_rmd_1200/` | `make signoff GRADE=hoodoo_rmd_1200` |
| `hoodoo_rmd_eco1` | `hoodoo_rmd` with the metal-only change of release 1.3 | 889 ps | `signoff/hoodoo_rmd_eco1.toml` | `build/hoodoo_rmd_eco1/` | `make signoff GRADE=hoodoo_rmd_eco1` |
| `hoodoo_rmd_1200_eco1` | `hoodoo_rmd_1200` with the metal-only change of release 1.3 | 833 ps | `signoff/hoodoo_rmd_1200_eco1.toml` | `build/hoodoo_rmd_1200_eco1/` | `make signoff GRADE=hoodoo_rmd_1200_eco1` |
| `hoodoo_rmd_x2` | derivative at two pixels a cycle, the function of release 1.3 in its own outline (release 1.4) | 889 ps | `signoff/hoodoo_rmd_x2.toml` | `build/hoodoo_rmd_x2/` | `make signoff GRADE=hoodoo_rmd_x2` |

A parent takes either the base block or the derivative, whose outline and output pins differ (integration notes, "Derivative at two pixels a cycle"). A parent that takes release 1.3 uses the views of `hoodoo_rmd_eco1` or `hoodoo_rmd_1200_eco1` (`views/`, and `make views GRADE=...` for the GDS, netlist and SPEF). `make signoff` on a grade signs off its tape-out layout, then applies the change and signs that off too.

## Speed grades

Both grades come from the same RTL, outline and pins. Their design descriptions are `design.json` and `designs/hoodoo_rmd_1200.json`, and their changes' are `designs/hoodoo_rmd_eco1.json` and `designs/hoodoo_rmd_1200_eco1.json`, which name the changed copy of the RTL and run `protocol_eco1` in place of `protocol`. Every SDC takes the period from `CLOCK_PERIOD_PS`, which make derives from the design description and each sign-off configuration gives as a mode variable. The other limits are the same for both grades, and each change adds goals of 0 cells added, removed, moved and resized.

## Derivative at two pixels a cycle

`hoodoo_rmd_x2` runs the changed copy of release 1.3 at `PIXELS_PER_CYCLE` 2. Its design description, `designs/hoodoo_rmd_x2.json`, passes `RMD_PIXELS_PER_CYCLE=2` to the RTL and the bench, and make reads it from there for synthesis, the simulators and the checks' elaboration. A project check fails unless the synthesised netlist holds both guided lanes. Its layout settings (310 rows, the packer in the guided channel with the output pins beneath it, 21 spare groups) stand in `flow/layouts.json` beside those of the two grades, and every flow script is shared. Its limits are the base block's but for the throughput goal (1,939 pixels per thousand cycles) and a cell ceiling of 146,000, and the die goal joins them at its release. The records are runs 024 (bench), 025 (first synthesis and outline), 026 (floorplan and placement), 027 (sign-off) and 029 (the same from a clean clone).

## Targets and results

The tape-out layouts' figures come from run 016 for `hoodoo_rmd` and from run 019 for `hoodoo_rmd_1200` (both layouts are rebuilt byte for byte from this commit), and the derivative's from run 027, unless the last column names another source. The throughput and latency targets of the derivative are those of two pixels a cycle, and its workload power goal is release 1.1's energy a pixel at 1,939 pixels per thousand cycles. The changes' figures follow the table.

| target | required | `hoodoo_rmd`, 889 ps | `hoodoo_rmd_1200`, 833 ps | `hoodoo_rmd_x2`, 889 ps | source |
|---|---|---|---|---|---|
| core clock, `func` setup at SS (0.63 V, 100 C) / TT / FF | slack >= 0 | +30.4 / +271.6 / +371.1 ps | +17.1 / +234.0 / +290.4 ps | +38.4 / +280.0 / +351.7 ps | runs 016, 019, 027 |
| hold at SS / TT / FF, both modes | slack >= 0 | +15.5 / +10.9 / +5.6 ps | +15.7 / +9.9 / +5.4 ps | +16.4 / +9.8 / +5.2 ps | runs 016, 019, 027 |
| scan shift at 200 MHz, setup at SS / TT / FF | slack >= 0 | +492.5 / +597.3 / +654.7 ps | +468.3 / +568.5 / +623.2 ps | +500.5 / +607.6 / +664.6 ps | runs 016, 019, 027 |
| `scan_en` to every scan and clock-gate enable, `scan_shift` | slack >= 0 | setup +3,279.1 ps at SS, hold +37.6 ps at FF | setup +3,346.7 ps, hold +56.3 ps | setup +3,225.3 ps, hold +63.8 ps | `make scan-enable-report` |
| uncertainty and derates | 27 ps setup, 8 ps hold, 5% OCV | as required | as required | as required | `sdc` check |
| port budgets | 330 ps in, 350 ps out, BUFx4 driver, 4 fF | as required, port skew 18.7 ps | as required, port skew 12.4 ps | as required, port skew 16.4 ps | `sdc`, `clocks` checks |
| throughput | >= 984 pixels per 1,000 cycles | 987 | 987 | 1,975 (goal 1,939) | bench `test=workload` |
| latency | <= 40 cycles | 38 (38 at a row end, 34 in mid-row) | 38 (38 at a row end, 34 in mid-row) | 36 (35 at a row end, 36 in mid-row) | bench `test=workload` |
| outline | 4:1, long edges north and south, 54% starting utilisation; die 24,350 to 24,360 um2 | die 312.12 x 78.03 um (24,355 um2), 53.9% planned | the same die, 54.2% planned | die 343.44 x 85.86 um (29,487.8 um2), 54.0% planned, within its locked die goal of 29,480 to 29,495 um2 | sign-off goals, project checks |
| pins | stream in north, out south, scan and reset west | 0 of 95 pins off their edge | the same LEF pins | 0 of 95 pins off their edge; output stream under the guided channel | project checks |
| static IR drop at SS | <= 3% per rail, with each SRAM's full-rate draw | 1.33% on VDD, 1.18% on VSS, 3 mW a SRAM added | 1.41% on VDD, 1.25% on VSS, 3.2 mW a SRAM added | 1.70% on VDD, 1.54% on VSS, 3 mW a SRAM added | `ir` check |
| SLVT share | <= 35% of cells | 6.4% | 9.3% | 10.2% | project check |
| routing | M1 to M7 signals, M8 and M9 power | 0 router and 0 DRC violations, LVS clean | the same | 0 router and 0 DRC violations, LVS clean | `routing`, `drc`, `lvs` |
| full scan | 12 chains, equal within one flop | 12 chains of 678 or 679 flops, every bit shifted | the same | 12 chains of 874 or 875 flops, every bit shifted | project scan shift simulation |
| clock gating | throughout | 97.6% of flops behind 73 stage gates; every SRAM behind its own gate | the same | 98.2% of flops behind 73 stage gates; every SRAM behind its own gate | project checks |
| SRAM clock pins | within the 60 ps clock slew limit | 32.7 to 33.2 ps at SS | 32.5 to 33.3 ps at SS | 32.6 to 33.0 ps at SS | `make sram-report` |
| sliced registers | within one site of their slot | 1,128 of 1,128 | 1,128 of 1,128 | 1,181 of 1,181 | project check |
| timing in a parent (flat, port nets joined) | as at sign-off | `hoodoo_rmd_eco1`: register paths within 0.22 ps of sign-off, hold at FF +5.6 ps | not timed | register paths within 0.22 ps of sign-off, hold at FF +5.2 ps | `make parent-timing`, run 030 |
| SS model `minimum_period` | at most the period | 858.9 ps | 815.9 ps | 851.7 ps | committed views |
| size | 48,000 placed cells estimated | 42,872 synthesised, 48,048 placed, 315 spares | 43,318 synthesised, 48,231 placed, 315 spares | 62,868 synthesised, 68,983 placed, 441 spares (ceiling 146,000) | `size`, `placement` |
| mutants | 26 of 30, 14 of 20 | 29 of 30, 17 of 20 | 29 of 30, 17 of 20 | 29 of 30, 20 of 20 | `mutants` check |
| workload power (project goal) | <= 33 mW at 1.125 GHz, <= 35.2 mW at 1.2 GHz | 28.8 mW, of it 8.4 mW in the SRAMs | 31.0 mW, of it 8.9 mW in the SRAMs | 49.3 mW, of it 15.4 mW in the SRAMs (goal <= 65 mW) | `power_mw` less the SRAMs' added draw |

The sign-off's own `power_mw` is 52.8 mW and 56.6 mW, because it adds each SRAM's full-rate draw for the IR drop check (3 mW at 1.125 GHz, 3.2 mW at 1.2 GHz, the same energy a cycle). The workload power is that figure less the 24 mW or 25.6 mW added. The integration notes ("Power and IR drop") say which figure serves which purpose.

### The metal-only change

The changes meet every target above with the figures of their grade's tape-out layout, but where this table says otherwise. Figures from runs 021 and 022.

| target | required | `hoodoo_rmd_eco1`, 889 ps | `hoodoo_rmd_1200_eco1`, 833 ps | source |
|---|---|---|---|---|
| the rule | a register word to addresses 5 to 15 counted, saturating at 255 | bench passes `protocol_eco1`, all 16 addresses | the same | `bench`, fault `address_term_without_bit_1` |
| cells added, removed, moved, resized | 0 each | 0, 0, 0, 0 | 0, 0, 0, 0 | goals, `frozen` |
| base layers, placement, pins, pin order, outline, ports, clock tree | unchanged from the tape-out DEF | 0 changes each | 0 changes each | `frozen` |
| spares taken | from the spare groups | 4 of decoder group 0; 311 of 315 left | 5 of decoder group 0; 310 left | `make eco-spares` |
| nets | only the change's, no clock net | 11 changed, 4 new; 15 rerouted | 10 changed, 5 new; 15 rerouted | `make eco-wiring`, `frozen` |
| `func` setup at SS / TT / FF | slack >= 0 | +30.4 / +271.6 / +371.1 ps | +17.1 / +235.8 / +290.4 ps | `slack` |
| hold at SS / TT / FF, both modes | slack >= 0 | +15.5 / +10.9 / +5.6 ps | +15.7 / +9.9 / +5.4 ps | `slack` |
| scan shift setup at SS / TT / FF | slack >= 0 | +492.3 / +597.5 / +654.7 ps | +468.3 / +566.7 / +623.2 ps | `slack` |
| drop path and counter, setup at SS | slack >= 0 | drop +264.1 to +217.3 ps, counter +155.7 to +157.0 ps | drop +226.1 to +179.2 ps, counter +120.1 to +118.9 ps | `make eco-timing` |
| counter hold at FF | slack >= 0 | +33.9 ps before and after | +35.4 ps before and after | `make eco-timing` |
| workload power, IR drop | as above | 28.84 mW, 1.33% | 31.01 mW, 1.41% | `power`, `ir` |
| `scan_en`, setup at SS / hold at FF | slack >= 0 | +3,278.9 / +37.6 ps | +3,346.7 / +56.3 ps | `make scan-enable-report` |
| SRAM paths (within 0.4 ps of the tape-out's) | slack >= 0, clock slew within 60 ps | worst enable +124.1 ps at SS, input +11.9 ps at FF; slew 32.7 to 33.2 ps | worst enable +72.8 ps at SS, input +5.7 ps at FF; slew 32.5 to 33.3 ps | `make sram-report` |
| routing, DRC, LVS | clean | 0 router and 0 DRC violations, LVS clean | the same | `routing`, `drc`, `lvs` |

## RTL freeze

`PIXELS_PER_CYCLE` is 1, chosen by the sizing rule from a trial synthesis of both values (43,270 cells at 1 and 61,253 at 2, run 007). The RTL is frozen at commit `94e0102`. At that point the standard cells after scan took 6,822 um2 (6,229 plus 593 for scan) and the SRAMs 5,618 um2, which at 54% utilisation and 4:1 gave a core of 303.48 x 75.87 um (281 rows) and the die in the table above. The floorplan keeps that outline (`flow/floorplan.py`). Later RTL changes need a reason from a report, a review or a failing test. Release 1.1 changes the SRAM wrapper and the read capture (commit `6183aee`), for the SRAM clock power that the sign-off power report of run 015 showed, and review rows P1 to P5. Release 1.2 changes no RTL. Release 1.3 changes the decoder's drop condition, for the register rule of the interface note, as a patch (`eco/rtl.patch`) that make applies to a copy, so that the released RTL, and the tape-out layouts built from it, stay as they were.

## Closed in this release

- The derivative at two pixels a cycle, `hoodoo_rmd_x2`, in its own outline with its die goal locked, its views, pin table and integration section (runs 024 to 029, review rows X1 to X4).
- The views timed flat in a test parent against the block's sign-off, endpoint by endpoint, for `hoodoo_rmd_x2` and `hoodoo_rmd_eco1` (`make parent-timing`, run 030, review rows H1 to H4). Between registers the flat figures equal sign-off's within 0.22 ps. The block's port nets, which `read_spef -path` leaves unannotated, are now a view of their own, and the integration notes tell the parent to derate the models' instance, whose clock-to-output arcs are nominal.
- From release 1.3: the register rule, made in metal alone on both tape-out layouts and signed off on each with a `[frozen]` table and goals of 0 cell changes (runs 021 and 022, review rows E1 to E4), the tape-out DEF's recorded hash, the net-by-net wiring check and the proof of each tapped net.
- From release 1.2: the 1.2 GHz grade, timing models timed on OpenROAD's extraction, and SS, TT and FF models for both grades. From release 1.1: each SRAM clocked through its own gate, the capture assertion, the SRAM gate check and the hold ECO stage. From release 1.0: `scan_en` timed in `scan_shift`, the SRAM access counts in every bench run, and 315 spare cells for metal-only fixes.

## Open items

- The derivative's hold at FF is +5.2 ps (the same flat in a parent, run 030), and its NT1 write data hold at FF +8.9 ps, which rests on the typical-only SRAM view. Its `rtl` check proves 30,124 of 32,115 compare points and holds the other 1,991 (`u_guided.acc_part_q` among them) to 20,000 random cycles.
- The derivative's workload power (49.3 mW) rests on the same narrow-stripe workload as the base. At two pixels a cycle the SRAMs are accessed in 49% to 80% of its cycles.
- The port nets' SPEF was joined only in the test parent, whose nets reach the pins with no wire of their own, and only setup at SS and hold at FF were timed there. The models were compared with the parent's port registers clocked as the flat parent's reference register, and the derivative's `out_ready` setup at SS reads 5.2 ps harsher in its model than flat.
- Global routing of the derivative left 14 gcell edges one track over adjusted capacity south of C1's corner. Detailed routing ended clean.

- The tapped nets are proved with Yosys's `sat` (`tests/prove_taps.py`), because the equivalence tool did not prove them on the routed netlists (tool notes). The sign-off's `equiv` and `rtl` checks do cover each changed layout as a whole.
- No sign-off mutant falls on the new term. The fault `address_term_without_bit_1` and the directed sequences of `protocol_eco1` stand for it (review row E4).
- The scratch router does not see corner spacing against held wiring, so the changes needed one and two more routing rounds, and the two grades take different remedies for the markers (integration notes, "Metal-only change of release 1.3").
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
- `doc/integration.rst`: the speed grades, outline, pins, supplies, clock, port budgets, reset, scan, power and IR drop, spare cells, the derivative at two pixels a cycle, how to rebuild each view, and how a parent times the block.
- `doc/design_review.rst`: the review findings, their fixes and the runs that cover them.
- `doc/verification.rst`: the bench runs, the SRAM access counts, the surviving mutants and the known weaknesses of the tests.
- `doc/release.rst`: what releases 1.4, 1.3, 1.2, 1.1 and 1.0 contain, their figures and their known limitations.
- `eco/`: the patches of the metal-only change and each grade's plan of it.
- `runs/`: the run table (`runs.csv`), the recorded sign-off figures (`signoff.csv`) and a record of each run that decided something.
- `tools/README.rst`: the tools that run each step, with their versions.

## Usage

The project needs the machine's `signoff` command, which is its sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD, KLayout, Yosys, Python 3 with pytest, and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the bench with coverage and mutants through the sign-off command, the lock, design and bench checks of the 1.2 GHz grade, of both changes and of the derivative (on the changed copy), the flow through global placement with its checks and the equivalence proof, and the early sign-off run on the placed design |
| `make synth`, `make floorplan`, `make place` | the flow stages to global placement, each saving a database under `build/flow/` |
| `make signoff` | the flow from a clean checkout to GDS, the views, the whole sign-off run, and the project's own checks; on a grade, then the same for its metal-only change |
| `make eco-source` | the changed copy of the RTL, model and case generator under `build/eco1_source/`, and the case `tests/cases/protocol_eco1` |
| `make tap-proof GRADE=hoodoo_rmd_eco1` | the proof of the change's tapped nets on the tape-out netlist |
| `make eco-wiring`, `make eco-spares`, `make eco-timing` (with an `_eco1` grade) | the nets that the change moved, the spares it used, and the slack of its nets and the counter before and after |
| `make eco-picture` (with an `_eco1` grade) | the picture of the change's wiring, `doc/<layout>_layout.png` |
| `make views`, `make update-views` | the hand-off views under `build/flow/views/` (GDS, abstract LEF, SS, TT and FF timing models, netlist, SPEF, the port nets as a parent's SPEF, SDC of both modes), and the copy of the committed ones |
| `make unit-area` | cells, registers and area of the synthesised netlist by unit |
| `make place-classes`, `make signoff-classes` | the worst setup path of each path class in `func` at SS, on the placed database and on the last sign-off layout |
| `make timing-classes` | the failing endpoints of the last sign-off layout by unit and path class, and the worst paths broken down into cells, wires, skew and derate |
| `make hold-report` | the hold endpoints and hold buffers by endpoint class after the tree, after repair and after routing |
| `make scan-enable-report` | the worst `scan_en` paths in `scan_shift`, setup at SS and hold at FF, on the last sign-off layout |
| `make sram-report` | each SRAM's worst read, input and clock-gate enable paths, setup at SS and hold at FF, with its clock pin's arrival and slew, on the last sign-off layout |
| `make parent-timing` | the views timed flat in a test parent, from the routed netlist and SPEF (with the port nets joined and not) and by the SS and FF models, both modes, setup at SS and hold at FF, every endpoint beside the last sign-off run (`build/.../flow/parent/report.txt`) |
| `make spare-report` | the spare cells of the final DEF by group, kind and place |
| `make own-checks` | the project's sign-off scripts: guided lanes of the synthesised netlist, scan shift simulation, four-state simulation after reset, SLVT share, outline, utilisation and pin sides, sliced registers, clock gating, SRAM clock gates |
| `make bench-other`, `make synth-other` | the bench and synthesis at the other value of the sizing parameter |
| `make mutant-proofs` | the equivalence proofs of the mutants that no port test can see (about 13 minutes, outside CI) |

Every target takes `GRADE=hoodoo_rmd_1200` for the 1.2 GHz grade, `GRADE=hoodoo_rmd_eco1` or `GRADE=hoodoo_rmd_1200_eco1` for a change, and `GRADE=hoodoo_rmd_x2` for the derivative. `build/` may be a link to a cache folder. All results are rebuilt from committed files.
