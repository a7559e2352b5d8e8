# PROJECT CHECK COMMANDS
CHECK_SIM = poppy sim --timescale 1ns/1ps -nospecify --threads 1 --build-threads 2 --cache $(CHECKS_DIR)/cache

# $(1) testbench top, $(2) folder of run.f
# The exit code goes into the log, because the judging script reads it there.
define check_sim
	$(CHECK_SIM) --top $(1) -f $(2)/run.f > $(2)/sim.log 2>&1; echo "EXIT $$?" >> $(2)/sim.log
endef

# RTL registers and their clocks as JSON
# The old JSON is removed first, so that a failed elaboration is reported by the judging script.
define check_elaborate
	printf '%s\n' '(* blackbox *) module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK); endmodule' \
	    '(* blackbox *) module fakeram_256x64 (output [63:0] rd_out, input [7:0] addr_in, input we_in, input [63:0] wd_in, input clk, input ce_in); endmodule' \
	    > $(2)/boxes.v
	rm -f $(2)/rtl.json
	yosys -q -p "read_verilog -lib $(2)/boxes.v; read_slang --top $(1) $(3); proc; flatten; opt_clean; write_json $(2)/rtl.json" \
	    > $(2)/elaborate.log 2>&1 || tail -20 $(2)/elaborate.log
endef
