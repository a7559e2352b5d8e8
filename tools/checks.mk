# PROJECT CHECK COMMANDS
CHECK_SIM = poppy sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 --cache $(CHECKS_DIR)/cache \
    $(addprefix -D,$(DEFINES))

# $(1) testbench top, $(2) folder of run.f
# The exit code goes into the log, because the judging script reads it there.
define check_sim
	$(CHECK_SIM) --top $(1) -f $(2)/run.f > $(2)/sim.log 2>&1; echo "EXIT $$?" >> $(2)/sim.log
endef
