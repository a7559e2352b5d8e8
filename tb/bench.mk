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

# HOLD MONITOR
# The bench at both sizes with tests/hold_monitor.sv bound into the read captures, on every bench run and every
# stall sweep case. A run fails on its verdict, on a monitor error, or when a monitored capture printed no summary.
# The final blocks print the summaries after BENCH PASS, so the verdict skips them as it skips the runtime's lines.
MONITOR_FILES = tests/hold_monitor.sv
MONITOR_CAPTURES = 2
MONITOR_SAYS = hold monitor .*: (overwrite|underflow) at
MONITOR_BENCH = $(BENCH_DIR)/verilator_monitor/V$(BENCH_TOP)
MONITOR_OTHER_BENCH = $(BENCH_DIR)/verilator_monitor_other/V$(BENCH_TOP)

$(MONITOR_BENCH): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(MONITOR_FILES)
	$(call verilator_build,$(MONITOR_FILES))

$(MONITOR_OTHER_BENCH): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(MONITOR_FILES)
	$(call verilator_build,$(OTHER_DEFINES) $(MONITOR_FILES))

# $(1) bench binary, whose folder takes the logs, $(2) bench runs, $(3) list of stall sweep runs or nothing.
# The caller sets status, which a failed run sets to 1.
define monitor_runs
	bench=$(abspath $(1)); folder=$(abspath $(dir $(1))); runs=0; failed=0; errors=0; \
	: > $$folder/summaries.txt; \
	for run in $(2) $(if $(3),$$(sed 's/^/sweep:/' $(3))); do \
	    case $$run in \
	    sweep:*) run=$${run#sweep:}; log=$$folder/sweep_$${run#test=}.log; \
	        (cd $(SWEEP_DIR) && $$bench $(VERILATOR_START) +$$run +period_ns=$(BENCH_PERIOD)) > $$log 2>&1;; \
	    *) log=$$folder/$$run.log; \
	        $$bench $(VERILATOR_START) $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1;; \
	    esac; \
	    runs=$$((runs + 1)); \
	    found=$$(grep -c -E '$(MONITOR_SAYS)' $$log); errors=$$((errors + found)); \
	    grep '^hold monitor .* takes, ' $$log >> $$folder/summaries.txt; \
	    summaries=$$(grep -c '^hold monitor .* takes, ' $$log); \
	    if [ "$$(grep -v -e '^- ' -e '^hold monitor ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log \
	        || [ $$found -ne 0 ] || [ $$summaries -ne $(MONITOR_CAPTURES) ]; then \
	        failed=$$((failed + 1)); echo "$$run: FAIL, $$found monitor errors, $$summaries of $(MONITOR_CAPTURES) summaries"; \
	        grep -m 1 -E '$(MONITOR_SAYS)' $$log || grep -m 1 -E "BENCH FAIL|%Error" $$log; \
	    fi; \
	done; \
	awk -v name=$$(basename $$folder) -v runs=$$runs -v failed=$$failed -v errors=$$errors \
	    '{ capture = $$3; sub(/:$$/, "", capture); sub(/.*\./, "", capture); \
	       if (!(capture in takes)) captures = captures " " capture; \
	       takes[capture] += $$4; loads[capture] += $$6; all_takes += $$4; all_loads += $$6 } \
	     END { count = split(captures, order, " "); \
	           for (i = 1; i <= count; i++) each = each sprintf("%s %s %d and %d", i > 1 ? "," : ", of which", \
	               order[i], takes[order[i]], loads[order[i]]); \
	           printf "hold monitor %s: %d runs, %d failed, %d monitor errors, %d takes and %d hold loads seen%s\n", \
	               name, runs, failed, errors, all_takes, all_loads, each }' $$folder/summaries.txt; \
	test $$failed -eq 0 || status=1
endef

.PHONY: hold-monitor
hold-monitor: $(SWEEP_DIR)/runs.txt $(MONITOR_BENCH) $(MONITOR_OTHER_BENCH)
	@status=0; \
	$(call monitor_runs,$(MONITOR_BENCH),$(BENCH_RUNS),$(SWEEP_DIR)/runs.txt); \
	$(call monitor_runs,$(MONITOR_OTHER_BENCH),$(BENCH_RUNS),$(SWEEP_DIR)/runs.txt); \
	exit $$status

# PLANTED FAULTS
# Each patch breaks the hold register in a copy of the read capture, and the monitored bench on that copy must
# fail with the monitor's message for the condition named. The copy replaces rtl/rmd_read_capture.sv in the build.
HOLD_FAULTS = hold_overwrite hold_underflow
HOLD_FAULT_RUNS = test=workload
HOLD_FAULT_DIR = $(BENCH_DIR)/verilator_monitor_fault
HOLD_FAULT_PATCHES = $(foreach fault,$(HOLD_FAULTS),tests/cases/$(fault)/$(fault).patch)
hold_overwrite_SAYS = overwrite
hold_underflow_SAYS = underflow

$(HOLD_FAULT_DIR)/%/rtl/rmd_read_capture.sv: rtl/rmd_read_capture.sv $(HOLD_FAULT_PATCHES)
	@rm -rf $(@D) && mkdir -p $(@D)
	cp rtl/rmd_read_capture.sv $@
	patch -p1 --force --fuzz=0 --no-backup-if-mismatch --directory=$(HOLD_FAULT_DIR)/$* \
	    --input=$(CURDIR)/tests/cases/$*/$*.patch > /dev/null || { rm -f $@; exit 1; }

$(HOLD_FAULT_DIR)/%/V$(BENCH_TOP): BENCH_RTL = $(filter-out rtl/rmd_read_capture.sv,$(call design_list,files))
$(HOLD_FAULT_DIR)/%/V$(BENCH_TOP): $(HOLD_FAULT_DIR)/%/rtl/rmd_read_capture.sv $(DESIGN_JSON) $(BENCH_RTL) \
    $(BENCH_FILES) $(MONITOR_FILES)
	$(call verilator_build,$(MONITOR_FILES) $<)

.PRECIOUS: $(HOLD_FAULT_DIR)/%/rtl/rmd_read_capture.sv $(HOLD_FAULT_DIR)/%/V$(BENCH_TOP)

# A fault is caught when its monitored runs fail and the monitor names its condition. Every fault runs.
.PHONY: hold-monitor-fault
hold-monitor-fault: $(foreach fault,$(HOLD_FAULTS),$(HOLD_FAULT_DIR)/$(fault)/V$(BENCH_TOP))
	@missed=0; for entry in $(foreach fault,$(HOLD_FAULTS),$(fault):$($(fault)_SAYS)); do \
	    fault=$${entry%%:*}; says=$${entry#*:}; status=0; \
	    $(call monitor_runs,$(HOLD_FAULT_DIR)/$$fault/V$(BENCH_TOP),$(HOLD_FAULT_RUNS),); \
	    if [ $$status -eq 0 ]; then missed=$$((missed + 1)); echo "hold fault $$fault: MISSED, the monitored bench passed"; \
	    elif ! grep -q -E "hold monitor .*: $$says at" $(foreach run,$(HOLD_FAULT_RUNS),$(HOLD_FAULT_DIR)/$$fault/$(run).log); then \
	        missed=$$((missed + 1)); echo "hold fault $$fault: MISSED, the monitor reported no $$says"; \
	    else echo "hold fault $$fault: caught as $$says"; fi; \
	done; test $$missed -eq 0

# GATE MONITOR
# The bench at both sizes with tests/gate_monitor.sv bound into the white and guided lanes, on every bench run and
# every stall sweep case. A run fails on its verdict, on a monitor error, or when a lane printed no summary.
GATE_FILES = tests/gate_monitor.sv
GATE_LANES = 2
GATE_SAYS = gate monitor [^ ]*: (stage [0-9]+|output) [a-z]
GATE_BENCH = $(BENCH_DIR)/verilator_gate/V$(BENCH_TOP)
GATE_OTHER_BENCH = $(BENCH_DIR)/verilator_gate_other/V$(BENCH_TOP)

$(GATE_BENCH): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(GATE_FILES)
	$(call verilator_build,$(GATE_FILES))

$(GATE_OTHER_BENCH): $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) $(GATE_FILES)
	$(call verilator_build,$(OTHER_DEFINES) $(GATE_FILES))

# $(1) bench binary, whose folder takes the logs, $(2) bench runs, $(3) list of stall sweep runs or nothing.
# The caller sets status, which a failed run sets to 1. The totals add up each lane's summaries.
define gate_runs
	bench=$(abspath $(1)); folder=$(abspath $(dir $(1))); runs=0; failed=0; errors=0; \
	: > $$folder/summaries.txt; \
	for run in $(2) $(if $(3),$$(sed 's/^/sweep:/' $(3))); do \
	    case $$run in \
	    sweep:*) run=$${run#sweep:}; log=$$folder/sweep_$${run#test=}.log; \
	        (cd $(SWEEP_DIR) && $$bench $(VERILATOR_START) +$$run +period_ns=$(BENCH_PERIOD)) > $$log 2>&1;; \
	    *) log=$$folder/$$run.log; \
	        $$bench $(VERILATOR_START) $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1;; \
	    esac; \
	    runs=$$((runs + 1)); \
	    found=$$(grep -c -E '$(GATE_SAYS)' $$log); errors=$$((errors + found)); \
	    grep '^gate monitor .* takes, ' $$log >> $$folder/summaries.txt; \
	    summaries=$$(grep -c '^gate monitor .* takes, ' $$log); \
	    if [ "$$(grep -v -e '^- ' -e '^gate monitor ' $$log | tail -n 1)" != "BENCH PASS" ] || grep -q "BENCH FAIL" $$log \
	        || [ $$found -ne 0 ] || [ $$summaries -ne $(GATE_LANES) ]; then \
	        failed=$$((failed + 1)); echo "$$run: FAIL, $$found monitor errors, $$summaries of $(GATE_LANES) summaries"; \
	        grep -m 1 -E '$(GATE_SAYS)' $$log || grep -m 1 -E "BENCH FAIL|%Error" $$log; \
	    fi; \
	done; \
	echo "gate monitor $$(basename $$folder): $$runs runs, $$failed failed, $$errors monitor errors"; \
	awk -v name=$$(basename $$folder) \
	    '{ lane = $$3; sub(/:$$/, "", lane); sub(/.*\./, "", lane); \
	       if (!(lane in takes)) lanes = lanes " " lane; \
	       takes[lane] += $$4; items[lane] += $$6; exits[lane] += $$9; resets[lane] += $$12; dropped[lane] += $$14; \
	       left[lane] += $$18; pulses[lane] += $$23; line = $$0; sub(/.*pulses \(/, "", line); sub(/\).*/, "", line); \
	       stages[lane] = split(line, stage, " "); \
	       for (s = 1; s <= stages[lane]; s++) by_stage[lane, s] += stage[s] } \
	     END { count = split(lanes, order, " "); \
	           for (i = 1; i <= count; i++) { lane = order[i]; each = ""; \
	               for (s = 1; s <= stages[lane]; s++) each = each (s > 1 ? " " : "") by_stage[lane, s]; \
	               printf "gate monitor %s %s: %d takes, %d items in, %d items out, %d resets, %d dropped at resets, %d left at the end, %d pulses (%s)\n", \
	                   name, lane, takes[lane], items[lane], exits[lane], resets[lane], dropped[lane], left[lane], pulses[lane], each } }' \
	    $$folder/summaries.txt; \
	test $$failed -eq 0 || status=1
