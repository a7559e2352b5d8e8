# TOOL COMMANDS
SYNTH ?= gatesyn tools/synth.tcl
PNR ?= PNR_HOOKS=tools/pnr_hooks.tcl laypnr -exit
# The functional change's routing and repair take the router's incremental session through their own hooks.
PNR_ECO2 ?= ECO2_HOOKS=tools/eco2_hooks.tcl $(PNR)
EQUIV ?= eqcheck

# EQUIVALENCE
# The placed netlist is compared with scan_en held at 0 and scan_out removed, because the RTL has no chains.
EQUIV_DIR = $(FLOW_BUILD)/equiv

$(EQUIV_DIR)/ref.v: $(FLOW_BUILD)/synth.inputs
	@mkdir -p $(@D)
	gatesyn ref --top hoodoo_rmd $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out $(addprefix -D,$(DEFINES)) -o $@ --findings $(EQUIV_DIR)/findings.txt $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1

$(EQUIV_DIR)/pass: $(EQUIV_DIR)/ref.v $(FLOW_BUILD)/4_place.v tools/equiv.py
	rm -f $@
	python3 tools/equiv.py --netlist $(FLOW_BUILD)/4_place.v --reference $(EQUIV_DIR)/ref.v \
	    --stages $(SYNTH_DIR)/stages --libs "$(SYNTH_LIBS)" --threads $(THREADS) --out $(EQUIV_DIR)
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	touch $@

.PHONY: equiv
equiv: $(EQUIV_DIR)/pass
