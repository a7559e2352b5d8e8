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
# A tape-out grade's change of release 1.3 is a configuration of its own, GRADE_eco1, whose final database is the
# grade's tape-out database with spare cells rewired. ECO_BASE names that grade. Whether a configuration runs on a
# changed copy that eco/ makes is a property of its own, read from its design description: the 1.3 changes and
# the derivative take that of 1.3, and the layouts of release 1.6 (GRADE_eco2), laid out whole, that of 1.6.
TAPEOUT_GRADES = hoodoo_rmd hoodoo_rmd_1200
ECO_BASE := $(patsubst %_eco1,%,$(filter $(addsuffix _eco1,$(TAPEOUT_GRADES)),$(GRADE)))
CHANGED_COPY := $(shell python3 -c 'import json, sys; files = json.load(open(sys.argv[1]))["files"]; \
    print("eco2-source" if any(f.startswith("build/eco2_source/") for f in files) else \
          "eco-source" if any(f.startswith("build/eco1_source/") for f in files) else "")' $(DESIGN_JSON))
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

# DEFINES
# The design description's defines reach synthesis, the equivalence reference, the simulators and the checks'
# elaboration. The bench's own defines join them where the bench is built.
DEFINES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1])).get("defines") or []))' $(DESIGN_JSON))
LANES := $(or $(patsubst RMD_PIXELS_PER_CYCLE=%,%,$(filter RMD_PIXELS_PER_CYCLE=%,$(DEFINES))),1)
BENCH_DEFINES := $(sort $(DEFINES) $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"].get("defines") or []))' $(DESIGN_JSON)))

.PHONY: all synth ci-flow
all: place

include flow/flow.mk
include eco/source.mk
include tools/tools.mk
include flow/eco.mk

synth: $(NETLIST)

# The flow through global placement, its checks, and the proof of its netlist against the RTL.
ci-flow: place-report lane-registers equiv

# SIGN-OFF
# The whole flow from a clean checkout to GDS, the sign-off command on it, then the project's own checks
# on the routed netlist and DEF. Both parts run, and either one failing fails the target.
FINAL_NETLIST = $(FLOW_BUILD)/6_final.v
FINAL_DEF = $(FLOW_BUILD)/6_final.def

# A released layout's final DEF is also compared with the hash that its release recorded.
.PHONY: signoff
signoff:
	@status=0; \
	$(MAKE) --no-print-directory signoff-command || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory released-def || status=1; \
	exit $$status

# RELEASED LAYOUTS
# The MD5 of each released layout's final DEF, from flow/released.json. A configuration that is not released passes.
RELEASED_DEF ?= $(FLOW_BUILD)/6_final.def
RELEASED_MD5 = $(shell python3 -c 'import json, sys; print(json.load(open("flow/released.json")).get(sys.argv[1], ""))' $(GRADE))

.PHONY: released-def
released-def:
ifneq ($(RELEASED_MD5),)
	python3 tests/check_def_hash.py --def $(RELEASED_DEF) --md5 $(RELEASED_MD5)
else
	@echo "released-def: $(GRADE) is not a released layout"
endif

include tb/bench.mk
include tools/sim.mk
include tests/mutants/mutants.mk
include tests/proofs/white_hold.mk
include tests/proofs/proofs.mk
include tests/proofs/signature_induction.mk
include flow/checks.mk

ifneq ($(ECO_BASE),)
OWN_CHECKS += eco-wiring eco-spares
endif

# FUNCTION
# The bench on the RTL with its coverage and mutants, through the sign-off command, and the model's own tests.
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: function function-grades model-test ci
function: $(CHANGED_COPY)
	signoff run $(SIGNOFF_CONFIG) --only $(FUNCTION_CHECKS) -j $(THREADS) --out $(BUILD)/signoff/function

# A configuration on the changed copy runs the bench on it and on its own protocol case, which a clean checkout lacks.
signoff-command: $(CHANGED_COPY)

# The faster grade differs in its period alone, so its lock, design description and bench are checked here, as
# are those of both metal-only changes, of the derivative at two pixels a cycle and of the compact layout, on the
# changed copy of 1.3, and those of both functional changes, on the changed copy of 1.6.
OTHER_GRADES = hoodoo_rmd_1200 hoodoo_rmd_eco1 hoodoo_rmd_1200_eco1 hoodoo_rmd_x2 hoodoo_rmd_compact hoodoo_rmd_eco2 \
    hoodoo_rmd_1200_eco2
function-grades:
	@for grade in $(OTHER_GRADES); do \
	    $(MAKE) --no-print-directory function GRADE=$$grade FUNCTION_CHECKS=lock,design,bench || exit 1; \
	done

# The tests of the functional change's ECO scripts of releases 1.6 and 1.7 stay with them, outside the build.
ECO_SCRIPT_TESTS = tests/test_eco2_checks.py tests/test_eco2_logic.py

model-test:
	python3 -m pytest -q tests $(addprefix --ignore=,$(ECO_SCRIPT_TESTS))

# CI
# Every step runs, and the last line counts them.
CI_STEPS = model-test function function-grades stall-sweep hold-monitor hold-monitor-fault gate-monitor gate-monitor-fault white-hold-proof ci-flow early

ci:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "== $$step failed"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0
