ifneq ($(ECO2_START_BUILD),)
ECO2_DIR = $(FLOW_BUILD)/eco2
ECO2_START_DEF = $(ECO2_START_BUILD)/6_final.def
ECO2_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)

# The router's results depend on its thread count, which is pinned so that the change repeats exactly.
ECO2_THREADS = 4
ECO2_ENV = THREADS=$(ECO2_THREADS) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)

ECO2_MARKER_REMEDY = keep-out

# START
# The release-1.3 layout of the grade, checked against the DEF that its release recorded before anything is read
$(ECO2_DIR)/start.checked: $(ECO2_START_DEF) tests/check_def_hash.py
	@mkdir -p $(@D)
	rm -f $@
	python3 tests/check_def_hash.py --def $(ECO2_START_DEF) --md5 $(ECO2_START_MD5)
	touch $@

# EDIT AND PLACEMENT
# The removed cells go, the new cells, flops and gates come with their nets and pins, each new flop as its scan
# twin. The new cells are placed beside the cells they connect to with every start cell LOCKED, then clocked from
# the nearest leaf of their tree and stitched into the chains.
$(ECO2_DIR)/edit.inputs: $(ECO2_DIR)/start.checked $(ECO2_EDITS) flow/eco2_changes.py flow/eco2_edit.tcl \
    flow/eco2_place.tcl FORCE
	$(stamp)

$(ECO2_DIR)/1_edit.def: $(ECO2_DIR)/edit.inputs
	python3 flow/eco2_changes.py plan --edits $(ECO2_EDITS) --out $(ECO2_DIR)/edits.tcl
	python3 flow/eco2_changes.py busy --def $(ECO2_START_DEF) --lefs $(ECO2_LEFS) --out $(ECO2_DIR)/busy_start.txt
	ECO2_DIR=$(ECO2_DIR) ECO2_START_DEF=$(ECO2_START_DEF) $(ECO2_ENV) $(PNR) flow/eco2_edit.tcl > $(ECO2_DIR)/1_edit.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/1_edit.log; exit 1; }
	@grep -E "^(eco2|legalise):" $(ECO2_DIR)/1_edit.log
	@awk '$$1 == "chain" { printf "chain %s: %s flops\n", $$2, $$3 }' $(ECO2_DIR)/edit.txt

# CLOCK OF THE NEW GATES
# Each new gate's clock pin goes to the tree net chosen by arrival among those of its unit's gates and the nodes
# above them, judged on the start's extracted wiring.
$(ECO2_DIR)/start.spef: $(ECO2_DIR)/start.checked flow/eco2_start_spef.tcl
	ECO2_DIR=$(ECO2_DIR) ECO2_START_DEF=$(ECO2_START_DEF) $(ECO2_ENV) $(PNR) flow/eco2_start_spef.tcl \
	    > $(ECO2_DIR)/start_spef.log 2>&1 || { tail -20 $(ECO2_DIR)/start_spef.log; exit 1; }

$(ECO2_DIR)/placed.def: $(ECO2_DIR)/1_edit.def $(ECO2_DIR)/start.spef flow/eco2_db.tcl flow/eco2_clock.tcl $(STAGE_SETUP)
	ECO2_DIR=$(ECO2_DIR) ECO2_DEF=$(ECO2_DIR)/1_edit.def ECO2_DB=edit $(ECO2_ENV) $(PNR) flow/eco2_db.tcl \
	    > $(ECO2_DIR)/edit_db.log 2>&1 || { tail -20 $(ECO2_DIR)/edit_db.log; exit 1; }
	FLOW_BUILD=$(ECO2_DIR) ECO2_DIR=$(ECO2_DIR) $(ECO2_ENV) $(PNR) flow/eco2_clock.tcl > $(ECO2_DIR)/clock.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/clock.log; exit 1; }
	@grep -E "^eco2 clock:" $(ECO2_DIR)/clock.log

