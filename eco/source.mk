# METAL-ONLY CHANGE, RELEASE 1.3
# The base sources stay as released. The change is a set of patches applied to a copy, and the bench takes
# the copy through its own design descriptions.
ECO_SOURCE = build/eco1_source
ECO_PATCHES = eco/rtl.patch eco/model.patch eco/cases.patch
ECO_RTL = $(addprefix $(ECO_SOURCE)/,$(wildcard rtl/*.sv))
ECO_COPIES = $(ECO_RTL) $(ECO_SOURCE)/model/rmd_model.py $(ECO_SOURCE)/tests/gen_cases.py

# The new case is written beside the committed ones, and the runs it does not replace must still match them.
ECO_CASE = tests/cases/protocol_eco1
ECO_CASE_FILES = $(addprefix $(ECO_CASE)/,params.hex input.hex expected.hex latency.hex valid.hex ready.hex stalls.hex)
ECO_KEPT_RUNS = workload backpressure input_gaps edges early_header reset_input reset_output mix_seed1 mix_seed2 \
    narrowing mix_seed3
ECO_KEPT_CASES = $(wildcard $(addprefix tests/cases/,$(addsuffix /*.hex,$(ECO_KEPT_RUNS))))

# A copy or case that was edited by hand no longer matches its recorded hash, and dropping the input stamp
# then rebuilds everything from the base sources.
$(ECO_SOURCE)/inputs.sha256: $(wildcard rtl/*.sv) model/rmd_model.py tests/gen_cases.py $(ECO_PATCHES) eco/source.mk \
    $(ECO_KEPT_CASES) FORCE
	@sha256sum --check --status $(ECO_SOURCE)/outputs.sha256 2>/dev/null || rm -f $@
	$(stamp)

# PATCHED COPY
# A patch that needs fuzz or leaves a reject fails, and the copy is removed so that the next run starts over.
$(ECO_COPIES) &: $(ECO_SOURCE)/inputs.sha256
	@rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tests
	@mkdir -p $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tests
	cp rtl/*.sv $(ECO_SOURCE)/rtl/
	cp model/rmd_model.py $(ECO_SOURCE)/model/
	cp tests/gen_cases.py $(ECO_SOURCE)/tests/
	@for file in $(ECO_PATCHES); do \
	    echo "patch $$file"; \
	    patch -p1 --force --fuzz=0 --no-backup-if-mismatch --directory=$(ECO_SOURCE) --input=$(CURDIR)/$$file \
	        || { rm -rf $(ECO_SOURCE)/rtl $(ECO_SOURCE)/model $(ECO_SOURCE)/tests; exit 1; }; \
	done

# CASES
# The kept runs are checked first, so that a failed check leaves no case behind to look current.
$(ECO_CASE_FILES) &: $(ECO_COPIES)
	python3 $(ECO_SOURCE)/tests/gen_cases.py --cases tests/cases --check $(ECO_KEPT_RUNS) \
	    || { rm -rf $(ECO_CASE); exit 1; }
	python3 $(ECO_SOURCE)/tests/gen_cases.py --cases tests/cases protocol_eco1 || { rm -rf $(ECO_CASE); exit 1; }
	@sha256sum $(ECO_COPIES) $(ECO_CASE_FILES) > $(ECO_SOURCE)/outputs.sha256

.PHONY: eco-source
eco-source: $(ECO_CASE_FILES)

# FUNCTIONAL CHANGE, RELEASE 1.6
# The signature patches go on top of those of 1.3, in a copy of their own, since x2 and the compact layout keep
# the function of 1.3. The changed case replaces protocol_eco1 in the two changes' design descriptions.
ECO2_SOURCE = build/eco2_source
ECO2_PATCHES = $(ECO_PATCHES) eco/signature_rtl.patch eco/signature_model.patch eco/signature_cases.patch
ECO2_RTL = $(addprefix $(ECO2_SOURCE)/,$(wildcard rtl/*.sv))
ECO2_COPIES = $(ECO2_RTL) $(ECO2_SOURCE)/model/rmd_model.py $(ECO2_SOURCE)/tests/gen_cases.py
ECO2_CASE = tests/cases/protocol_eco2
ECO2_CASE_FILES = $(addprefix $(ECO2_CASE)/,params.hex input.hex expected.hex latency.hex valid.hex ready.hex stalls.hex)

$(ECO2_SOURCE)/inputs.sha256: $(wildcard rtl/*.sv) model/rmd_model.py tests/gen_cases.py $(ECO2_PATCHES) eco/source.mk \
    $(ECO_KEPT_CASES) FORCE
	@sha256sum --check --status $(ECO2_SOURCE)/outputs.sha256 2>/dev/null || rm -f $@
	$(stamp)

$(ECO2_COPIES) &: $(ECO2_SOURCE)/inputs.sha256
	@rm -rf $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/model $(ECO2_SOURCE)/tests
	@mkdir -p $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/model $(ECO2_SOURCE)/tests
	cp rtl/*.sv $(ECO2_SOURCE)/rtl/
	cp model/rmd_model.py $(ECO2_SOURCE)/model/
	cp tests/gen_cases.py $(ECO2_SOURCE)/tests/
	@for file in $(ECO2_PATCHES); do \
	    echo "patch $$file"; \
	    patch -p1 --force --fuzz=0 --no-backup-if-mismatch --directory=$(ECO2_SOURCE) --input=$(CURDIR)/$$file \
	        || { rm -rf $(ECO2_SOURCE)/rtl $(ECO2_SOURCE)/model $(ECO2_SOURCE)/tests; exit 1; }; \
	done

$(ECO2_CASE_FILES) &: $(ECO2_COPIES)
	python3 $(ECO2_SOURCE)/tests/gen_cases.py --cases tests/cases --check $(ECO_KEPT_RUNS) \
	    || { rm -rf $(ECO2_CASE); exit 1; }
	python3 $(ECO2_SOURCE)/tests/gen_cases.py --cases tests/cases protocol_eco2 || { rm -rf $(ECO2_CASE); exit 1; }
	@sha256sum $(ECO2_COPIES) $(ECO2_CASE_FILES) > $(ECO2_SOURCE)/outputs.sha256

.PHONY: eco2-source
eco2-source: $(ECO2_CASE_FILES)
