# MUTANT PROOFS
# Survivors of the sign-off mutant check that nothing at the ports can see, each proved against the
# RTL. They take minutes, so CI does not run them. mutant-proofs-other repeats those that hold at
# both values of PIXELS_PER_CYCLE with the other value.
MUTANT_DIR = $(BUILD)/mutants
MUTANT_PROOFS = slots_cfa slots_chroma white_window white_slot
MUTANT_OTHER_PROOFS = white_window white_slot

# u_decoder.active_cfa_q loaded in every cycle but that of a header taken
slots_cfa_MUTANT = active_cfa_every_cycle
slots_cfa_WRAPPER = slots.sv
slots_cfa_HARNESS = slots_proof.sv
slots_cfa_TOP = slots_proof
slots_cfa_LOOSE = u_decoder\.active_cfa_q u_decoder\.d_cfa_q g_queue.*slot_q stream_slot_q
slots_cfa_ENGINE = smtbmc yices
slots_cfa_OPTIONS = depth 4

# the same for u_decoder.active_chroma_shift_q
slots_chroma_MUTANT = active_chroma_every_cycle
slots_chroma_WRAPPER = slots.sv
slots_chroma_HARNESS = slots_proof.sv
slots_chroma_TOP = slots_proof
slots_chroma_DEFINES = -D CHROMA_SHIFT
slots_chroma_LOOSE = u_decoder\.active_chroma_shift_q u_decoder\.d_chroma_shift_q g_queue.*slot_q stream_slot_q
slots_chroma_ENGINE = smtbmc yices
slots_chroma_OPTIONS = depth 4

# the RTL alone: every neighbor of a white centre inside a row is of the centre's row slot
white_window_HARNESS = white_window.sv
white_window_TOP = white_window
white_window_ENGINE = abc pdr

# u_white.window_slot_q[2] stuck at 1, with what white_window proves as its assumption
white_slot_MUTANT = window_slot_stuck
white_slot_HARNESS = white_pair.sv
white_slot_TOP = white_pair
white_slot_LOOSE = window_slot_q u_inside\.data_q weight_q weight_total_q product_q acc_q u_reciprocal\. \
    u_numerator\. quotient_high_q quotient_low_q ^exponent_q out_pair
white_slot_PRODUCTS = 1
white_slot_ENGINE = abc pdr

MUTANT_TIMEOUT ?= 3600
OTHER_PROOF_DEFINES = -D RMD_PIXELS_PER_CYCLE=2

.PHONY: mutant-proofs mutant-proofs-other $(addprefix proof-,$(MUTANT_PROOFS)) $(addprefix proof-other-,$(MUTANT_OTHER_PROOFS))
mutant-proofs: $(addprefix proof-,$(MUTANT_PROOFS))

mutant-proofs-other: $(addprefix proof-other-,$(MUTANT_OTHER_PROOFS))

# $(1) proof name, $(2) folder, $(3) extra defines
define mutant_proof
	@rm -rf $(2) && mkdir -p $(2)
	@touch $(2)/mutant.files
	$(if $($(1)_MUTANT),python3 tests/mutants/mutate.py $($(1)_MUTANT) $(2)/mutant \
	    $(addprefix tests/mutants/,$($(1)_WRAPPER)) > $(2)/mutant.files)
	PROOF_SCRIPT=tests/mutants/prepare.py PROOF_TOP=$($(1)_TOP) PROOF_OUT=$(2)/design.il \
	    PROOF_DEFINES="$($(1)_DEFINES) $(3)" PROOF_LOOSE='$($(1)_LOOSE)' PROOF_PRODUCTS=$($(1)_PRODUCTS) \
	    PROOF_FILES="$(BENCH_RTL) $(addprefix tests/mutants/,$($(1)_WRAPPER)) $$(cat $(2)/mutant.files) \
	    tests/mutants/$($(1)_HARNESS)" yosys -q -y tests/mutants/prepare.py > $(2)/prepare.log 2>&1 \
	    || { tail -20 $(2)/prepare.log; exit 1; }
	@grep '^prepare:' $(2)/prepare.log
	@printf '[options]\nmode prove\ntimeout $(MUTANT_TIMEOUT)\n$($(1)_OPTIONS)\n\n[engines]\n$($(1)_ENGINE)\n\n[script]\nread_rtlil design.il\nprep -top $($(1)_TOP)\n\n[files]\ndesign.il\n' > $(2)/proof.sby
	@cd $(2) && sby -f proof.sby > proof.log 2>&1; status=$$?; \
	    grep -E 'summary: (engine|successful|  failed)|DONE' proof.log | sed 's/^SBY [0-9:]* //'; exit $$status
endef

$(addprefix proof-,$(MUTANT_PROOFS)): proof-%:
	$(call mutant_proof,$*,$(MUTANT_DIR)/$*,)

$(addprefix proof-other-,$(MUTANT_OTHER_PROOFS)): proof-other-%:
	$(call mutant_proof,$*,$(MUTANT_DIR)/other/$*,$(OTHER_PROOF_DEFINES))
