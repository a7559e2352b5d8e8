# PROOF OF THE LOGIC EDIT
# The patched netlist against the changed RTL, with scan_en held at 0 and scan_out removed as for the placed
# netlist. The new flops are plain flops there, which the check takes as they are.
ifneq ($(ECO2_START_BUILD),)
ECO2_PROOF_DIR = $(ECO2_LOGIC_DIR)/proof
ECO2_PROOF_THREADS ?= 4
ECO2_RTL_FILES ?= $(RTL_FILES)
ECO2_STAGES ?= $(SYNTH_DIR)/stages

$(ECO2_PROOF_DIR)/ref.v: $(ECO2_RTL_FILES)
	@mkdir -p $(@D)
	gatesyn ref --top hoodoo_rmd $(addprefix --lib ,$(SYNTH_LIBS)) --remove-port scan_out $(addprefix -D,$(DEFINES)) \
	    -o $@ --findings $(@D)/findings.txt $(ECO2_RTL_FILES) > $(@D)/ref.log 2>&1 || { tail -20 $(@D)/ref.log; exit 1; }

$(ECO2_PROOF_DIR)/pass: $(ECO2_PROOF_DIR)/ref.v $(ECO2_LOGIC_DIR)/patched.v tools/equiv.py
	rm -f $@
	python3 tools/equiv.py --netlist $(ECO2_LOGIC_DIR)/patched.v --reference $(ECO2_PROOF_DIR)/ref.v \
	    --stages $(ECO2_STAGES) --libs "$(ECO2_LIBS)" --threads $(ECO2_PROOF_THREADS) --out $(ECO2_PROOF_DIR)
	cd $$(realpath $(ECO2_PROOF_DIR)) && start=$$(date +%s) && { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; }; \
	    seconds=$$(( $$(date +%s) - start )); tail -3 equiv.log; \
	    sed -i '/^PROOF$$/,$$d' ../report.txt; \
	    { echo "PROOF"; echo "  eqcheck of patched.v against the changed RTL: exit $$status in $$seconds s"; \
	      grep -h "Verdict" equiv.log | tail -1 | sed 's/^.*\] /  /'; } >> ../report.txt; \
	    if [ $$status -ne 0 ]; then echo "eco2 proof: exit $$status, not proved"; exit 1; fi
	touch $@

.PHONY: eco2-proof
eco2-proof: $(ECO2_PROOF_DIR)/pass
endif
