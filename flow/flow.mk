FLOW_BUILD ?= $(BUILD)/flow
SYNTH_DIR = $(FLOW_BUILD)/synth
NETLIST = $(SYNTH_DIR)/hoodoo_rmd.v
# Placement density of the configuration's layout settings, 0.60 where they set none
PLACE_DENSITY ?= $(shell python3 -c 'import json, sys; print(json.load(open("flow/layouts.json")).get(sys.argv[1], {}).get("place_density", "0.60"))' $(GRADE))
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_LIBS = $(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
    OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib) \
    $(LIB_DIR)/fakeram_256x64.lib

RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
FLOW_ENV = FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) PLACE_DENSITY=$(PLACE_DENSITY) NETLIST=$(NETLIST)

# CONTENT STAMPS
# A stamp holds the hashes of a stage's inputs and is rewritten only when one differs, so that a touched but
# unchanged file does not rerun the stage.
define stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
.PHONY: FORCE

$(FLOW_BUILD)/synth.inputs: $(DESIGN_JSON) $(RTL_FILES) tools/synth.tcl constraints/func.sdc FORCE
	$(stamp)
$(FLOW_BUILD)/floorplan.inputs: $(NETLIST) flow/floorplan.py flow/layouts.json flow/pins.py flow/slices.py flow/layout_data.py \
    flow/unit_area.py tests/netlist.py flow/setup.tcl flow/floorplan.tcl flow/pdn.tcl constraints/func.sdc $(DESIGN_JSON) FORCE
	$(stamp)
$(FLOW_BUILD)/scan.inputs: $(FLOW_BUILD)/1_floorplan.odb flow/setup.tcl flow/scan_swap.tcl FORCE
	$(stamp)
$(FLOW_BUILD)/slices.inputs: $(FLOW_BUILD)/2_scan.odb flow/setup.tcl flow/slices.py flow/layout_data.py flow/slices.tcl FORCE
	$(stamp)
$(FLOW_BUILD)/place.inputs: $(FLOW_BUILD)/3_slices.odb flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl \
    flow/layouts.json constraints/func.sdc $(DESIGN_JSON) FORCE
	$(stamp)
$(FLOW_BUILD)/report.inputs: $(FLOW_BUILD)/4_place.odb flow/setup.tcl flow/report_timing.tcl flow/check_placed.tcl \
    constraints/func.sdc constraints/scan_shift.sdc $(DESIGN_JSON) tests/check_floorplan.py flow/layout_data.py FORCE
	$(stamp)

# SYNTHESIS
$(NETLIST): $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(SYNTH_DIR)
	RTL_DEFINES="$(DEFINES)" THREADS=$(THREADS) $(SYNTH) $(SYNTH_DIR) constraints/func.sdc $(RTL_FILES) \
	    > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)

# CELLS, REGISTERS AND AREA BY UNIT
.PHONY: unit-area
unit-area: $(NETLIST) flow/unit_area.py
	python3 flow/unit_area.py --netlist $(NETLIST) --configuration $(GRADE)

# FILL OF EACH UNIT'S HOME REGION
# Its channel and the bands beside its SRAMs in the placed DEF, with each unit's median place
.PHONY: unit-fill
unit-fill: $(FLOW_BUILD)/4_place.def flow/unit_fill.py
	python3 flow/unit_fill.py --plan $(FLOW_BUILD)/floorplan_plan.json --netlist $(NETLIST) --def $(FLOW_BUILD)/4_place.def

# SIZE COMPARISON
OTHER_PIXELS_PER_CYCLE ?= 2

.PHONY: synth-other
synth-other: $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(FLOW_BUILD)/synth_other
	RTL_DEFINES=RMD_PIXELS_PER_CYCLE=$(OTHER_PIXELS_PER_CYCLE) THREADS=$(THREADS) $(SYNTH) $(FLOW_BUILD)/synth_other constraints/func.sdc \
	    $(RTL_FILES) > $(FLOW_BUILD)/synth_other/synth.log 2>&1 || (tail -20 $(FLOW_BUILD)/synth_other/synth.log; exit 1)
	head -4 $(FLOW_BUILD)/synth_other/results.rpt

