# SIMULATOR
# Registers and memories start unknown, and because the datapath registers have no reset, the first output
# words are unknown too. Set POPPY_START="--x-initial 0" to start them at zero.
POPPY_START ?=
POPPY_FLAGS = --timescale 1ns/1ps --threads 1 --build-threads 2 --cache $(BENCH_DIR)/poppy/cache $(POPPY_START) \
    $(addprefix -D,$(BENCH_DEFINES))

.PHONY: bench-sim
bench-sim: $(DESIGN_JSON) $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(BENCH_DIR)/poppy
	@status=0; for run in $(BENCH_RUNS); do \
	    log=$(BENCH_DIR)/poppy/$$run.log; start=$$(date +%s.%N); \
	    poppy sim $(POPPY_FLAGS) --top $(BENCH_TOP) $(BENCH_RTL) $(BENCH_FILES) \
	        $$(echo $$run | sed 's/^/+/; s/,/ +/g') +period_ns=$(BENCH_PERIOD) > $$log 2>&1; code=$$?; \
	    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
	    if [ $$code -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then verdict=pass; \
	    else verdict=FAIL; status=1; grep -m 1 "BENCH FAIL" $$log || tail -n 3 $$log; fi; \
	    printf '%-24s %-5s %6.1f s\n' $$run $$verdict $$seconds; \
	done; exit $$status
