# WHITE CAPTURE HOLD PROOF
# The white capture's hold register never loads at one pixel a cycle, by PDR and by induction. The same
# harness must fail at two pixels a cycle, and cover runs must reach a take at both sizes and a hold load
# at two. Each run passes only on its expected verdict.
WHITE_HOLD_DIR = $(BUILD)/proofs/white_hold
WHITE_HOLD_RUNS = prove_one induction_one prove_two cover_one cover_two
WHITE_HOLD_TIMEOUT ?= 1800
WHITE_HOLD_ONE ?= -D RMD_PIXELS_PER_CYCLE=1
WHITE_HOLD_TWO ?= -D RMD_PIXELS_PER_CYCLE=2

white_hold_prove_one_DEFINES = $(WHITE_HOLD_ONE)
white_hold_prove_one_MODE = prove
white_hold_prove_one_ENGINE = abc pdr
white_hold_prove_one_EXPECT = PASS

white_hold_induction_one_DEFINES = $(WHITE_HOLD_ONE) -D WHITE_HOLD_STEPS
white_hold_induction_one_MODE = prove
white_hold_induction_one_ENGINE = smtbmc yices
white_hold_induction_one_OPTIONS = depth 2
white_hold_induction_one_EXPECT = PASS

white_hold_prove_two_DEFINES = $(WHITE_HOLD_TWO)
white_hold_prove_two_MODE = prove
white_hold_prove_two_ENGINE = abc pdr
white_hold_prove_two_EXPECT = FAIL

white_hold_cover_one_DEFINES = $(WHITE_HOLD_ONE) -D WHITE_HOLD_COVER
white_hold_cover_one_MODE = cover
white_hold_cover_one_ENGINE = smtbmc yices
white_hold_cover_one_OPTIONS = depth 40
white_hold_cover_one_EXPECT = PASS

white_hold_cover_two_DEFINES = $(WHITE_HOLD_TWO) -D WHITE_HOLD_COVER
white_hold_cover_two_MODE = cover
white_hold_cover_two_ENGINE = smtbmc yices
white_hold_cover_two_OPTIONS = depth 40
white_hold_cover_two_EXPECT = PASS

.PHONY: white-hold-proof $(addprefix white-hold-,$(WHITE_HOLD_RUNS))
white-hold-proof: $(addprefix white-hold-,$(WHITE_HOLD_RUNS))

# An expected failure counts only on the claim itself, not on the harness's own checks.
$(addprefix white-hold-,$(WHITE_HOLD_RUNS)): white-hold-%:
	@rm -rf $(WHITE_HOLD_DIR)/$* && mkdir -p $(WHITE_HOLD_DIR)/$*
	@PROOF_SCRIPT=tests/mutants/prepare.py PROOF_TOP=white_hold PROOF_OUT=$(WHITE_HOLD_DIR)/$*/design.il \
	    PROOF_DEFINES="$(white_hold_$*_DEFINES)" PROOF_FILES="$(BENCH_RTL) tests/proofs/white_hold.sv" \
	    yosys -q -y tests/mutants/prepare.py > $(WHITE_HOLD_DIR)/$*/prepare.log 2>&1 \
	    || { tail -20 $(WHITE_HOLD_DIR)/$*/prepare.log; exit 1; }
	@printf '[options]\nmode $(white_hold_$*_MODE)\ntimeout $(WHITE_HOLD_TIMEOUT)\n$(white_hold_$*_OPTIONS)\n\n[engines]\n$(white_hold_$*_ENGINE)\n\n[script]\nread_rtlil design.il\nprep -top white_hold\n\n[files]\ndesign.il\n' \
	    > $(WHITE_HOLD_DIR)/$*/proof.sby
	@cd $(WHITE_HOLD_DIR)/$* && sby -f proof.sby > proof.log 2>&1; \
	    verdict=$$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' proof.log); \
	    seconds=$$(sed -n 's/.*Elapsed clock time .*(\([0-9]*\))$$/\1/p' proof.log); \
	    if [ "$$verdict" = FAIL ] && ! grep -q 'failed assertion white_hold.no_hold_load ' proof.log; then \
	        verdict="FAIL, not on the claim"; fi; \
	    grep -E 'summary: +(failed assertion|reached cover)' proof.log | sed 's/^SBY [0-9:]* \[[a-z]*\] summary: */    /'; \
	    printf 'white hold %-14s %-47s %-13s expected %s, got %s, %s s\n' $* '$(strip $(white_hold_$*_DEFINES))' \
	        '$(white_hold_$*_ENGINE)' $(white_hold_$*_EXPECT) "$${verdict:-no verdict}" "$${seconds:-?}"; \
	    test "$$verdict" = $(white_hold_$*_EXPECT)
