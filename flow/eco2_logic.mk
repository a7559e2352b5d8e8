# LOGIC EDIT OF THE FUNCTIONAL CHANGE
# The edit that takes the 1.3 change's routed netlist to the resynthesised changed RTL: the changed registers'
# and clock gates' cones copied in, their pins moved and the dead gates swept. The layout step reads edits.json.
ifneq ($(ECO2_START_BUILD),)
ECO2_LOGIC_DIR ?= $(FLOW_BUILD)/eco2_logic
ECO2_TAPEOUT_NETLIST ?= $(ECO2_START_BUILD)/6_final.v
ECO2_SYNTH_NETLIST ?= $(NETLIST)
# The routed netlist holds SLVT cells, so both threshold voltages are read.
ECO2_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib)) $(LIB_DIR)/fakeram_256x64.lib

$(ECO2_LOGIC_DIR)/edits.json $(ECO2_LOGIC_DIR)/patched.v $(ECO2_LOGIC_DIR)/report.txt &: $(ECO2_TAPEOUT_NETLIST) \
    $(ECO2_SYNTH_NETLIST) flow/eco2_logic.py
	@mkdir -p $(ECO2_LOGIC_DIR)
	python3 flow/eco2_logic.py --tapeout $(ECO2_TAPEOUT_NETLIST) --synth $(ECO2_SYNTH_NETLIST) --out $(ECO2_LOGIC_DIR) \
	    --libs $(ECO2_LIBS) > $(ECO2_LOGIC_DIR)/run.log 2>&1 || { tail -20 $(ECO2_LOGIC_DIR)/run.log; exit 1; }
	@tail -1 $(ECO2_LOGIC_DIR)/run.log

# SECOND READING
# The patched netlist compared again with the new one, point by point and clock by clock, must leave nothing.
$(ECO2_LOGIC_DIR)/recheck/passed: $(ECO2_LOGIC_DIR)/patched.v $(ECO2_SYNTH_NETLIST) flow/eco2_logic.py
	rm -f $@
	python3 flow/eco2_logic.py --tapeout $(ECO2_LOGIC_DIR)/patched.v --synth $(ECO2_SYNTH_NETLIST) --expect-empty \
	    --out $(@D) --libs $(ECO2_LIBS) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -1 $(@D).log
	touch $@

.PHONY: eco2-logic
eco2-logic: $(ECO2_LOGIC_DIR)/recheck/passed $(ECO2_LOGIC_DIR)/proof/pass
endif