# NETS OF THE CHANGE
# The nets whose pins the change moved, and the new and removed ones, against which the wiring check compares
$(ECO2_DIR)/changes.json: $(ECO2_DIR)/placed.def flow/eco2_changes.py
	rm -f $(ECO2_DIR)/anchor_failures.txt
	python3 flow/eco2_changes.py nets --start $(ECO2_START_DEF) --placed $(ECO2_DIR)/placed.def --out $(ECO2_DIR) \
	    --start-changes $(ECO2_START_BUILD)/changes.json --marker-remedy "$(ECO2_MARKER_REMEDY)" --branches-only \
	    > $(ECO2_DIR)/nets.log 2>&1 || { tail -20 $(ECO2_DIR)/nets.log; exit 1; }
	@cat $(ECO2_DIR)/nets.log

# BRANCHES OF THE CLOCK NETS
# A clock net that gained pins, the new gate's tap among them, keeps its wiring and gets a branch from one of its
# pins to the new ones. The branches are routed in a scratch session in which every other net is special wiring, and
# only their wiring is joined to their nets in the placed DEF, whose changed nets keep their old wiring for the
# incremental session.
$(ECO2_DIR)/branched.def: $(ECO2_DIR)/changes.json flow/eco2_route.py
	rm -f $(ECO2_DIR)/eco_route_drc.rpt
	ECO2_DIR=$(ECO2_DIR) THREADS=$(ECO2_THREADS) openroad -no_splash -python -exit flow/eco2_route.py \
	    > $(ECO2_DIR)/branches.log 2>&1 || { tail -20 $(ECO2_DIR)/branches.log; exit 1; }
	@grep -h "Number of violations\|^eco2 route" $(ECO2_DIR)/branches.log | tail -3
	python3 flow/eco2_changes.py splice --eco $(ECO2_DIR) --target $(ECO2_DIR)/placed.def
	mv $(ECO2_DIR)/6_final.def $@

# The scratch session's check of the held wiring, seen to fail once: a held wire moved in place of the routing
.PHONY: eco2-route-fault
eco2-route-fault: $(ECO2_DIR)/changes.json flow/eco2_route.py
	ECO2_DIR=$(ECO2_DIR) THREADS=$(ECO2_THREADS) ECO2_ROUTE_PLANT=1 openroad -no_splash -python -exit flow/eco2_route.py \
	    > $(ECO2_DIR)/route_fault.log 2>&1; status=$$?; grep "^eco2 route: \(planted\|FAIL\)" $(ECO2_DIR)/route_fault.log; \
	    if [ $$status -ne 0 ] && grep -q "^eco2 route: FAIL, the wiring of 1 held nets changed" $(ECO2_DIR)/route_fault.log; \
	    then echo "eco2-route-fault: the moved held wire stops the session"; \
	    else echo "eco2-route-fault: the session let a moved held wire through (exit $$status)"; exit 1; fi

# ROUTE AND REPAIR
# The router's incremental session routes the nets that the change left without wiring, and the routed repair mends
# slew and capacitance, setup at SS and hold at FF with the margins of the flow's own routed repair, every start cell
# LOCKED. The router also moves wires of neighbouring nets, which make eco2-wiring counts.
ECO2_REPAIR_FILES = flow/eco2_db.tcl flow/eco2_repair.tcl tools/eco2_hooks.tcl $(STAGE_SETUP)

$(ECO2_DIR)/routed.def: $(ECO2_DIR)/branched.def $(ECO2_REPAIR_FILES)
	ECO2_DIR=$(ECO2_DIR) ECO2_DEF=$(ECO2_DIR)/branched.def ECO2_DB=branched $(ECO2_ENV) $(PNR) flow/eco2_db.tcl \
	    > $(ECO2_DIR)/branched_db.log 2>&1 || { tail -20 $(ECO2_DIR)/branched_db.log; exit 1; }
	FLOW_BUILD=$(ECO2_DIR) ECO2_DIR=$(ECO2_DIR) $(ECO2_ENV) $(PNR_ECO2) flow/eco2_repair.tcl > $(ECO2_DIR)/repair.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/repair.log; exit 1; }
	@grep -E "^(eco2 |func_|scan_shift_|cells )" $(ECO2_DIR)/repair.log

