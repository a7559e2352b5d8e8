# TESTBENCH RUNS
BUILD ?= build
DESIGN_JSON ?= design.json
BENCH_DIR = $(BUILD)/tb

design_list = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); [value := value[key] for key in sys.argv[2:]]; print(" ".join(value))' $(DESIGN_JSON) $(1))
BENCH_RTL = $(call design_list,files)
BENCH_FILES = $(call design_list,bench files)
BENCH_TOP = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(DESIGN_JSON))
BENCH_PERIOD = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(DESIGN_JSON))

# Run names join the plusargs with commas (test=mix,seed=1)
BENCH_RUNS ?= $(shell python3 -c 'import json, sys; print(" ".join(entry.replace("+", "").replace(" ", ",") for entry in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(DESIGN_JSON))

# VERILATOR
# The verdict skips lines starting with "- ", which the runtime prints after $finish.
OTHER_DEFINES = +define+RMD_PIXELS_PER_CYCLE=2
VERILATOR_BENCH = $(BENCH_DIR)/verilator/V$(BENCH_TOP)
VERILATOR_OTHER_BENCH = $(BENCH_DIR)/verilator_other/V$(BENCH_TOP)

# $(1) extra options
define verilator_build
	@mkdir -p $(@D)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique -j 2 \
	    $(addprefix +define+,$(BENCH_DEFINES)) $(1) --top-module $(BENCH_TOP) -Mdir $(@D) -o V$(BENCH_TOP) $(BENCH_RTL) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	    || { tail -20 $(@D)/build.log; exit 1; }
endef

# $(1) bench binary, whose folder takes the logs
define verilator_runs
	@status=0; for run in $(BENCH_RUNS); do \
	    log=$(dir $(1))$$run.log; start=$$(date +%s.%N); \
	    $(1) $(VERILATOR_START) $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	    else verdict=FAIL; status=1; grep -m 1 -E "BENCH FAIL|%Error" $$log; fi; \
	    printf '%-24s %-5s %6.1f s\n' $$run $$verdict $$seconds; \
	done; exit $$status
endef

$(VERILATOR_BENCH): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES)
	$(call verilator_build,)

$(VERILATOR_OTHER_BENCH): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES)
	$(call verilator_build,$(OTHER_DEFINES))

VERILATOR_START ?= +verilator+rand+reset+2 +verilator+seed+1

.PHONY: bench-verilator bench-other
bench-verilator: $(VERILATOR_BENCH)
	$(call verilator_runs,$(VERILATOR_BENCH))

bench-other: $(VERILATOR_OTHER_BENCH)
	$(call verilator_runs,$(VERILATOR_OTHER_BENCH))

# STALL SWEEP
# Periodic out_ready stalls of every length and phase against the latency bound, at both sizes, on cases that
# tests/stall_sweep.py writes into the build folder. Each binary runs from there, where it finds them.
SWEEP_DIR = $(BENCH_DIR)/stall_sweep

$(SWEEP_DIR)/runs.txt: tests/stall_sweep.py tests/gen_cases.py model/rmd_model.py
	@mkdir -p $(SWEEP_DIR)/tests/cases
	python3 tests/stall_sweep.py --cases $(SWEEP_DIR)/tests/cases --list $@.new > $(SWEEP_DIR)/cases.log
	@mv $@.new $@

.PHONY: stall-sweep
stall-sweep: $(SWEEP_DIR)/runs.txt $(VERILATOR_BENCH) $(VERILATOR_OTHER_BENCH)
	@status=0; for bench in $(abspath $(VERILATOR_BENCH) $(VERILATOR_OTHER_BENCH)); do \
	    passed=0; failed=0; worst=0; \
	    for run in $$(cat $(SWEEP_DIR)/runs.txt); do \
	        log=$(SWEEP_DIR)/$$(basename $$(dirname $$bench))_$${run#test=}.log; \
	        (cd $(SWEEP_DIR) && $$bench $(VERILATOR_START) +$$run +period_ns=$(BENCH_PERIOD)) > $$log 2>&1; \
	        if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	            passed=$$((passed + 1)); else failed=$$((failed + 1)); grep -m 1 -E "BENCH FAIL|%Error" $$log || echo "$$run: no verdict"; fi; \
	        cycles=$$(sed -n 's/^latency bound: .* worst \([0-9]*\) cycles.*/\1/p' $$log); \
	        if [ -z "$$cycles" ]; then failed=$$((failed + 1)); echo "$$run: no latency bound line"; \
	        elif [ $$cycles -gt $$worst ]; then worst=$$cycles; fi; \
	    done; \
	    echo "stall sweep $$(basename $$(dirname $$bench)): $$passed passed, $$failed failed, worst latency $$worst cycles"; \
	    test $$failed -eq 0 || status=1; \
	done; exit $$status