# FLOORPLAN
$(FLOW_BUILD)/1_floorplan.odb: $(FLOW_BUILD)/floorplan.inputs
	python3 flow/floorplan.py $(NETLIST) $(FLOW_BUILD)/floorplan_plan.tcl $(FLOW_BUILD)/floorplan_plan.json $(GRADE)
	python3 flow/pins.py $(NETLIST) $(FLOW_BUILD)/floorplan_plan.json $(FLOW_BUILD)/pins.tcl
	$(FLOW_ENV) $(PNR) flow/floorplan.tcl > $(FLOW_BUILD)/1_floorplan.log 2>&1 || (tail -20 $(FLOW_BUILD)/1_floorplan.log; exit 1)

# SCAN FLOPS
$(FLOW_BUILD)/2_scan.odb: $(FLOW_BUILD)/scan.inputs
	$(FLOW_ENV) $(PNR) flow/scan_swap.tcl > $(FLOW_BUILD)/2_scan.log 2>&1 || (tail -20 $(FLOW_BUILD)/2_scan.log; exit 1)

# SLICED REGISTERS
$(FLOW_BUILD)/3_slices.odb: $(FLOW_BUILD)/slices.inputs
	python3 flow/slices.py $(FLOW_BUILD)/2_scan.def $(FLOW_BUILD)/slices.tcl $(FLOW_BUILD)/slices.json
	$(FLOW_ENV) $(PNR) flow/slices.tcl > $(FLOW_BUILD)/3_slices.log 2>&1 || (tail -20 $(FLOW_BUILD)/3_slices.log; exit 1)

# GLOBAL PLACEMENT, SCAN CHAINS, REPAIR
$(FLOW_BUILD)/4_place.odb $(FLOW_BUILD)/4_place.def $(FLOW_BUILD)/4_place.v $(FLOW_BUILD)/spares.json &: \
    $(FLOW_BUILD)/place.inputs
	$(FLOW_ENV) $(PNR) flow/place.tcl > $(FLOW_BUILD)/4_place.log 2>&1 || (tail -20 $(FLOW_BUILD)/4_place.log; exit 1)

# PLACED TIMING AND CHECKS
$(FLOW_BUILD)/reports/checked: $(FLOW_BUILD)/report.inputs
	@mkdir -p $(@D)
	rm -f $@ $(FLOW_BUILD)/reports/place_*_checks.rpt
	for mode in func scan_shift; do \
	    MODE=$$mode $(FLOW_ENV) $(PNR) flow/report_timing.tcl > $(FLOW_BUILD)/5_report_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/5_report_$$mode.log; exit 1; }; \
	    if grep -E "not found|does nothing|matches nothing" $(FLOW_BUILD)/5_report_$$mode.log; then \
	        echo "$$mode: a constraint matches nothing"; exit 1; fi; \
	    if [ -s $(FLOW_BUILD)/reports/place_$${mode}_checks.rpt ]; then \
	        cat $(FLOW_BUILD)/reports/place_$${mode}_checks.rpt; echo "$$mode: unconstrained or unclocked endpoints"; exit 1; fi; \
	    head -3 $(FLOW_BUILD)/reports/place_$$mode.rpt; \
	done
	$(FLOW_ENV) $(PNR) flow/check_placed.tcl > $(FLOW_BUILD)/check_placed.log 2>&1 \
	    || { grep FAULT $(FLOW_BUILD)/check_placed.log; tail -3 $(FLOW_BUILD)/check_placed.log; exit 1; }
	python3 tests/check_floorplan.py --plan $(FLOW_BUILD)/floorplan_plan.json --slices $(FLOW_BUILD)/slices.json \
	    --def $(FLOW_BUILD)/4_place.def --netlist $(NETLIST)
	touch $@