# TIMING OF THE CHANGE
# The start and the routed change on extracted wiring: every endpoint's slack and every flop's clock arrival
$(ECO2_DIR)/start_endpoints.tsv: $(ECO2_DIR)/start.checked flow/eco2_db.tcl flow/eco2_timing.tcl $(STAGE_SETUP)
	ECO2_DIR=$(ECO2_DIR) ECO2_DEF=$(ECO2_START_DEF) ECO2_DB=start $(ECO2_ENV) $(PNR) flow/eco2_db.tcl \
	    > $(ECO2_DIR)/start_db.log 2>&1 || { tail -20 $(ECO2_DIR)/start_db.log; exit 1; }
	FLOW_BUILD=$(ECO2_DIR) ECO2_DIR=$(ECO2_DIR) ECO2_TIMING_STAGE=start $(ECO2_ENV) $(PNR) flow/eco2_timing.tcl \
	    > $(ECO2_DIR)/start_timing.log 2>&1 || { tail -20 $(ECO2_DIR)/start_timing.log; exit 1; }

$(ECO2_DIR)/finished.def: $(ECO2_DIR)/routed.def $(ECO2_DIR)/start_endpoints.tsv flow/eco2_db.tcl flow/eco2_timing.tcl
	ECO2_DIR=$(ECO2_DIR) ECO2_DEF=$(ECO2_DIR)/routed.def ECO2_DB=routed $(ECO2_ENV) $(PNR) flow/eco2_db.tcl \
	    > $(ECO2_DIR)/routed_db.log 2>&1 || { tail -20 $(ECO2_DIR)/routed_db.log; exit 1; }
	FLOW_BUILD=$(ECO2_DIR) ECO2_DIR=$(ECO2_DIR) ECO2_TIMING_STAGE=routed $(ECO2_ENV) $(PNR) flow/eco2_timing.tcl \
	    > $(ECO2_DIR)/routed_timing.log 2>&1 || { tail -20 $(ECO2_DIR)/routed_timing.log; exit 1; }
	python3 flow/eco2_changes.py clock --start $(ECO2_DIR)/start_clocks.tsv --final $(ECO2_DIR)/routed_clocks.tsv \
	    --taps $(ECO2_DIR)/clock_taps.txt --out $(ECO2_DIR)/clock.rpt
	python3 flow/eco2_changes.py hops --start $(ECO2_DIR)/start_endpoints.tsv --final $(ECO2_DIR)/routed_endpoints.tsv \
	    --hold-margin 5 --out $(ECO2_DIR)/hops.rpt --pads $(ECO2_DIR)/hold_pins.txt
	@test ! -s $(ECO2_DIR)/hold_pins.txt || { echo "eco2: endpoints to pad for hold, and no stage pads them:"; \
	    cat $(ECO2_DIR)/hold_pins.txt; exit 1; }
	cp $(ECO2_DIR)/routed.def $@

# FINAL DATABASE
# The routed netlist is built ahead of the sign-off command, because the project checks that follow it read the
# netlist, and so do the sign-off's own planted faults, in copies of the project.
$(FLOW_BUILD)/6_final.def: $(ECO2_DIR)/finished.def
	cp $(ECO2_DIR)/finished.def $@

signoff-command: $(FLOW_BUILD)/6_final.v

$(FLOW_BUILD)/6_final.v: $(FLOW_BUILD)/6_final.def flow/eco2_netlist.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(ECO2_ENV) $(PNR) flow/eco2_netlist.tcl > $(ECO2_DIR)/netlist.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/netlist.log; exit 1; }

