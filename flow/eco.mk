ifneq ($(ECO_BASE),)
ECO_CHANGES = $(FLOW_BUILD)/changes.json

# The router's results depend on its thread count, which is pinned so that the change repeats exactly.
ECO_THREADS = 4

# PATCH POINTS
# Each tapped net of the tape-out netlist is proved equal to its signal in the released RTL, as a function of the
# same registers and ports, before the layout is touched.
TAP_DIR = $(FLOW_BUILD)/taps
TAP_PROOF = $(TAP_DIR)/pass
TAPEOUT_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(if $(filter hoodoo_rmd,$(ECO_BASE)),design.json,designs/$(ECO_BASE).json))
TAP_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib))

$(TAP_DIR)/inputs: $(TAPEOUT_NETLIST) $(ECO_PLAN) $(TAPEOUT_RTL_FILES) tests/prove_taps.py tests/netlist.py FORCE
	$(stamp)

$(TAP_PROOF): $(TAP_DIR)/inputs | $(FLOW_BUILD)/tapeout.checked
	rm -f $@
	python3 tests/prove_taps.py --netlist $(TAPEOUT_NETLIST) --plan $(ECO_PLAN) --rtl $(TAPEOUT_RTL_FILES) \
	    --libs $(TAP_LIBS) --out $(TAP_DIR)
	touch $@

.PHONY: tap-proof
tap-proof: $(TAP_PROOF)

# TAPE-OUT DATABASE
# Rebuilt by the grade's own flow, and checked against the DEF that its release recorded before anything is changed.
.PHONY: tapeout
tapeout:
	$(MAKE) --no-print-directory gds GRADE=$(ECO_BASE)

$(FLOW_BUILD)/tapeout.checked: tapeout $(ECO_PLAN) tests/check_def_hash.py
	@mkdir -p $(@D)
	rm -f $@
	python3 tests/check_def_hash.py --def $(TAPEOUT_DEF) \
	    --md5 $$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["tapeout_md5"])' $(ECO_PLAN))
	touch $@

# REWIRED SPARES AND THEIR ROUTING
# The changed nets are routed in a scratch session in which every other net is held as special wiring, and only
# their wiring is spliced into the tape-out DEF. The wiring check then compares the two DEFs net by net.
$(FLOW_BUILD)/change.inputs: $(FLOW_BUILD)/tapeout.checked $(TAP_PROOF) $(ECO_PLAN) $(TAPEOUT_DEF) $(TAPEOUT_NETLIST) \
    flow/eco_edit.py flow/eco_route.py flow/eco_check.tcl flow/eco_markers.py tests/check_eco_wiring.py FORCE
	$(stamp)

# The router's check then looks at the spliced DEF, in which every net is regular. A marker on a changed net becomes
# a keep-out, or its unchanged net stays regular, in the next round, as the plan says, five rounds at most.
ECO_ROUNDS = 1 2 3 4 5

$(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(ECO_CHANGES) &: $(FLOW_BUILD)/change.inputs
	python3 flow/eco_edit.py --plan $(ECO_PLAN) --def $(TAPEOUT_DEF) --netlist $(TAPEOUT_NETLIST) --out $(FLOW_BUILD)
	rm -f $(FLOW_BUILD)/eco_keepouts.txt $(FLOW_BUILD)/eco_neighbours.txt $(FLOW_BUILD)/eco_check_*.rpt
	@for round in $(ECO_ROUNDS); do \
	    echo "eco: routing round $$round"; \
	    ECO_BUILD=$(FLOW_BUILD) ECO_PLAN=$(ECO_PLAN) THREADS=$(ECO_THREADS) openroad -no_splash -python -exit flow/eco_route.py \
	        > $(FLOW_BUILD)/eco_route_$$round.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco_route_$$round.log; exit 1; }; \
	    grep -h "Number of violations" $(FLOW_BUILD)/eco_route_$$round.log | tail -1; \
	    python3 flow/eco_edit.py --plan $(ECO_PLAN) --out $(FLOW_BUILD) --splice $(FLOW_BUILD)/eco_scratch.def || exit 1; \
	    rm -f $(FLOW_BUILD)/eco_check_*.rpt; \
	    ECO_BUILD=$(FLOW_BUILD) openroad -no_splash -threads $(ECO_THREADS) -exit flow/eco_check.tcl \
	        > $(FLOW_BUILD)/eco_check_$$round.log 2>&1 || { tail -20 $(FLOW_BUILD)/eco_check_$$round.log; exit 1; }; \
	    if python3 flow/eco_markers.py --eco $(FLOW_BUILD); then break; fi; \
	    if [ $$round = $(lastword $(ECO_ROUNDS)) ]; then rm -f $(FLOW_BUILD)/6_final.def; exit 1; fi; \
	done
	python3 tests/check_eco_wiring.py --before $(TAPEOUT_DEF) --after $(FLOW_BUILD)/6_final.def --changes $(ECO_CHANGES) \
	    || { rm -f $(FLOW_BUILD)/6_final.def; exit 1; }