# EARLY SIGN-OFF ON THE PLACED DEF
$(FLOW_BUILD)/early/passed: $(FLOW_BUILD)/4_place.def $(SIGNOFF_CONFIG) signoff/$(GRADE).limits.toml \
    constraints/func.sdc constraints/scan_shift.sdc
	rm -f $@
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/4_place.def --out $(FLOW_BUILD)/early > $(FLOW_BUILD)/early.log 2>&1; \
	    status=$$?; tail -15 $(FLOW_BUILD)/early.log; exit $$status
	touch $@

# PLACED TIMING BY PATH CLASS
.PHONY: place-classes
place-classes: $(FLOW_BUILD)/4_place.odb flow/place_classes.tcl flow/timing_classes.py
	$(FLOW_ENV) $(PNR) flow/place_classes.tcl > $(FLOW_BUILD)/place_classes.log 2>&1 || { tail -20 $(FLOW_BUILD)/place_classes.log; exit 1; }
	python3 flow/timing_classes.py --reports $(FLOW_BUILD)/reports --period $(CLOCK_PERIOD_PS) \
	    --all-endpoints $(FLOW_BUILD)/reports/place_classes_func.tsv
	grep -E "^Endpoint|slack \(" $(FLOW_BUILD)/reports/place_out_ready.rpt

.PHONY: floorplan place place-report early
floorplan: $(FLOW_BUILD)/1_floorplan.odb
place: $(FLOW_BUILD)/4_place.odb
place-report: $(FLOW_BUILD)/reports/checked
early: $(FLOW_BUILD)/early/passed

# PICTURES OF THE DERIVATIVE AND THE COMPACT LAYOUT
# The derivative's die is 10% longer, so its routed picture takes more pixels for a row of cells to stay visible.
ifeq ($(GRADE),hoodoo_rmd_x2)
PICTURE ?= doc/placed_layout_x2.png
ROUTED_PICTURE ?= doc/routed_layout_x2.png
ROUTED_PICTURE_WIDTH ?= 1400
endif
ifeq ($(GRADE),hoodoo_rmd_compact)
PICTURE ?= doc/placed_layout_compact.png
ROUTED_PICTURE ?= doc/routed_layout_compact.png
endif

# PICTURE OF THE PLACED LAYOUT
PICTURE ?= doc/placed_layout.png
$(PICTURE): $(FLOW_BUILD)/4_place.def flow/snapshot.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen SNAPSHOT_DEF=$(FLOW_BUILD)/4_place.def SNAPSHOT_WIDTH=1600 SNAPSHOT_PNG=$(abspath $@) \
	    openroad -exit flow/snapshot.tcl > $(FLOW_BUILD)/snapshot.log 2>&1
	@test -s $@

.PHONY: picture
picture: $(PICTURE)

# CLOCK TREE, REPAIR, ROUTING AND FILL
STAGE_SETUP = flow/setup_scenes.tcl tools/pnr_hooks.tcl constraints/func.sdc constraints/scan_shift.sdc $(DESIGN_JSON)

$(FLOW_BUILD)/cts.inputs: $(FLOW_BUILD)/4_place.odb $(STAGE_SETUP) flow/cts.tcl FORCE
	$(stamp)
$(FLOW_BUILD)/repair.inputs: $(FLOW_BUILD)/5_1_cts.odb $(STAGE_SETUP) flow/repair.tcl FORCE
	$(stamp)
$(FLOW_BUILD)/groute.inputs: $(FLOW_BUILD)/5_2_repair.odb $(STAGE_SETUP) flow/groute.tcl FORCE
	$(stamp)
$(FLOW_BUILD)/route.inputs: $(FLOW_BUILD)/6_1_groute.odb $(STAGE_SETUP) flow/route.tcl FORCE
	$(stamp)
$(FLOW_BUILD)/eco.inputs: $(FLOW_BUILD)/6_2_route.odb $(STAGE_SETUP) flow/eco.tcl FORCE
	$(stamp)
$(FLOW_BUILD)/final.inputs: $(FLOW_BUILD)/6_3_eco.odb $(STAGE_SETUP) flow/final.tcl FORCE
	$(stamp)