endef

.PHONY: gate-monitor
gate-monitor: $(SWEEP_DIR)/runs.txt $(GATE_BENCH) $(GATE_OTHER_BENCH)
	@status=0; \
	$(call gate_runs,$(GATE_BENCH),$(BENCH_RUNS),$(SWEEP_DIR)/runs.txt); \
	$(call gate_runs,$(GATE_OTHER_BENCH),$(BENCH_RUNS),$(SWEEP_DIR)/runs.txt); \
	exit $$status

# PLANTED GATE FAULTS
# Each patch adds clock pulses to one stage gate in a copy of the lanes, as one survivor of the mutant check does,
# and the monitored bench on that copy must fail with the monitor's message for that stage. The copies replace
# both lanes in the build.
GATE_FAULTS = gate_valid_stuck gate_reset_stuck gate_enable_stuck
GATE_FAULT_RUNS = test=workload
GATE_FAULT_DIR = $(BENCH_DIR)/verilator_gate_fault
GATE_LANE_RTL = rtl/rmd_white_denoise.sv rtl/rmd_guided_recon.sv
gate_valid_stuck_SAYS = u_guided: stage 1 pulse without an item
gate_reset_stuck_SAYS = u_white: stage 7 pulse without an item
gate_enable_stuck_SAYS = u_white: stage 2 pulse without an item

