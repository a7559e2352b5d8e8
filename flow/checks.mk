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
RESET_X_RTL_FILES ?= $(CHECK_RTL_FILES) tb/models/ICGx1_ASAP7_75t_L.sv $(SRAM_MODEL)

OWN_CHECKS = lane-registers scan-shift-sim reset-x-sim slvt-share final-floorplan sliced-registers clock-gating sram-gates

.PHONY: own-checks $(OWN_CHECKS) reset-x-rtl reset-x-netlist
own-checks:
	@status=0; for check in $(OWN_CHECKS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || status=1; done; exit $$status

$(CELL_MODELS): tests/sim_cells.py
	python3 tests/sim_cells.py --out $@

# SCAN SHIFT
SCAN_SHIFT_DIR = $(CHECKS_DIR)/scan_shift

scan-shift-sim: $(CELL_MODELS)
	@mkdir -p $(SCAN_SHIFT_DIR)
	python3 tests/check_scan_shift.py prepare --netlist $(FINAL_NETLIST) --plan $(SCAN_SHIFT_DIR)/plan.json \
	    --run $(SCAN_SHIFT_DIR)/run.f --pending $(PENDING) tests/scan_shift_tb.sv $(CELL_MODELS) $(SRAM_MODEL)
	$(call check_sim,scan_shift_tb,$(SCAN_SHIFT_DIR))
	python3 tests/check_scan_shift.py judge --plan $(SCAN_SHIFT_DIR)/plan.json --log $(SCAN_SHIFT_DIR)/sim.log \
	    --pending $(PENDING)

# CONTROL OUTPUTS AFTER RESET
# The RTL and the final netlist start from unknown registers and memories.
RESET_X_DIR = $(CHECKS_DIR)/reset_x

reset-x-sim: reset-x-rtl reset-x-netlist

reset-x-rtl:
	@mkdir -p $(RESET_X_DIR)/rtl
	printf '%s\n' $(abspath tests/reset_x_tb.sv $(RESET_X_RTL_FILES)) > $(RESET_X_DIR)/rtl/run.f
	$(call check_sim,reset_x_tb,$(RESET_X_DIR)/rtl)
	python3 tests/check_reset_x.py --log $(RESET_X_DIR)/rtl/sim.log --key reset_x_rtl --design RTL --pending $(PENDING)

reset-x-netlist: $(CELL_MODELS)
	@mkdir -p $(RESET_X_DIR)/netlist
	printf '%s\n' $(abspath tests/reset_x_tb.sv $(CELL_MODELS) $(SRAM_MODEL) $(FINAL_NETLIST)) > $(RESET_X_DIR)/netlist/run.f
	$(call check_sim,reset_x_tb,$(RESET_X_DIR)/netlist)
	python3 tests/check_reset_x.py --log $(RESET_X_DIR)/netlist/sim.log --key reset_x_netlist --design "final netlist" \
	    --pending $(PENDING)

# GUIDED LANES
# The synthesized netlist holds the registers of as many guided lanes as the defines ask for.
LANES ?= 1

lane-registers:
	python3 tests/check_lanes.py --netlist $(SYNTH_NETLIST) --lanes $(LANES) --pending $(PENDING)

# SLVT SHARE
slvt-share:
	python3 tests/check_slvt.py --def $(FINAL_DEF) --pending $(PENDING)

# OUTLINE, UTILISATION AND PIN SIDES
# The synthesized netlist gives the starting utilisation.
final-floorplan:
	python3 tests/check_final_layout.py floorplan --def $(FINAL_DEF) --plan $(FLOORPLAN_PLAN) --netlist $(SYNTH_NETLIST) \
	    --pending $(PENDING)

# SLICED REGISTERS
sliced-registers:
	python3 tests/check_final_layout.py slices --def $(FINAL_DEF) --plan $(FLOORPLAN_PLAN) --netlist $(SYNTH_NETLIST) \
	    --slices $(SLICE_PLAN) --pending $(PENDING)

# CLOCK GATING COVERAGE
# The target is the share of the RTL's register bits behind a clock gate.
CLOCK_GATING_DIR = $(CHECKS_DIR)/clock_gating
CLOCK_GATING_RTL ?= $(CHECK_RTL_FILES)

clock-gating:
	@mkdir -p $(CLOCK_GATING_DIR)
	$(call check_elaborate,hoodoo_rmd,$(CLOCK_GATING_DIR),$(CLOCK_GATING_RTL))
	python3 tests/check_clock_gating.py --rtl-json $(CLOCK_GATING_DIR)/rtl.json --netlist $(FINAL_NETLIST) --pending $(PENDING)

# SRAM CLOCK GATES
sram-gates:
	python3 tests/check_sram_gates.py --netlist $(FINAL_NETLIST) --pending $(PENDING)

include tools/checks.mk

# RTL REGISTERS AND THEIR CLOCKS
# The old JSON is removed first, so that a failed elaboration is reported by the judging script.
define check_elaborate
	printf '%s\n' '(* blackbox *) module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule' \
	    '(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule' \
	    > $(2)/boxes.v
	rm -f $(2)/rtl.json
	yosys -q -p "read_verilog -lib $(2)/boxes.v; read_slang --top $(1) $(addprefix -D,$(DEFINES)) $(3); proc; flatten; opt_clean; write_json $(2)/rtl.json" \
	    > $(2)/elaborate.log 2>&1 || tail -20 $(2)/elaborate.log
endef