define stage
	$(FLOW_ENV) $(PNR) flow/$(1).tcl > $(FLOW_BUILD)/$(2).log 2>&1 || (tail -20 $(FLOW_BUILD)/$(2).log; exit 1)
	@grep -h -E "^(func|scan_shift)_|^cells " $(FLOW_BUILD)/$(2).log | tail -5
endef

$(FLOW_BUILD)/5_1_cts.odb $(FLOW_BUILD)/5_1_cts.def &: $(FLOW_BUILD)/cts.inputs
	$(call stage,cts,5_1_cts)
$(FLOW_BUILD)/5_2_repair.odb $(FLOW_BUILD)/5_2_repair.def &: $(FLOW_BUILD)/repair.inputs
	$(call stage,repair,5_2_repair)
$(FLOW_BUILD)/6_1_groute.odb $(FLOW_BUILD)/6_1_groute.def $(FLOW_BUILD)/6_1_groute.guide &: $(FLOW_BUILD)/groute.inputs
	$(call stage,groute,6_1_groute)
$(FLOW_BUILD)/6_2_route.odb $(FLOW_BUILD)/6_2_route.def &: $(FLOW_BUILD)/route.inputs
	$(call stage,route,6_2_route)
	@grep -h "Number of violations" $(FLOW_BUILD)/6_2_route.log | tail -1
$(FLOW_BUILD)/6_3_eco.odb $(FLOW_BUILD)/6_3_eco.def &: $(FLOW_BUILD)/eco.inputs
	$(call stage,eco,6_3_eco)
# A metal-only change makes its final database from the tape-out database instead (flow/eco.mk).
ifeq ($(ECO_BASE),)
$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v &: $(FLOW_BUILD)/final.inputs
	$(call stage,final,6_final)
endif

# GDS
# The kit has no layout for the SRAM, which stays an empty black box.
GDS_LEFS = asap7_tech_1x_201209.lef,asap7sc7p5t_28_L_1x_220121a.lef,asap7sc7p5t_28_SL_1x_220121a.lef,fakeram_256x64.lef
GDS_CELLS = asap7sc7p5t_28_L_220121a.gds,asap7sc7p5t_28_SL_220121a.gds

$(FLOW_BUILD)/gds.inputs: $(FLOW_BUILD)/6_final.def flow/merge_gds.py FORCE
	$(stamp)
$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/gds.inputs
	klayout -zz -r flow/merge_gds.py -rd def_file=$(FLOW_BUILD)/6_final.def -rd output=$@ -rd lefs=$(GDS_LEFS) \
	    -rd cells=$(GDS_CELLS) -rd black_box=fakeram_256x64 > $(FLOW_BUILD)/6_gds.log 2>&1 \
	    || (tail -20 $(FLOW_BUILD)/6_gds.log; rm -f $@; exit 1)

.PHONY: cts route eco final gds
cts: $(FLOW_BUILD)/5_2_repair.odb
route: $(FLOW_BUILD)/6_2_route.odb
eco: $(FLOW_BUILD)/6_3_eco.odb
final: $(FLOW_BUILD)/6_final.odb
gds: $(FLOW_BUILD)/6_final.gds

# SPARE CELLS
# Count and map of the spare groups in the final DEF. It fails on a missing group or a spare input off its tie cell.
SPARE_DEF ?= $(FLOW_BUILD)/6_final.def

.PHONY: spare-report
spare-report: $(SPARE_DEF) $(FLOW_BUILD)/spares.json
	python3 flow/spare_report.py --def $(SPARE_DEF) --plan $(FLOW_BUILD)/spares.json

# FULL SIGN-OFF
# It takes many minutes and most of the memory. SIGNOFF_ARGS=--record renews the committed figures in
# runs/signoff.csv.
SIGNOFF_OUT ?= $(BUILD)/signoff/full
SIGNOFF_ARGS ?=

.PHONY: signoff-command
signoff-command: $(NETLIST) $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT) -j $(THREADS) $(SIGNOFF_ARGS)