$(GATE_FAULT_DIR)/%/rtl/patched: $(GATE_LANE_RTL) tests/cases/%.patch
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(GATE_LANE_RTL) $(@D)
	patch -p1 --force --fuzz=0 --no-backup-if-mismatch --directory=$(GATE_FAULT_DIR)/$* \
	    --input=$(CURDIR)/tests/cases/$*.patch > /dev/null
	@touch $@

$(GATE_FAULT_DIR)/%/V$(BENCH_TOP): BENCH_RTL = $(filter-out $(GATE_LANE_RTL),$(call design_list,files))
$(GATE_FAULT_DIR)/%/V$(BENCH_TOP): $(GATE_FAULT_DIR)/%/rtl/patched $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES) \
    $(GATE_FILES)
	$(call verilator_build,$(GATE_FILES) $(addprefix $(GATE_FAULT_DIR)/$*/,$(GATE_LANE_RTL)))

.PRECIOUS: $(GATE_FAULT_DIR)/%/rtl/patched $(GATE_FAULT_DIR)/%/V$(BENCH_TOP)

# A fault is caught when its monitored run fails and the monitor names the lane and stage. Every fault runs.
.PHONY: gate-monitor-fault
gate-monitor-fault: $(foreach fault,$(GATE_FAULTS),$(GATE_FAULT_DIR)/$(fault)/V$(BENCH_TOP))
	@missed=0; \
	$(foreach fault,$(GATE_FAULTS),status=0; \
	    $(call gate_runs,$(GATE_FAULT_DIR)/$(fault)/V$(BENCH_TOP),$(GATE_FAULT_RUNS),); \
	    if [ $$status -eq 0 ]; then missed=$$((missed + 1)); echo "gate fault $(fault): MISSED, the monitored bench passed"; \
	    elif ! grep -q -E "gate monitor [^ ]*\.$($(fault)_SAYS)" \
	        $(foreach run,$(GATE_FAULT_RUNS),$(GATE_FAULT_DIR)/$(fault)/$(run).log); then \
	        missed=$$((missed + 1)); echo "gate fault $(fault): MISSED, the monitor did not report $($(fault)_SAYS)"; \
	    else echo "gate fault $(fault): caught as $($(fault)_SAYS)"; fi;) \
	test $$missed -eq 0