# The database that the views are written from
$(FLOW_BUILD)/6_final.odb: $(FLOW_BUILD)/6_final.def flow/eco_db.tcl
	$(FLOW_ENV) $(PNR) flow/eco_db.tcl > $(FLOW_BUILD)/6_final_db.log 2>&1 || (tail -20 $(FLOW_BUILD)/6_final_db.log; exit 1)

# PICTURE OF THE CHANGE
# The changed nets and the spares taken, in the box of the changed wiring
ECO_PICTURE = doc/$(GRADE)_layout.png
.PHONY: eco-picture
eco-picture: $(ECO_PICTURE)
$(ECO_PICTURE): $(FLOW_BUILD)/6_final.def flow/eco_snapshot.tcl
	QT_QPA_PLATFORM=offscreen ECO_BUILD=$(FLOW_BUILD) SNAPSHOT_WIDTH=700 SNAPSHOT_PNG=$(abspath $@) \
	    openroad -gui -no_splash flow/eco_snapshot.tcl > $(FLOW_BUILD)/eco_snapshot.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/eco_snapshot.log; rm -f $@; exit 1; }
	@test -s $@ || { echo "eco-picture: no picture written"; tail -20 $(FLOW_BUILD)/eco_snapshot.log; exit 1; }

# CHECKS OF THE CHANGE
.PHONY: eco-wiring eco-spares
eco-wiring: $(FLOW_BUILD)/6_final.def
	python3 tests/check_eco_wiring.py --before $(TAPEOUT_DEF) --after $(FLOW_BUILD)/6_final.def --changes $(ECO_CHANGES)

eco-spares: $(FLOW_BUILD)/6_final.def
	python3 flow/spare_report.py --def $(FLOW_BUILD)/6_final.def --plan $(TAPEOUT_BUILD)/spares.json --used $(ECO_CHANGES)
endif

# SLACK BEFORE AND AFTER
# Setup at SS and hold at FF of the tapped nets and the counter, from the last whole sign-off runs of the tape-out
# layout and of the change, one corner a session.
ifneq ($(ECO_BASE),)
TAPEOUT_SIGNOFF = $(dir $(TAPEOUT_BUILD))signoff/full
# The changed nets but the spares' tie nets, and the new nets
CHANGED_NETS = $(shell python3 -c 'import json, sys; changes = json.load(open(sys.argv[1])); \
    print(" ".join(name for name in changes["changed_nets"] if not name.startswith("spare_")))' $(ECO_CHANGES))
NEW_NETS = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["new_nets"]))' $(ECO_CHANGES))

.PHONY: eco-timing
eco-timing: flow/eco_timing.tcl constraints/func.sdc
	@mkdir -p $(FLOW_BUILD)/reports
	@for run in tapeout:SS tapeout:FF change:SS change:FF; do \
	    label=$${run%:*}; corner=$${run#*:}; \
	    if [ $$label = tapeout ]; then out=$(TAPEOUT_SIGNOFF); nets="$(CHANGED_NETS)"; \
	    else out=$(SIGNOFF_OUT); nets="$(CHANGED_NETS) $(NEW_NETS)"; fi; \
	    SIGNOFF_OUT=$$out REPORTS=$(FLOW_BUILD)/reports REPORT_CORNER=$$corner REPORT_LABEL=$$label REPORT_NETS="$$nets" \
	        openroad -no_splash -threads $(THREADS) -exit flow/eco_timing.tcl > $(FLOW_BUILD)/eco_timing_$${label}_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/eco_timing_$${label}_$$corner.log; exit 1; }; \
	    cat $(FLOW_BUILD)/reports/eco_$${label}_$$corner.rpt; \
	done
endif