# PICTURE OF THE ROUTED LAYOUT
# At 1,200 pixels wide the cells show and the PNG stays under 500 KB.
ROUTED_PICTURE ?= doc/routed_layout.png
ROUTED_PICTURE_WIDTH ?= 1200
$(ROUTED_PICTURE): $(FLOW_BUILD)/6_final.def flow/snapshot_routed.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen SNAPSHOT_DEF=$(FLOW_BUILD)/6_final.def SNAPSHOT_WIDTH=$(ROUTED_PICTURE_WIDTH) SNAPSHOT_PNG=$(abspath $@) \
	    openroad -threads $(THREADS) -exit flow/snapshot_routed.tcl > $(FLOW_BUILD)/snapshot_routed.log 2>&1
	@test -s $@

.PHONY: routed-picture
routed-picture: $(ROUTED_PICTURE)

# HAND-OFF VIEWS
# Each grade's views carry its own file and library names, while the cell stays hoodoo_rmd. The LEF, the timing
# models and the pin table are also committed, and the sign-off command compares them with these. make update-views
# copies them over.
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEW_CORNERS = ss tt ff
VIEW_ENV = FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) VIEWS_WORK=$(VIEWS_WORK) VIEW_NAME=$(GRADE)
VIEW_MODELS = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(GRADE)_$(corner).lib)
VIEW_FILES = $(VIEWS_DIR)/$(GRADE).lef $(VIEW_MODELS) $(VIEWS_DIR)/pins.rst
# The pin table that the configuration's sign-off compares its views' pins with
PIN_TABLE = $(shell python3 -c 'import sys, tomllib; print(" ".join(entry["committed"] for entry in tomllib.load(open(sys.argv[1], "rb")).get("rebuilt", []) if entry["built"].endswith("/pins.rst")))' $(SIGNOFF_CONFIG))

# PARASITICS OF THE VIEWS
# OpenROAD's extraction from the final DEF, as in sign-off. The router's own extraction in the final stage gave
# about 16% more wire capacitance, which took 11.7 ps off the setup slack of the SS model.
$(FLOW_BUILD)/6_extracted.spef: $(FLOW_BUILD)/6_final.def flow/extract.tcl
	FLOW_BUILD=$(FLOW_BUILD) openroad -no_splash -threads $(THREADS) -exit flow/extract.tcl > $(FLOW_BUILD)/6_extract.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/6_extract.log; exit 1; }

$(VIEW_FILES) &: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_extracted.spef constraints/func.sdc $(DESIGN_JSON) \
    flow/views.tcl flow/finish_views.py
	@mkdir -p $(VIEWS_WORK)
	grep -v set_driving_cell constraints/func.sdc > $(VIEWS_WORK)/func.sdc
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner $(VIEW_ENV) $(PNR) flow/views.tcl > $(VIEWS_WORK)/views_$$corner.log 2>&1 \
	        || { tail -20 $(VIEWS_WORK)/views_$$corner.log; exit 1; }; \
	done
	python3 flow/finish_views.py lef $(VIEWS_WORK)/$(GRADE).lef $(VIEWS_WORK)/m8_straps.txt $(VIEWS_DIR)/$(GRADE).lef
	for corner in $(VIEW_CORNERS); do \
	    python3 flow/finish_views.py lib $(VIEWS_WORK)/$(GRADE)_$$corner.lib $(VIEWS_WORK)/$(GRADE)_$${corner}_sram_ports.txt \
	        $(VIEWS_DIR)/$(GRADE)_$$corner.lib || exit 1; \
	done
	python3 flow/finish_views.py pins $(VIEWS_DIR)/$(GRADE).lef $(VIEWS_DIR)/pins.rst

