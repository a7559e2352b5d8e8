# SIGNATURE QUEUE BY INDUCTION
# The harness of the bounded check with ghost descriptors, a count of the stripe-end markers in flight and
# the lemmas that tie them together, every one of them asserted. The same three registers are made free.
INDUCTION_DIR = $(BUILD)/proofs/signature_induction
INDUCTION_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/hoodoo_rmd_eco2.json)
INDUCTION_DEPTH ?= 24
INDUCTION_TIMEOUT ?= 2400
INDUCTION_BOUND_DEPTH ?= 110

.PHONY: signature-induction signature-induction-bound-fault signature-induction-back-end signature-induction-back-end-k signature-induction-pdr signature-induction-lemmas-bmc signature-induction-count

# $(1) folder, $(2) defines, $(3) mode, $(4) engine, $(5) options
define induction_run
	@rm -rf $(1) && mkdir -p $(1)
	PROOF_SCRIPT=tests/mutants/prepare.py PROOF_TOP=signature_induction PROOF_OUT=$(1)/design.il \
	    PROOF_DEFINES="$(2)" PROOF_FILES="$(INDUCTION_RTL) tests/proofs/signature_induction.sv" \
	    yosys -q -y tests/mutants/prepare.py > $(1)/prepare.log 2>&1 || { tail -20 $(1)/prepare.log; exit 1; }
	@cp tests/proofs/cut.ys $(1)/
	@printf '[options]\nmode $(3)\n$(5)\n\n[engines]\n$(4)\n\n[script]\nread_rtlil design.il\nhierarchy -top signature_induction\nscript cut.ys\nprep -top signature_induction\n\n[files]\ndesign.il\ncut.ys\n' > $(1)/proof.sby
	@cd $(1) && sby -f proof.sby > proof.log 2>&1; \
	    grep -E 'summary: (engine|successful|  failed|  reached)|DONE|Assert failed|failed assertion' proof.log | sed 's/^SBY [0-9:]* //'
endef

# Only PASS passes.
signature-induction: eco2-source
	$(call induction_run,$(INDUCTION_DIR)/proof,,prove,smtbmc yices,depth $(INDUCTION_DEPTH)\ntimeout $(INDUCTION_TIMEOUT))
	@grep -q 'DONE (PASS' $(INDUCTION_DIR)/proof/proof.log

# The same harness with the bound lowered by one must fail.
signature-induction-bound-fault: eco2-source
	$(call induction_run,$(INDUCTION_DIR)/bound_fault,-D LOWER_BOUND,bmc,abc bmc3,depth $(INDUCTION_BOUND_DEPTH))
	@grep -q 'DONE (FAIL' $(INDUCTION_DIR)/bound_fault/proof.log

# Back end alone, by PDR: every status word has a marker written into the slot queue before it.
signature-induction-back-end: eco2-source
	$(call induction_run,$(INDUCTION_DIR)/back_end,-D BACK_END,prove,abc pdr,timeout $(INDUCTION_TIMEOUT))
	@grep -q 'DONE (PASS' $(INDUCTION_DIR)/back_end/proof.log

# The back end by k-induction.
signature-induction-back-end-k: eco2-source
	$(call induction_run,$(INDUCTION_DIR)/back_end_k,-D BACK_END,prove,smtbmc yices,depth $(INDUCTION_DEPTH)\ntimeout $(INDUCTION_TIMEOUT))
	@grep -q 'DONE (PASS' $(INDUCTION_DIR)/back_end_k/proof.log

# The lemmas and the claim together by PDR.
signature-induction-pdr: eco2-source
	$(call induction_run,$(INDUCTION_DIR)/pdr,,prove,abc pdr,timeout $(INDUCTION_TIMEOUT))
	@grep -q 'DONE (PASS' $(INDUCTION_DIR)/pdr/proof.log

# The lemmas over the first cycles only, to catch a wrong lemma early. This is no proof.
signature-induction-lemmas-bmc: eco2-source
	$(call induction_run,$(INDUCTION_DIR)/lemmas_bmc,,bmc,abc bmc3,depth $(INDUCTION_BOUND_DEPTH))
	@grep -q 'DONE (PASS' $(INDUCTION_DIR)/lemmas_bmc/proof.log

# The count and the lemmas that tie the pipe together, without the timing lemmas and the claim.
signature-induction-count: eco2-source
	$(call induction_run,$(INDUCTION_DIR)/count,-D COUNT_ONLY,prove,smtbmc yices,depth $(INDUCTION_DEPTH)\ntimeout $(INDUCTION_TIMEOUT))
	@grep -q 'DONE (PASS' $(INDUCTION_DIR)/count/proof.log
