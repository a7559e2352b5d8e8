THREADS ?= 8

# SPEED GRADE
# Each grade has its own design description, sign-off configuration, build folder and views. The constraints
# take the functional period from the design description through CLOCK_PERIOD_PS.
GRADE ?= hoodoo_rmd
ifeq ($(GRADE),hoodoo_rmd)
BUILD ?= build
DESIGN_JSON ?= design.json
else
BUILD ?= build/$(GRADE)
DESIGN_JSON ?= designs/$(GRADE).json
endif
SIGNOFF_CONFIG = signoff/$(GRADE).toml

# METAL-ONLY CHANGE
# A grade's change after tape-out is a configuration of its own, GRADE_eco1, whose final database is the
# grade's tape-out database with spare cells rewired. ECO_BASE names that grade.
ECO_BASE := $(patsubst %_eco1,%,$(filter %_eco1,$(GRADE)))
ECO_GRADE = $(if $(ECO_BASE),,$(GRADE)_eco1)
ifneq ($(ECO_BASE),)
TAPEOUT_BUILD = $(if $(filter hoodoo_rmd,$(ECO_BASE)),build,build/$(ECO_BASE))/flow
TAPEOUT_DEF = $(TAPEOUT_BUILD)/6_final.def
TAPEOUT_NETLIST = $(TAPEOUT_BUILD)/6_final.v
ECO_PLAN = eco/$(GRADE).json
FLOORPLAN_PLAN = $(TAPEOUT_BUILD)/floorplan_plan.json
SLICE_PLAN = $(TAPEOUT_BUILD)/slices.json
SYNTH_NETLIST = $(TAPEOUT_BUILD)/synth/hoodoo_rmd.v
endif
CLOCK_PERIOD_PS := $(shell python3 -c 'import json, sys; print("%g" % round(1000 * json.load(open(sys.argv[1]))["clocks"][0]["period_ns"], 3))' $(DESIGN_JSON))
export CLOCK_PERIOD_PS

.PHONY: all synth ci-flow
all: place

include flow/flow.mk
include eco/source.mk
include tools/tools.mk
include flow/eco.mk

synth: $(NETLIST)

# The flow through global placement, its checks, and the proof of its netlist against the RTL.
ci-flow: place-report equiv

# SIGN-OFF
# The whole flow from a clean checkout to GDS, the sign-off command on it, then the project's own checks
# on the routed netlist and DEF. Both parts run, and either one failing fails the target.
FINAL_NETLIST = $(FLOW_BUILD)/6_final.v
FINAL_DEF = $(FLOW_BUILD)/6_final.def

# A grade's run goes on to its metal-only change, which is signed off in the same way.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(if $(ECO_GRADE),$(MAKE) --no-print-directory signoff GRADE=$(ECO_GRADE) || status=1;) \
	exit $$status

include tb/bench.mk
include tools/sim.mk
include tests/mutants/mutants.mk
include flow/checks.mk

ifneq ($(ECO_BASE),)
OWN_CHECKS += eco-wiring eco-spares
endif

# FUNCTION
# The bench on the RTL with its coverage and mutants, through the sign-off command, and the model's own tests.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function function-grades model-test ci
function: $(if $(ECO_BASE),eco-source)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function

# A change's sign-off runs the bench on the changed copy and its own protocol case, which a clean checkout lacks.
signoff-command: $(if $(ECO_BASE),eco-source)

# The faster grade differs in its period alone, so its lock, design description and bench are checked here, as
# are those of both metal-only changes, on the changed copy.
OTHER_GRADES = hoodoo_rmd_1200 hoodoo_rmd_eco1 hoodoo_rmd_1200_eco1
function-grades:
	@for grade in $(OTHER_GRADES); do \
	    $(MAKE) --no-print-directory function GRADE=$$grade FUNCTION_CHECKS=lock,design,bench || exit 1; \
	done

model-test:
	python3 -m pytest -q tests

# CI
# Every step runs, and the last line counts them.
CI_STEPS = model-test function function-grades ci-flow early

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
