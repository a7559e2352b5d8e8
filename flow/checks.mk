BUILD ?= build
FLOW_BUILD ?= $(BUILD)/flow
DESIGN_JSON ?= design.json
CHECKS_DIR ?= $(BUILD)/checks
PENDING ?= signoff/pending

# FINAL DATABASE
# The placed netlist and DEF stand in until the routed ones are built.
FINAL_NETLIST ?= $(FLOW_BUILD)/4_place.v
FINAL_DEF ?= $(FLOW_BUILD)/4_place.def
SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/hoodoo_rmd.v
FLOORPLAN_PLAN ?= $(FLOW_BUILD)/floorplan_plan.json
SLICE_PLAN ?= $(FLOW_BUILD)/slices.json
CHECK_RTL_FILES ?= $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
SRAM_MODEL ?= tb/models/fakeram_256x64.sv
CELL_MODELS = $(CHECKS_DIR)/cells/cells.v

OWN_CHECKS = scan-shift-sim

.PHONY: own-checks $(OWN_CHECKS)
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

$(CELL_MODELS): tests/sim_cells.py
	python3 tests/sim_cells.py --out $@

# SCAN SHIFT THROUGH EVERY CHAIN
SCAN_SHIFT_DIR = $(CHECKS_DIR)/scan_shift

scan-shift-sim: $(CELL_MODELS)
	@mkdir -p $(SCAN_SHIFT_DIR)
	python3 tests/check_scan_shift.py prepare --netlist $(FINAL_NETLIST) --plan $(SCAN_SHIFT_DIR)/plan.json \
	    --run $(SCAN_SHIFT_DIR)/run.f tests/scan_shift_tb.sv $(CELL_MODELS) $(SRAM_MODEL)
	$(call check_sim,scan_shift_tb,$(SCAN_SHIFT_DIR))
	python3 tests/check_scan_shift.py judge --plan $(SCAN_SHIFT_DIR)/plan.json --log $(SCAN_SHIFT_DIR)/sim.log \
	    --pending $(PENDING)

include tools/checks.mk
