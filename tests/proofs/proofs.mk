# SIGNATURE QUEUE
# The proof that outstanding_q stays within the signature queue runs for up to SIGNATURE_TIMEOUT seconds,
# so CI does not run it. The cover and the lowered bound show that the claim is reached and can fail.
SIGNATURE_DIR = $(BUILD)/proofs/signature_queue
SIGNATURE_RTL = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/hoodoo_rmd_eco2.json)
SIGNATURE_TIMEOUT ?= 3600
SIGNATURE_DEPTH ?= 110
SIGNATURE_OTHER_DEFINES = -D RMD_PIXELS_PER_CYCLE=2

.PHONY: signature-proof signature-proof-other signature-cover signature-bound-fault

# $(1) folder, $(2) defines, $(3) mode, $(4) engine, $(5) options, $(6) cuts
define signature_run
	@rm -rf $(1) && mkdir -p $(1)
	PROOF_SCRIPT=tests/mutants/prepare.py PROOF_TOP=signature_queue PROOF_OUT=$(1)/design.il \
	    PROOF_DEFINES="$(2)" PROOF_FILES="$(SIGNATURE_RTL) tests/proofs/signature_queue.sv" \
	    yosys -q -y tests/mutants/prepare.py > $(1)/prepare.log 2>&1 || { tail -20 $(1)/prepare.log; exit 1; }
	@cp tests/proofs/cut.ys $(1)/
	@printf '[options]\nmode $(3)\n$(5)\n\n[engines]\n$(4)\n\n[script]\nread_rtlil design.il\nhierarchy -top signature_queue\n$(if $(6),script cut.ys\n)prep -top signature_queue\n\n[files]\ndesign.il\ncut.ys\n' > $(1)/proof.sby
	@cd $(1) && sby -f proof.sby > proof.log 2>&1; \
	    grep -E 'summary: (engine|successful|  failed|  reached)|DONE' proof.log | sed 's/^SBY [0-9:]* //'
endef

# The claim must hold: only PASS passes.
signature-proof: eco2-source
	$(call signature_run,$(SIGNATURE_DIR)/one,,prove,abc pdr,timeout $(SIGNATURE_TIMEOUT),cut)
	@grep -q 'DONE (PASS' $(SIGNATURE_DIR)/one/proof.log

signature-proof-other: eco2-source
	$(call signature_run,$(SIGNATURE_DIR)/other,$(SIGNATURE_OTHER_DEFINES),prove,abc pdr,timeout $(SIGNATURE_TIMEOUT),cut)
	@grep -q 'DONE (PASS' $(SIGNATURE_DIR)/other/proof.log

# The RTL alone, without the free registers, so that the trace is one of the block.
signature-cover: eco2-source
	$(call signature_run,$(SIGNATURE_DIR)/cover,-D REACH,cover,smtbmc yices,depth $(SIGNATURE_DEPTH),)
	@grep -q 'DONE (PASS' $(SIGNATURE_DIR)/cover/proof.log

# The proof's harness with the bound lowered by one must fail with a trace of the RTL.
signature-bound-fault: eco2-source
	$(call signature_run,$(SIGNATURE_DIR)/bound_fault,-D LOWER_BOUND,bmc,abc bmc3,depth $(SIGNATURE_DEPTH),)
	@grep -q 'DONE (FAIL' $(SIGNATURE_DIR)/bound_fault/proof.log
