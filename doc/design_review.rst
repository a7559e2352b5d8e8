Hoodoo-RMD design review
========================

The plan was reviewed before design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below comes with the concrete case that breaks the plan, and the plan and the specification were changed where a fix is listed. A second review of the plan later added the cases S1 to S4, and bring-up of the RTL added F1. The change to one pixel a cycle was reviewed once more in the same way, which added R12 to R14 and the row for the sizing change itself. Before release the signed-off layout was read once more, without a new run, against its constraints, flow scripts, pictures, worst paths and notes, which added V1 to V3. The plan to gate each SRAM's clock by its accesses, for release 1.1, was reviewed by one reviewer given the requirements, the plan and the released design, which added P1 to P5. The plan of the derivative at two pixels a cycle in an outline of its own was reviewed in the same way, given the requirements, the plan, the released project and the locked limits, which added X1 to X4. Before release 1.4 the signed-off derivative was read once more, without a new run, which added H1, and the flat timing that H1 asks for found H2 to H4. The plan of a compact layout of the 1.125 GHz block, for release 1.5, was reviewed by one reviewer given the requirements, the plan, the released project and the locked limits, which added C1 to C3. The plan of an all-layer functional change on both grades' release-1.3 layouts, which adds a signature of each stripe's output for release 1.6, was reviewed by two reviewers, each given the requirements, the plan, the released project and the lock, which added D1 to D6. The plan to make that change again at its causes, for release 1.7, was reviewed by one reviewer given the requirements, the plan, the released project and the lock, which added W1 to W5. The latency mend, with the output FIFO's backlog rule, the back end's own advance and whole layout runs of every configuration, was reviewed twice, each time by one reviewer given the requirements, the plan and the change, which added L1 to L4. The last column names the test or run that covers each row. A row whose run has not been made yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - ``out_ready`` registered at the port. Word A is valid in cycle *t* and ``out_ready`` drops in that cycle. A flop must choose at the edge before it sees the drop, so A is lost, sent twice, or every word waits a cycle and the rate halves.
     - ``out_ready`` drives the output register's load enable and the FIFO pop through one gate level. ``out_valid`` and ``out_data`` stay on flops.
     - Bench run ``test=backpressure`` (single-cycle and random ``out_ready`` drops, exact order). The ``out_ready`` paths in ``func`` have 241.6 ps of setup slack at SS and 20.4 ps of hold slack at FF in sign-off run 003.
   * - R2
     - high
     - A header or configuration word arrives inside a stripe. Holding it until the stripe's last output word leaves deadlocks, because that word needs the pixels queued behind it.
     - Such a word cuts the stripe. A partly received row is filled with zeros, the missing rows are outside the stripe, the status word carries the cut flag and the word is then handled.
     - Bench run ``test=protocol`` (cuts at a row boundary, at the first, a middle and the last pair, register and table words inside a stripe, then the next stripe bit-exact).
   * - R3
     - high
     - A stripe-end flush that holds ``in_ready`` low for three rows takes about 1,620 cycles against 16 allowed between rows, and a 1,024 by 16 stripe reads about 1,630 pixels per thousand cycles.
     - The last three output rows of a stripe are rebuilt in the next stripe's first three row slots, which produce no output of their own. Each slot carries the settings of every row it serves. Only table words wait for the flush.
     - Bench run ``test=workload`` (back-to-back stripes of different widths, ``pixels_per_kcycle`` at least 984 at one pixel a cycle and 1,939 at two, every row on both sides of each boundary bit-exact).
   * - R4
     - medium
     - Using the whole 16-cycle row gap leaves 0.02% margin on the throughput goal.
     - At most 4 beats between rows, which the lookahead reads need (8 cycles at one pixel a cycle).
     - ``pixels_per_kcycle`` of ``test=workload`` (987 against 984 at commit 94e0102) and its assertion that ``in_ready`` is never low for more than 9 cycles while rows arrive (4 at two pixels a cycle).
   * - R5
     - medium
     - At the last pair of a row the pad beats of the white lane and the guided window add three cycles, so a 36-cycle plan becomes 39 against 40.
     - Pad and alignment beats are counted in the budget. The NT0 lookup is issued from the stored centre row ahead of the live sample. The budget is 34 cycles in mid-row and 38 at a row end.
     - ``max_latency_cycles`` of ``test=workload`` over every pixel of rows 0 to *H* - 4, including the last pairs of odd and even rows (at most 40).
   * - R6
     - medium
     - ``rst_n`` falls in mid-traffic. A port flop cleared at the same edge as the logic lets a word in during the first cycle of reset, and it is lost. Registers behind a closed clock gate never see a synchronous reset.
     - One more register after the synchroniser. The logic takes the delayed copy and the port flops are held by both copies, so the ports close a cycle before the logic resets and open a cycle after. Every clock gate in front of a register with a synchronous reset is forced on while the reset is asserted.
     - Bench runs ``test=reset_input`` and ``test=reset_output`` (reset alone in mid-traffic on each stream, a transfer offered in the first cycle after reset). The project's four-state simulation of ``in_ready`` and ``out_valid`` after reset, on the RTL and the routed netlist.
   * - R7
     - medium
     - ``PIXELS_PER_CYCLE`` = 1 gives 984 pixels per thousand cycles against a locked 1,939.
     - The locked goal follows the parameter. With ``PIXELS_PER_CYCLE`` at 1 it is 984.
     - Trial synthesis in run 007: 43,270 cells at 1 and 61,253 at 2 from the same RTL, against 66,578 at the first synthesis and 62,417 at the first freeze. The value is 1. ``pixels_per_kcycle`` of ``test=workload``.
   * - R8
     - medium
     - The IR drop was judged at the typical corner (0.70 V) while all targets are at SS (0.63 V), where the SRAM share of the drop reads about 1.23 times higher.
     - ``[power] corner = "SS"`` in the locked limits.
     - Sign-off ``power`` and ``ir`` checks at SS: 2.00% (12.6 mV) in run 003.
   * - R9
     - medium
     - The limits added 3 mW to each SRAM on top of the 1.345 pJ per clock edge that its Liberty already gives, so each SRAM counted about 6.4 mW.
     - No extra macro power. The workload clocks each SRAM in every cycle, and the Liberty alone gives the stated 3 mW.
     - Sign-off ``power`` figures: ``macro_power_mw`` 25.4 mW for the eight SRAMs in run 003.
   * - R10
     - medium
     - The locked port driver was an RVT cell while the design loads only LVT and SLVT libraries, so the driving cell would match nothing.
     - The driver is ``BUFx4_ASAP7_75t_L``.
     - Sign-off ``sdc`` in both modes, in the ``--early`` run in CI and in run 003.
   * - R11
     - medium
     - ``cells = 96000`` lets synthesis reach 144,000 cells, far above the 48,000 estimate.
     - Not changed. The figure is a ceiling on synthesis at twice the estimate, and the planned size is held by ``PIXELS_PER_CYCLE`` and, from RTL freeze, by the outline.
     - 66,578 cells at the first synthesis (run 001) and 62,417 after the datapath was reworked, both at two pixels a cycle. 43,270 at one pixel a cycle (run 007), against 48,000.
   * - S1
     - high
     - NT0 is read in every beat. Sample A's entry sits in the capture register, B's at the macro output, and the pipeline stalls. The capture, which a stall never blocks, replaces A with B, so A is filtered with B's sigma. Neighboring samples often share a bin, so smooth images and flat tables hide it.
     - A hold register behind each table capture register keeps the unused word in the first stalled cycle, and the consumer takes it first. Row buffers are read at most every other beat, which the capture register alone covers.
     - Bench run ``test=input_gaps`` (random input gaps and one-cycle stalls, a different sigma in each bin, varied images).
   * - S2
     - medium
     - Stripe A ends, a register word changes a shift and B's header follows at once. A's last rows are finished during B's first slots. If slots carry only tags, widths and phases, those rows take B's shift, and with a pause before B they take A's, so the result depends on timing.
     - The descriptor of each slot carries all the settings of its stripe, shifts included, and each unit takes the settings of the row it works on.
     - Bench run ``test=edges`` (back-to-back stripes with different shifts, every row bit-exact).
   * - S3
     - medium
     - Stripe A's last pixel is followed at once by the header of a stripe whose pixels come only after vertical blanking. A's last rows wait for B's pixels, and a controller that waits for A's status word before starting B deadlocks.
     - When no pixel word arrives within 16 cycles of a slot's end while rows remain, the next slot runs empty, also after a header.
     - Bench run ``test=early_header`` (a long pause after B's header, during which A's rows and status word must arrive).
   * - S4
     - medium
     - A 1,024 by 100 stripe is cut by a header after 200 pixels of row 50. The plan did not say whether row 50 counts, and its raw buffer still holds row 48 beyond column 200.
     - The cut row is filled to full width with zero pixels, counts as received, and the stripe then closes, so 51 rows are sent.
     - Bench run ``test=protocol`` (cuts at the first, a middle and the last pair of a row).
   * - F1
     - low
     - A 1,024-wide stripe is followed by a 64-wide one. A row slot runs over the widest row it serves, so the narrow stripe's first three slots still last 516 beats, and ``in_ready`` is low for about 480 cycles in each. The interface note had promised at most 4 cycles between rows across any stripe change.
     - No change to the design, because the requirements bind the row time of 1,024-pixel rows and the plan fixes the slot rule. The interface note now states the longer slots after a change to a narrower stripe.
     - Bench run ``test=narrowing``, held to the rule as now stated.
   * - R12
     - high
     - Row end at one pixel a cycle. The last word of a 1,024-wide row completes the windows of the last three pairs at once, and the one guided lane takes them a pixel a cycle, so the last word leaves 41 to 43 cycles after that input word, against 40. A drain of four cycles also has room for only two of those pairs before the next row's pairs.
     - The row end is budgeted as the mid-row depth plus 2 (*K* - 1) cycles for the *K* = 3 pairs, and the depth is cut until that is at most 38: the white lane to 10 cycles, the guided lane to 14, the output FIFO passed when empty, and the skid holding no word across a row gap. The drain beats last two cycles each, the rate of the one lane.
     - ``max_latency_cycles`` of ``test=workload``, with the row-end and mid-row maxima printed beside it, over widths of 8, 512 and 1,024 and the last pairs of odd and even rows: 38 at a row end and 34 in mid-row at commit 94e0102, against 40.
   * - R13
     - medium
     - A stripe's last three rows are rebuilt during the next stripe's first slots, so a strength set before the next header reaches them if a slot carries only tag, width and phases.
     - Already handled (S2). The descriptor of each slot carries all the settings of its stripe, and the rework to one pixel a cycle keeps the descriptors as they were.
     - Bench run ``test=edges`` (back-to-back stripes with different settings), passing at both values of the parameter.
   * - R14
     - low
     - Stripes of height 1 or 2 between stripes of other widths (512 wide, then 1,024 by 2, then 512). One slot serves rows of three stripes, and a slot that ran over the widths of its input and output rows alone would filter the short stripe's white row over 512 columns and leave the rest of its combined row stale.
     - The slot runs over the widest of all rows it receives, filters or rebuilds, as the specification states (Row slots).
     - Bench run ``test=narrowing``: 512, then 1,024 by 2, then 512, and 512, then 1,024 by 1, then 512, every row bit-exact, at both values.
   * - Z1
     - medium
     - The sizing change itself. ``PIXELS_PER_CYCLE`` was declared and used by no module, so the sizing rule set nothing. At one pixel a cycle the even and odd pixels of a pair leave the lane a cycle apart, and a stall, an ``out_ready`` drop or a reset can fall between them, while the packer holds half a word.
     - The parameter selects the lane count, the slot count, the stream cadence and the beat phases. The packer joins the two pixels and pushes a word only with the odd one, a stall freezes the phase with the rest of the pipeline, and a reset clears the half word with the pipeline.
     - All twelve bench runs at both values (``make bench-other`` for 2). ``test=backpressure`` sweeps single-cycle ``out_ready`` drops over every offset of a pair, and ``test=reset_input`` asserts the reset at four consecutive offsets. The bench fails a run that accepts or sends words in consecutive cycles at one pixel a cycle.
   * - V1
     - high
     - ``scan_en`` was held by case analysis in both modes, 0 in ``func`` and 1 in ``scan_shift``, so its buffer tree to about 8,100 scan enables and 73 clock-gate test enables was timed in neither. A tree that repair left slow would go unseen, and in the last shift cycle before a capture the flops whose scan enable had not yet fallen would capture their scan input.
     - ``scan_shift`` has no case analysis on ``scan_en``. It is timed from its port, with its 1,000 ps budget, to every scan enable and test enable at the 5 ns shift clock, so both legs of every scan multiplexer are timed. ``func`` keeps it at 0. The reset crossing is listed in both modes, since ``scan_shift`` now searches the functional paths too.
     - Sign-off ``slack`` in ``scan_shift`` at every corner, and ``make scan-enable-report`` on the same layout for the worst ``scan_en`` paths (runs 013 and 014).
   * - V2
     - medium
     - Survivor 2 of the mutant check (``in_range`` stuck at 1 in the combined row read) reads every combined row SRAM on every even beat outside the row, and no test saw it. The block's power rests on a read schedule that nothing checked.
     - The specification gives the reads and writes of each SRAM per row slot and per table word (Memory accesses). The bench's model of the macro counts the enables at its pins, and every run compares the counts with the rules for what it sent.
     - All twelve bench runs with the counts, at both values of the sizing parameter, and the mutant check, which catches survivor 2 (runs 013 and 014).
   * - V3
     - medium
     - The layout had no spare cells, so a functional fix after tape-out could only be made by a new base-layer layout.
     - 315 spare cells in 15 groups along the data flow (decoder, white lane, guided lane, packer), each group with inverters, buffers, NAND, NOR, AOI, OAI and a flop, inputs tied low, kept through repair, and placed by a script after global placement. The integration notes list them and how a metal-only change uses them.
     - The sign-off run of the release layout and ``make spare-report`` on its final DEF, with the count and map in the record of run 013.
   * - P1
     - high
     - The clock gate wrapper's ICGx1 drives the 25 fF SRAM clock pin alone, with about 270 ps of rising slew and 130 ps of delay at SS, over the 60 ps clock slew limit and the SRAM Liberty's 227 ps maximum transition, on all eight macros.
     - The RTL keeps ICGx1, which the testbench models. The tree stage swaps each SRAM gate to ICGx8DC and places it at the SRAM clock pin.
     - Sign-off ``clocks`` and ``electrical`` on the 1.1 layout, and ``make sram-report``: 33 ps of slew at every SRAM clock pin at SS (run 016).
   * - P2
     - high
     - Raising the gate up the tree to keep the SRAM inputs' hold moves the enable's setup check to the gate's enable pin, which loses the gate's delay at SS. The 1.0 tap moves had already found these paths tight on NT1 and C0 to C3, and the repair stage judged a move only on the SRAM's own pins.
     - The gate's clock pin takes the SRAM clock pin's place in the 1.0 tree, behind the same BUFx16f, so the SRAM clock comes later by the gate's delay, which the read paths (over 590 ps of setup) can spare. The repair stage moves the gate with its SRAM and takes back a move that drops the gate's enable setup, the SRAM inputs' setup or the outputs' hold under its margins.
     - The worst SRAM read, input and enable paths at SS and FF before (run 015) and after (run 016), and sign-off ``slack``.
   * - P3
     - high
     - The sign-off computes IR at the workload's power, and ``power.macro_mw`` adds to each SRAM's own power and to ``power_mw`` alike. With gated clocks the workload gives each SRAM about 1.1 mW, below the IR target's condition of 3 mW at full rate, and no one figure then gives both.
     - The sign-off configuration adds 3 mW to each SRAM, so that IR is judged above the condition, and a goal of the project's own, on ``power_mw - 24``, holds the workload's power to 33 mW.
     - Sign-off ``ir`` and ``goals`` on the 1.1 layout (runs 016 and 017).
   * - P4
     - medium
     - The 1.0 tree stage disconnected every macro clock pin and reconnected it through a new buffer to a register leaf net, which would bypass the new gates and leave the SRAMs clocked in every cycle. The repair stage asked the clock net's driver for pin ``A``, which a clock gate lacks.
     - The tree stage takes each SRAM's gate, not the SRAM, off the root and hangs the gate's clock pin on the tree. The repair stage finds the gate first and moves the buffer in front of it. A project check on the routed netlist (``make sram-gates``) follows every SRAM clock pin back to its own wrapper's gate.
     - ``make sram-gates`` on the 1.1 layout, its test with a netlist that bypasses one gate and shares another, the sign-off fault ``sram_gate_bypassed`` on the routed netlist, and ``macro_power_mw`` (runs 016 and 017).
   * - P5
     - medium
     - The bench's macro model drives unknown read data after a clock edge without ``ce_in``. Behind the gate no such edge comes and the macro holds its last word, so a capture that waits a cycle too long reads a valid stale word and passes. The testbench is locked for this change.
     - ``rmd_read_capture`` asserts that every capture loads in the cycle after its read. A copy whose captures load a cycle late passes all twelve bench runs without the assertion and fails the workload run with it.
     - The sign-off fault ``late_capture``, and the mutant check on the 1.1 RTL against 1.0's scores (run 016).
   * - G1
     - high
     - The bench runs its clock at the first clock of ``design.json`` (0.889 ns), and the power check runs the workload at the SDC's period within 1%. With an 833 ps SDC the 1.2 GHz grade's power check fails, and its IR and power goal rest on 1.125 GHz activity. Setting ``design.json`` to 0.833 moves the failure to the 1.125 GHz grade. A copied ``sram_gate_bypassed`` fault damages ``build/flow/6_final.v``, which a clean build of the grade does not have.
     - The grade has its own design description (``designs/hoodoo_rmd_1200.json``, 0.833 ns) and configuration. Both SDCs take the period from ``CLOCK_PERIOD_PS``, which make derives from the grade's design description and each configuration gives as a mode variable. The grade's faults and project checks run on its own build folder (``build/hoodoo_rmd_1200``).
     - Sign-off ``power``, ``faults`` and ``bench`` of ``hoodoo_rmd_1200`` (run 019), and the grade's lock, design and bench checks in CI.
   * - G2
     - medium
     - ``make update-views`` wrote the LEF, the SS and FF models and the pin table under fixed names. An update for the 1.2 GHz grade changes the SS model's ``minimum_period`` by about 3%, beyond the 1% that ``rebuilt`` allows, so the 1.125 GHz grade would fail ``rebuilt`` and main would no longer rebuild release 1.1.
     - Each grade's views carry the grade's name in their files and Liberty libraries (``hoodoo_rmd_1200_ss`` and so on), and each configuration's ``[[rebuilt]]`` entries compare its own. The cell stays ``hoodoo_rmd``. Both grades compare their pin table with the one committed, since the pins are the same.
     - Sign-off ``rebuilt`` of both configurations in the release run (run 020).
   * - G3
     - high
     - The port budgets count from the block's mean register arrival, and the parent balances its port registers to it. A grade whose tree is 33 ps shorter gives the input stream an effective input delay of 363 ps against 330 ps if the parent keeps 1.1's balance. The tree's depth also returns only about 3 ps of setup, since the derates act on the unshared part alone.
     - The integration notes give each grade's register arrivals and the models' clock tree paths, and say that the parent balances against the grade it uses. The tree's depth is not a setup lever in the grade's plan. The 1.2 GHz layout's tree came out 36.6 ps shorter at SS (mean arrival 217.7 ps against 254.3 ps).
     - The integration notes ("Clock") and each grade's models' ``min_clock_tree_path`` and ``max_clock_tree_path`` (runs 016 and 019).
   * - G4
     - medium
     - The 1.1 SS model states a ``minimum_period`` of 870.3 ps where sign-off measured 858.6 ps, and the SRAM paths reach the parent only through that figure. A grade closed at 0 ps would hand over a model of about 845 ps, which fails a parent clocked at 833 ps.
     - The models were timed on the router's own extraction, which reads about 16% more wire capacitance than sign-off's. They are now timed on OpenROAD's extraction of the final DEF, which equals sign-off's net for net. The rebuilt 1.1 SS model states 858.9 ps, the 1.2 GHz one 815.9 ps.
     - The committed SS models of both grades and the records of runs 018 and 019.
   * - G5
     - medium
     - The row end is at 38 of 40 cycles. A retime that adds a stage in each of the guided weight multiply, the guided reciprocal step and one white-lane multiply takes the row end to 41 cycles.
     - No RTL change was needed: the grade closed with the layout levers alone, on the 1.1 RTL. Any later retime may add at most two cycles on the row-end path, and moves logic across existing stage boundaries first.
     - ``bench_max_row_end_latency_cycles`` of the workload run, 38 in both grades (runs 019 and 020).
   * - E1
     - high
     - The locked bench reads ``tests/cases/NAME/`` from the project's root. The metal-only change's configuration would run the changed RTL against the locked ``protocol`` case, whose two words to addresses 9 and 15 make its last status word read 40040003 against the expected 40040001, so bench, gate-level runs, coverage and mutants all fail. The design description already holds twelve runs, the bench's maximum.
     - Make applies the patches in ``eco/`` to a copy under ``build/eco1_source/`` and writes the changed case as ``tests/cases/protocol_eco1``, untracked, beside the locked ones, after checking that the other eleven runs still match them. The change's design descriptions run ``protocol_eco1`` in place of ``protocol``, and the directed sequences join that case. The copy is a prerequisite of every target that runs a configuration of the change, CI's included.
     - Sign-off ``bench``, ``gatesim``, ``coverage`` and ``mutants`` of both configurations of the change (runs 021 and 022), and their lock, design and bench checks in CI. The locked ``protocol`` case fails on the changed RTL at exactly that word.
   * - E2
     - high
     - The router moves neighbouring wires and clock trunks during an ECO whatever their wire type, and ``[frozen]`` ``clock_tree`` compares only the tree's cells, places and sinks. Hold at FF has 5.6 and 5.4 ps, the locked goal on added cells forbids hold buffers, and a moved trunk changes the insertion delay that the parent balances against.
     - The changed nets are routed in a scratch session from the DEF in which every other net is special wiring, and only their wiring is spliced into the tape-out DEF (``flow/eco_route.py``, ``flow/eco_edit.py``). ``tests/check_eco_wiring.py`` compares the two DEFs net by net and fails on a changed clock net or an unlisted net. It failed on a copy of the patched DEF with one more net moved, and on one with a clock leaf net moved.
     - The wiring check on both changed layouts, sign-off ``slack`` at FF and ``frozen`` (runs 021 and 022), and the clock tree paths of the changed views against the tape-out's.
   * - E3
     - medium
     - ``register_take`` and ``drop`` are RTL names, and synthesis keeps only register names. Without a net that carries the increment condition ahead of the saturation, the patch becomes a copied cone of several tens of gates against the decoder's 42 spares, and an OR after the saturation term wraps a count of 255 to 0. The two grades' decoder groups also sit at different places.
     - Each grade's plan (``eco/*.json``) names the nets of its tape-out netlist that carry the register word taken, the address bits 27 to 24 and the complement of ``drop``, ahead of the saturation. ``tests/prove_taps.py`` proves each equal to its RTL signal over the same registers and ports before the layout is touched. Each patch then takes four or five spares of decoder group 0.
     - The proof of the tapped nets in both grades, sign-off ``equiv`` and ``rtl`` of both configurations, and the directed sequence at a count of 255 in ``protocol_eco1``.
   * - E4
     - medium
     - The address term depends on bit 1 only at address 6. With cases at addresses 4, 5, 9 and 15 alone, an RTL term without bit 1 passes every case, and ``equiv`` and ``rtl`` then prove the metal fix equal to that wrong RTL.
     - The directed sequences in ``protocol_eco1`` write every address from 0 to 15 and check each count, address 6 first.
     - The sign-off fault ``address_term_without_bit_1`` of both configurations, which fails the bench at address 6 (runs 021 and 022). No mutant of those runs fell on the new term: the draw, made from each expression's text, took the drop condition's other terms only, so the mutants do not cover it.
   * - X1
     - high
     - The value 2 reached only the sign-off command, through the design description. Synthesis took the define from an environment variable that only the size comparison set, the bench build passed none, and the four-state and clock-gating checks elaborated without it. ``make signoff GRADE=hoodoo_rmd_x2`` would have laid out the one-lane design (about 43,300 cells), sized the outline from it, and failed ``rtl`` against the two-lane RTL.
     - Make reads the defines from the design description and passes them to synthesis, the equivalence reference, Verilator, the simulator of the project checks and the Yosys elaboration of the clock-gating check, and the derivative's faults name its own configuration. ``tests/check_lanes.py`` fails unless the synthesised netlist holds the registers of as many guided lanes as the defines ask for. It failed on the one-lane netlist (8,138 registers, lane 0 only) and passed on the derivative's (10,491 registers, lanes 0 and 1).
     - The lane check on both netlists (run 025), the derivative's sign-off ``rtl``, ``equiv`` and ``size`` (run 027), and the lane check among the project checks of every configuration.
   * - X2
     - high
     - The Makefile took every configuration whose name does not end in ``_eco1`` for a tape-out grade, so ``make signoff GRADE=hoodoo_rmd_x2`` would have gone on to a configuration ``hoodoo_rmd_x2_eco1`` that does not exist, and on a clean checkout the changed copy and ``protocol_eco1`` would not have been made. CI left the derivative out.
     - Two properties in make: whether a configuration runs on the changed copy, read from its design description, and whether it is the change of a tape-out layout, which only ``hoodoo_rmd_eco1`` and ``hoodoo_rmd_1200_eco1`` are. Only the two tape-out grades go on to their change, and every configuration on the changed copy makes it and its case first. CI runs the derivative's lock, design and bench checks with the other configurations.
     - ``make signoff GRADE=hoodoo_rmd_x2`` from a clean clone (run 029), and CI (run 029).
   * - X3
     - medium
     - The locked bench holds two pixels a cycle to 36 cycles in mid-row and 35 at a row end, the figures of the RTL before the SRAM gating of release 1.1 and the rule of release 1.3. A retime that adds one stage at two pixels a cycle meets the requirement of 40 cycles but fails the locked bench.
     - No cycle is added at two pixels a cycle, so timing is closed with layout levers and by moving logic across existing stage boundaries. All twelve bench runs were made at two pixels a cycle on the changed copy and recorded before the outline was fixed: 36 cycles in mid-row and 35 at a row end. The derivative closed on the first layout with no RTL change.
     - The recorded bench run at two pixels a cycle (run 024), and the derivative's sign-off ``bench`` and ``gatesim`` (run 027).
   * - X4
     - medium
     - The views step copied every configuration's pin table to one committed file, which all four released configurations compare through ``rebuilt``. The derivative's pins sit elsewhere on a larger die, so renewing its views would have failed ``rebuilt`` on the four released layouts, or on the derivative if the file were left alone.
     - Each configuration's ``rebuilt`` entry names its pin table, and ``make update-views`` copies the new table to the file that the configuration compares. The four released configurations keep ``doc/integration_pins.rst`` and the derivative has ``doc/integration_pins_x2.rst``.
     - ``rebuilt`` in the derivative's sign-off (run 027), and in the release runs of all five configurations from one checkout (run 031).
   * - H1
     - medium
     - The notes of the derivative's sign-off said that a parent's flat timing can read hold 4 to 6 ps worse than the block's own sign-off, while hold at FF is +5.2 ps (+5.6 ps in the base). No run supported or refuted it, and the views had never been timed as the integration notes tell a parent to time them. If it held, a parent's flat sign-off of the derivative would fail hold at FF.
     - ``make parent-timing`` times a test parent that holds only the block's instance flat from the routed netlist and SPEF and by the SS and FF models, in both modes, setup at SS and hold at FF, and sets every endpoint beside the block's sign-off. Between registers the flat figures equal sign-off's within 0.22 ps, and hold at FF stays +5.2 ps and +5.6 ps, so the derivative keeps its routed hold margin and its layout. The statement is replaced by the measured figures in the integration notes ("Timing the block in a parent").
     - The flat-timing run of ``hoodoo_rmd_x2`` and ``hoodoo_rmd_eco1`` (run 030), and the release run (run 031).
   * - H2
     - medium
     - ``read_spef -path`` annotates only nets that lie wholly inside the instance, so a parent that reads the SPEF as the integration notes said loses the 95 port nets' wires. The port paths then read up to 48.0 ps of setup too kind and up to 24.1 ps of hold too harsh, on ``scan_en`` and ``rst_n`` above all, and ``clk`` loses 5.8 fF of wire to its root buffer.
     - ``make views`` also writes the port nets as nets of the parent (``flow/port_nets_spef.py``), and the integration notes tell the parent to join them to its own nets at the block's pins. Read so, every endpoint of the test parent is within 1 ps of sign-off but for the clock source (H4).
     - The stitched way of timing in run 030.
   * - H3
     - medium
     - The integration notes said that the models' arcs carry the block's derates and that a parent should leave the block's instance out of its own. Only the setup and hold arcs carry them, and the clock-to-output arcs are nominal, so a parent that followed the notes read the derivative's outputs 10 to 21 ps too kind, in setup at SS and hold at FF.
     - The notes now tell the parent to derate the instance's cell delays as every cell's, which leaves the check arcs alone. With that the models give every port path within 0.6 ps of the flat parent, but for ``out_ready`` at SS in the derivative, where the model is 5.2 ps harsher.
     - The model way of timing in run 030, before and after the change of the parent's derates.
   * - H4
     - low
     - The block's constraints drive ``clk`` through the port driver, while a parent drives it with its own tree. The timer removes no common path pessimism between the register that the port budgets count from and the capturing register, so the input paths move with the shared top of the tree, and the bound on ``rst_n`` with the whole clock arrival.
     - The integration notes give the size of the move with an ideal edge at the pin (up to 3.7 ps on input paths at SS, 21.5 ps and 23.0 ps on the ``rst_n`` bound, all better than at sign-off) and that the parent's own driver takes the place of the block's.
     - The driven way of timing in run 030.
   * - C1
     - high
     - The channel floors are a fixed 90.6 um (halos and 33 slice columns of 1.566 um), so at 65% the width left for logic between the SRAMs falls by a third, not by the 16% of the die. At the base's register shares the guided lane's home region falls from about 4,840 to 3,270 um2, from 89% to over 130% fill, while the average of 58% hides it. The derivative had already left 14 gcell edges over capacity beside C1 with more room.
     - The compact's channels are sized from each unit's cell area after scan (``make unit-area``), first by share of that area and then for even fill of the home regions (``channel_weights`` in ``flow/layouts.json``), and its placement density is 0.70. ``make unit-fill`` reports each unit's home-region fill and median place, and the global-route congestion at C1 and C2 is read before detailed routing. The guided lane's home is 85% full in the taken floorplan, and placed setup at SS came within 0.5% of the period. Global route still left 18 edges one track over adjusted capacity at C1's east corner, where the C0 and C1 window slices' traffic crosses C1 on M6. Five further ideas did not remove them, and detailed routing ended clean. The released grades leave 22 and 30 such edges at the same corners (run 036). That bar stays open on every layout.
     - The compact's floorplan and placement records with fill by unit and placed setup at SS (run 033), its global-route congestion report (runs 033 and 034), and its sign-off ``slack`` and ``routing`` (run 034).
   * - C2
     - high
     - Only the row count, packer channel and spare groups were settings of a configuration. Channel shares, halo, strap pitches and placement density were shared by every layout, and make checked only the two tape-out grades' DEF hashes (in the ECO stage). A raised guided share would have moved the base's SRAM slots and stopped ``make signoff`` at its ECO's hash check, and a strap pitch or density change would have altered the derivative's and both ECOs' DEFs with nothing failing.
     - The compact's levers (planned utilisation, channel weights and placement density) are keys of its own in ``flow/layouts.json``, with the released values as defaults. The halo, strap pitches and SRAM row were tried but not changed, so they stay shared. ``make signoff`` compares every released layout's final DEF with its MD5 in ``flow/released.json`` (``make released-def``), and a changed DEF fails that comparison for each of the five (``tests/test_released_defs.py``).
     - A clean-clone rebuild of the five released layouts with their hashes compared after the last change to a shared script (run 035), and the release run (run 036).
   * - C3
     - medium
     - A utilisation target looked up by configuration name finds no entry for ``hoodoo_rmd_eco1`` or ``hoodoo_rmd_1200_eco1``, whose checks read the tape-out's plan, so their final-layout checks could not run. The floorplan check and its test also held the constant 54%.
     - ``flow/floorplan.py`` writes the configuration's planned utilisation into its plan, and both floorplan checks read it from there, so each change inherits its tape-out's 54%. A plan without the figure fails the check.
     - The checks' unit cases at 54% and 65%, each failing on the other (``tests/test_check_floorplan.py``), and ``make own-checks`` on both changes (runs 035 and 036) and on the compact layout (run 034).
   * - D1
     - high
     - Carried with the stripe's other settings, the signature bit would ride the decoder's descriptors, the combined-row slot queue, four centre-field stages and the guided tag, about 30 flops in the pixel pipeline. Widening the tag from 11 to 12 bits renames 143 flops of ``u_guided.u_tag`` and shifts 96 centre-field bits, so a copy by register name would put new cones on the wrong flops.
     - The bit stays out of the pixel pipeline. The decoder queues one bit for each closed stripe awaiting its status word, beside ``outstanding_q``, and the queue's head reaches the packer on one wire. The 30 new flops are all in the decoder and the packer. The logic edit fails if a register of 1.3 is missing, renamed or on another clock gate.
     - The trial synthesis (run 037: no register of 1.3 missing, renamed or moved to another gate), the logic edit's proof against the changed RTL, and sign-off ``frozen`` (``placement`` and ``clock_tree`` with only the listed cells excepted) and ``equiv`` of both changes (runs 038, 039 and 041, and the release run 042).
   * - D2
     - high
     - At one pixel a cycle with ``out_ready`` high every pixel word bypasses the FIFO, so a CRC stepped by FIFO writes would depend on ``out_ready``. No packer gate fires on a pixel push, and the FIFO entry gates' enables change with the new push, so copying only register D cones would leave them at 1.3's logic and the signature word would never be written.
     - The CRC steps on every pixel push behind one new ``rmd_clock_gate`` (``u_packer.u_crc_gate``), which the ``clock_tree`` except lists and the clock-gating check counts from the RTL. The logic edit takes every point whose function changed, clock-gate enables included: the four FIFO entry gates and the output gate.
     - ``protocol_eco2`` with ``out_ready`` high and low, the logic edit's list of changed points, ``equiv`` and the clock-gating check of both changes (runs 038, 039 and 041, and the release run 042).
   * - D3
     - medium
     - With pushes on ``advance`` and almost-full at 3 of 4, at most three words are held when a push lands, so the status and signature words fit with ``out_ready`` low at the threshold of 1.3. A planted fault written as "the threshold of 1.3" would pass every bench run, and a mark of 2 would stall every signed stripe's end by a cycle.
     - The signature word is pushed on ``advance``, the FIFO keeps depth 4 and mark 3, and the specification gives the count. The planted fault pushes the signature word without ``advance``.
     - The fault ``signature_push_without_advance``, which fails ``protocol_eco2`` at word 4,734 (verification notes), in both changes' sign-off ``faults``.
   * - D4
     - medium
     - The status word is taken, the signature word waits in the output register with ``out_ready`` low, and ``rst_n`` falls. The neighbour then holds a status word with no signature word, which the plan's rule said could not happen.
     - The specification and the interface note state that a reset can drop the signature word after its status word has left, and ``protocol_eco2`` resets at that point. The locked bench holds ``out_ready`` high during reset, so the word in the output register is taken in the reset's first cycle there, and the drop itself is shown by two other resets of the case (verification notes, "Known weaknesses").
     - ``protocol_eco2``.
   * - D5
     - low
     - The packer sees no start-of-stripe flag, so a reset inside a signed stripe after 100 words would leave them in the CRC for the next signed stripe's signature.
     - The CRC is loaded with all ones by the logic reset as well as at each stripe end, and the case sets the bit on the stripe after each reset. The planted fault leaves the reset out.
     - ``protocol_eco2`` and the fault ``signature_crc_reset`` (word 10,457), in both changes' sign-off ``faults``.
   * - D6
     - low
     - The bench has twelve runs and the three mix cases are locked, so a new random run fails ``design``, and a new draw in the mix generator changes the locked inputs.
     - The random stripes with the bit set are a tail of ``protocol_eco2`` from that case's own generator, with random valid and ready patterns. The eleven other runs are checked against the locked cases before the new case is written.
     - ``make eco2-source`` (the check of the eleven kept runs) and sign-off ``design`` and ``bench`` of both changes, in CI and in runs 038, 039, 041 and 042.
   * - W1
     - high
     - The held nets are given to the router as fixed wiring of a regular net. The router moves a regular net during an ECO whatever its wire type (E2), so held nets move again, or only the changed nets are spliced back with wiring routed beside neighbours that the final DEF lacks.
     - The held nets stay special wiring, the new cells are kept off the sites under held M1 and M2 wiring within M2's end-of-line distances, and the scratch session fails if a held net's wiring changes. The session now routes only the clock nets' branches, since routing every changed net that way left 222 to 303 corner-spacing and end-of-line markers against the held wires.
     - Run 044 (``make eco2-route-fault`` and the three scratch routes of every changed net), ``make eco2-wiring`` on both changes in runs 045 and 046, with the requirement open in ``signoff/pending``.
   * - W2
     - high
     - The tap is chosen by the flops' arrival alone, while the gate's clock pin moves up the tree by 40 to 59 ps and its enable carries the decoder's queue head across the block, losing as much setup.
     - Each tap tried is listed with the flops' arrival at SS and FF and the enable's setup at SS and hold at FF, and only taps that keep the enable's margins are taken. The enable's cone is placed again by wire length with the other new cells, not pinned beside the gate, and the enable keeps +278 ps at 1.125 GHz and +24 ps at 1.2 GHz on the taps taken, in the clock stage's estimate.
     - The clock stage's report ``clock_taps.rpt`` and the routed ``clock.rpt`` (run 044, ``make eco2-report``), and sign-off ``slack`` in run 045.
   * - W3
     - medium
     - The structural keys pass a buffer through, so a cut at equal nets stops above every synthesis buffer, and every equal net includes spare ties, hold-delay outputs and scan hops.
     - Equal start nets are chosen by place and drive, with spare and tie nets, hold outputs, scan hops, the scan enable, clock nets and output ports left out. Synthesis's buffer is copied below a cut whose new loads pass the driver's share, and each reused net's fanout and estimated slew are reported.
     - Run 043 (``report.txt`` of ``make eco2-logic`` and ``make eco2-logic-fault``), and sign-off ``electrical`` in run 045.
   * - W4
     - medium
     - The fallback takes 1.7 only if no figure is worse than 1.6's, while 1.6 reads better than 1.3 at 1.2 GHz because its router moved 39 nets, and two builds of 1.6 differed by 3.1 ps.
     - 1.7 is taken when every 1.3 target holds, the clock targets are met and fewer nets are routed again with the same pins than in 1.6, each figure compared with 1.3's within 3.5 ps.
     - The release notes' table of 1.3, 1.6 and 1.7 (runs 045 and 046).
   * - W5
     - medium
     - The tap net gains a load and every flop below it hangs from it, its pins change so the wiring check passes even if it is routed whole, and the repair may not pad start endpoints that lose hold at FF.
     - The gate takes its clock through a tree buffer placed beside the tap net's nearest pin, whose input is the tap's only new load and which is routed as a branch of the tap net's wiring. Every flop below the tap is compared at SS and FF before and after. The repair touches only the new cells and their nets, so no start endpoint is padded.
     - ``clock.rpt`` of ``make eco2-report`` (run 044: 247 flops and gates below the 1.125 GHz tap moved by +1.1 to +2.0 ps at SS), and sign-off ``slack`` at FF in run 045.
   * - L1
     - high
     - A status word at the FIFO's tail lets the pipeline run during an output stall. The next stripe's first pixel words queue behind it, and when ``out_ready`` rises the backlog rule holds the pipeline until the FIFO is empty, so a row-end word taken in that cycle is valid 44 cycles later.
     - A status or signature word at the tail is let through only while ``out_ready`` is high. The reviewer's stall patterns became the stall sweep.
     - ``make stall-sweep`` at both sizes, in CI (run 047: 4 of 121 cases failed on the first rule, none now).
   * - L2
     - high
     - The plan laid out the layouts of releases 1.3 and 1.6 whole from the changed RTL. Release 1.3 would then no longer be a metal-only change, a chip whose base layers came from a tape-out layout could not take it in metal alone, and the released DEF hashes could no longer be rebuilt.
     - The layouts of release 1.3 stay metal-only changes, made again on the mended tape-out layouts with new plans and checked by their frozen tables. Those of release 1.6 are laid out whole, since nothing requires them to be a change of the 1.3 layouts. The integration notes and the README say that the tape-out layouts' base layers change with the mend, that the 1.3 change without the mend stays at commit ``f7102f5``, and ``flow/released.json`` holds this checkout's DEF hashes while the release notes keep the releases' own.
     - Run 049 (sign-off of the eight layouts, the frozen checks of both 1.3 changes and the DEF hashes).
   * - L3
     - medium
     - The specification and the interface note still described a pipeline that advances as a whole, a white window that waits for the next pair, and a bound missed when the source pauses.
     - "Pipeline and stalls", "Beat phases" and "Latency" of the specification and "Throughput and latency" of the interface note describe the two advances, the token, the look-ahead and late registers and the bound as measured.
     - The documents at the merge of the change, with the figures of run 048.
   * - L4
     - low
     - With the NT0 word now taken on flow and read on the front, a hold register could be loaded while full or taken while empty. The read capture's assertion checks only the capture register's load cycle (the planted late capture), and nothing checks the hold registers.
     - No RTL change. The reviewer's monitors of both, in a scratch copy, never fired over the bench, the stall sweep and 150 random cases. A monitor of both conditions is now bound into every read capture in a bench build of its own (verification notes, "Hold registers of the noise tables").
     - ``make hold-monitor`` in CI, on every bench run and stall sweep case at both sizes, and ``make hold-monitor-fault`` on two planted faults (run 054).