# The hand-off constraints carry the grade's period in place of the variable. The block's port nets, which a
# parent's read_spef -path leaves unannotated, are also written as nets of a parent whose instance of the block
# is PARENT_INSTANCE (flow/port_nets_spef.py).
PARENT_INSTANCE ?= u_rmd
.PHONY: views update-views
views: $(VIEW_FILES) $(FLOW_BUILD)/6_final.gds
	cp $(FLOW_BUILD)/6_final.gds $(VIEWS_DIR)/$(GRADE).gds
	cp $(FLOW_BUILD)/6_final.v $(VIEWS_DIR)/$(GRADE).v
	cp $(FLOW_BUILD)/6_extracted.spef $(VIEWS_DIR)/$(GRADE).spef
	python3 flow/port_nets_spef.py $(FLOW_BUILD)/6_extracted.spef $(PARENT_INSTANCE) $(VIEWS_DIR)/$(GRADE)_port_nets.spef
	for mode in func scan_shift; do \
	    sed 's/\$$::env(CLOCK_PERIOD_PS)/$(CLOCK_PERIOD_PS)/' constraints/$$mode.sdc > $(VIEWS_DIR)/$(GRADE)_$$mode.sdc; \
	done
	! grep -l CLOCK_PERIOD_PS $(VIEWS_DIR)/*.sdc
	ls -l $(VIEWS_DIR)

# The released layouts have the same pins and share one pin table, while the derivative has its own.
update-views: $(VIEW_FILES)
	@test -n "$(PIN_TABLE)" || { echo "$(SIGNOFF_CONFIG) compares no pin table"; exit 1; }
	@mkdir -p views
	cp $(VIEWS_DIR)/$(GRADE).lef $(VIEW_MODELS) views/
	cp $(VIEWS_DIR)/pins.rst $(PIN_TABLE)

# VIEWS BEFORE THE REBUILT CHECK
signoff-command: $(VIEW_FILES)

# FLAT TIMING IN A TEST PARENT
# The views timed as a parent times them (flow/parent_timing.tcl): a parent that holds only the block's instance,
# timed flat from the routed netlist and its SPEF and by the SS and FF models, in both modes, with setup at SS and
# hold at FF, one corner, mode and way of timing a session. flow/parent_compare.py then sets the figures beside
# those of the layout's last sign-off run in SIGNOFF_OUT. The report is $(PARENT_DIR)/report.txt.
PARENT_DIR = $(FLOW_BUILD)/parent
PARENT_JOBS ?= 4
PARENT_THREADS ?= 2
PARENT_FLAT = $(foreach mode,func scan_shift,$(foreach corner,SS FF,$(foreach view,netlist stitched driven block,$(mode):$(corner):$(view))))
PARENT_MODELS = $(foreach mode,func scan_shift,$(foreach corner,SS FF,$(mode):$(corner):model))

.PHONY: parent-timing
parent-timing: views
	rm -rf $(PARENT_DIR)
	@mkdir -p $(PARENT_DIR)
	python3 flow/parent_netlist.py $(VIEWS_DIR)/$(GRADE).v $(PARENT_DIR)/parent.v
	python3 flow/port_nets_spef.py $(VIEWS_DIR)/$(GRADE).spef u_rmd $(PARENT_DIR)/port_nets.spef
	for mode in func scan_shift; do for view in netlist stitched driven model; do \
	    python3 flow/parent_sdc.py $$view constraints/$$mode.sdc $(PARENT_DIR)/$${mode}_$$view.sdc || exit 1; \
	done; done
	@for sessions in "$(PARENT_FLAT)" "$(PARENT_MODELS)"; do \
	    printf '%s\n' $$sessions | xargs -P $(PARENT_JOBS) -n 1 sh flow/parent_session.sh $(PARENT_DIR) \
	        $(VIEWS_DIR)/$(GRADE) $(PARENT_THREADS) || exit 1; \
	done
	python3 flow/parent_compare.py $(PARENT_DIR) $(SIGNOFF_OUT) $(PARENT_DIR)/report.txt

# SCAN ENABLE PATHS
# The worst scan_en paths of the sign-off layout in scan_shift, setup at SS and hold at FF, one corner a session,
# from the database and parasitics of the last whole sign-off run.
.PHONY: scan-enable-report
scan-enable-report: flow/scan_enable_report.tcl constraints/scan_shift.sdc
	@for corner in SS FF; do \
	    SIGNOFF_OUT=$(SIGNOFF_OUT) REPORTS=$(FLOW_BUILD)/reports REPORT_CORNER=$$corner \
	        openroad -no_splash -threads $(THREADS) -exit flow/scan_enable_report.tcl > $(FLOW_BUILD)/scan_enable_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/scan_enable_$$corner.log; exit 1; }; \
	    cat $(FLOW_BUILD)/reports/scan_enable_$$corner.rpt; \
	done

# SRAM PATHS
# The worst read, input and clock gate enable paths of each SRAM in func, setup at SS and hold at FF, with its clock
# pin's arrival and slew, one corner a session, from the database and parasitics of the last whole sign-off run.
.PHONY: sram-report
sram-report: flow/sram_report.tcl constraints/func.sdc
	@for corner in SS FF; do \
	    SIGNOFF_OUT=$(SIGNOFF_OUT) REPORTS=$(FLOW_BUILD)/reports REPORT_CORNER=$$corner \
	        openroad -no_splash -threads $(THREADS) -exit flow/sram_report.tcl > $(FLOW_BUILD)/sram_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/sram_$$corner.log; exit 1; }; \
	    cat $(FLOW_BUILD)/reports/sram_$$corner.rpt; \
	done

# FAILING ENDPOINTS BY PATH CLASS
# Setup at SS and hold at FF in both modes, one corner and mode a session, from the database and parasitics of the
# last whole or partial sign-off run, sorted by unit and path class, with the worst paths broken down.
.PHONY: timing-classes
timing-classes: flow/timing_classes.tcl flow/timing_classes.py constraints/func.sdc constraints/scan_shift.sdc
	@mkdir -p $(FLOW_BUILD)/reports
	@for run in func:SS func:FF scan_shift:SS scan_shift:FF; do \
	    mode=$${run%:*}; corner=$${run#*:}; \
	    SIGNOFF_OUT=$(SIGNOFF_OUT) REPORTS=$(FLOW_BUILD)/reports REPORT_CORNER=$$corner REPORT_MODE=$$mode \
	        openroad -no_splash -threads $(THREADS) -exit flow/timing_classes.tcl > $(FLOW_BUILD)/classes_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/classes_$${mode}_$$corner.log; exit 1; }; \
	    grep "^SUMMARY" $(FLOW_BUILD)/classes_$${mode}_$$corner.log || exit 1; \
	done
	python3 flow/timing_classes.py --reports $(FLOW_BUILD)/reports --period $(CLOCK_PERIOD_PS)

# SIGN-OFF SLACK BY PATH CLASS
# Setup at SS in func, the worst path of every endpoint of the last whole sign-off run, by class and unit, and the
# worst path from out_ready
.PHONY: signoff-classes
signoff-classes: flow/timing_classes.tcl flow/timing_classes.py constraints/func.sdc
	@mkdir -p $(FLOW_BUILD)/reports
	SIGNOFF_OUT=$(SIGNOFF_OUT) REPORTS=$(FLOW_BUILD)/reports REPORT_CORNER=SS REPORT_MODE=func REPORT_ALL=1 \
	    openroad -no_splash -threads $(THREADS) -exit flow/timing_classes.tcl > $(FLOW_BUILD)/classes_all.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/classes_all.log; exit 1; }
	python3 flow/timing_classes.py --reports $(FLOW_BUILD)/reports --period $(CLOCK_PERIOD_PS) \
	    --all-endpoints $(FLOW_BUILD)/reports/endpoints_func_SS.tsv
	grep -E "^Endpoint|slack \(" $(FLOW_BUILD)/reports/out_ready_func_SS.rpt

# HOLD BUFFERS BY ENDPOINT CLASS
HOLD_STAGES ?= 5_1_cts 5_2_repair 6_final

.PHONY: hold-report
hold-report: $(FLOW_BUILD)/6_final.odb flow/hold_report.tcl
	@for stage in $(HOLD_STAGES); do \
	    HOLD_STAGE=$$stage $(FLOW_ENV) $(PNR) flow/hold_report.tcl > $(FLOW_BUILD)/hold_$$stage.log 2>&1 \
	        || { tail -20 $(FLOW_BUILD)/hold_$$stage.log; exit 1; }; \
	    cat $(FLOW_BUILD)/reports/hold_$${stage}_summary.rpt; echo; \
	done