$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.def flow/eco_db.tcl
	FLOW_BUILD=$(FLOW_BUILD) $(ECO2_ENV) $(PNR) flow/eco_db.tcl > $(FLOW_BUILD)/6_final_db.log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/6_final_db.log; exit 1)

# REPORT OF THE CHANGE
ECO2_SPARE_PLAN = $(shell python3 -c 'import json, os, sys; print(os.path.join(os.path.dirname( \
    json.load(open(sys.argv[1]))["tapeout_def"]), "spares.json"))' $(ECO2_START_BUILD)/changes.json)

$(FLOW_BUILD)/reports/eco2.rpt: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(ECO2_DIR)/changes.json flow/eco2_changes.py \
    flow/spare_report.py
	@mkdir -p $(@D)
	python3 flow/spare_report.py --def $(FLOW_BUILD)/6_final.def --plan $(ECO2_SPARE_PLAN) \
	    --used $(ECO2_DIR)/changes.json > $(ECO2_DIR)/spares.rpt || { cat $(ECO2_DIR)/spares.rpt; exit 1; }
	-python3 tests/check_eco_wiring.py --before $(ECO2_START_DEF) --after $(FLOW_BUILD)/6_final.def \
	    --changes $(ECO2_DIR)/changes.json --repaired $(ECO2_DIR)/placed.def > $(ECO2_DIR)/wiring.rpt
	python3 flow/eco2_changes.py report --start $(ECO2_START_DEF) --final $(FLOW_BUILD)/6_final.def --eco $(ECO2_DIR) \
	    --grade $(GRADE) --out $@
	cat $@

# PICTURE OF THE CHANGE
ECO2_PICTURE ?= doc/$(GRADE)_layout.png
$(ECO2_PICTURE): $(FLOW_BUILD)/6_final.def flow/eco2_snapshot.tcl
	QT_QPA_PLATFORM=offscreen ECO2_DIR=$(ECO2_DIR) SNAPSHOT_DEF=$(FLOW_BUILD)/6_final.def SNAPSHOT_WIDTH=1200 \
	    SNAPSHOT_PNG=$(abspath $@) openroad -gui -no_splash flow/eco2_snapshot.tcl > $(ECO2_DIR)/snapshot.log 2>&1 \
	    || { tail -20 $(ECO2_DIR)/snapshot.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco2-picture: no picture written"; tail -20 $(ECO2_DIR)/snapshot.log; exit 1; }

# CHECKS OF THE CHANGE
.PHONY: eco2 eco2-report eco2-picture eco2-wiring eco2-spares
eco2: $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds
eco2-report: $(FLOW_BUILD)/reports/eco2.rpt
eco2-picture: $(ECO2_PICTURE)
# The nets and cells of the routed repair are read from the edit's DEF and the final one. A net whose pins the
# change did not touch and whose wiring moved keeps the row under ECO2_WIRING_KEY in the list of open items.
ECO2_WIRING_KEY = eco2_wiring_$(GRADE)
ECO2_WIRING_CAUSE = the router's incremental session and its routed repair still move wires of neighbouring nets beside \
    the new cells, and routing every changed net with every other net held as special wiring left 222 to 303 markers \
    of end-of-line and spacing rules against the held wires (run 044)

eco2-wiring: $(FLOW_BUILD)/6_final.def $(ECO2_DIR)/changes.json
	python3 tests/check_eco_wiring.py --before $(ECO2_START_DEF) --after $(FLOW_BUILD)/6_final.def \
	    --changes $(ECO2_DIR)/changes.json --repaired $(ECO2_DIR)/placed.def \
	    --pending $(PENDING) --key $(ECO2_WIRING_KEY) --reason "$(ECO2_WIRING_CAUSE)"

eco2-spares: $(FLOW_BUILD)/6_final.def $(ECO2_DIR)/changes.json
	python3 flow/spare_report.py --def $(FLOW_BUILD)/6_final.def --plan $(ECO2_SPARE_PLAN) --used $(ECO2_DIR)/changes.json
endif
