# LOGIC EDIT OF THE FUNCTIONAL CHANGE
# The edit that takes the 1.3 change's routed netlist to the resynthesised changed RTL: the changed registers'
# and clock gates' cones copied in down to the nets that equal a start net, their pins moved and the dead gates
# swept. The layout step reads edits.json.
ifneq ($(ECO2_START_BUILD),)
ECO2_LOGIC_DIR ?= $(FLOW_BUILD)/eco2_logic
ECO2_TAPEOUT_NETLIST ?= $(ECO2_START_BUILD)/6_final.v
ECO2_TAPEOUT_DEF ?= $(ECO2_START_BUILD)/6_final.def
ECO2_SYNTH_NETLIST ?= $(NETLIST)
# The routed netlist holds SLVT cells, so both threshold voltages are read.
ECO2_LIBS = $(foreach vt,LVT SLVT,$(addprefix $(LIB_DIR)/asap7sc7p5t_,AO_$(vt)_SS_nldm_211120.lib.gz \
    INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    SEQ_$(vt)_SS_nldm_220123.lib)) $(LIB_DIR)/fakeram_256x64.lib

$(ECO2_LOGIC_DIR)/edits.json $(ECO2_LOGIC_DIR)/patched.v $(ECO2_LOGIC_DIR)/report.txt &: $(ECO2_TAPEOUT_NETLIST) \
    $(ECO2_TAPEOUT_DEF) $(ECO2_SYNTH_NETLIST) flow/eco2_logic.py
	@mkdir -p $(ECO2_LOGIC_DIR)
	python3 flow/eco2_logic.py --tapeout $(ECO2_TAPEOUT_NETLIST) --def $(ECO2_TAPEOUT_DEF) --synth $(ECO2_SYNTH_NETLIST) \
	    --out $(ECO2_LOGIC_DIR) --libs $(ECO2_LIBS) > $(ECO2_LOGIC_DIR)/run.log 2>&1 \
	    || { tail -20 $(ECO2_LOGIC_DIR)/run.log; exit 1; }
	@tail -1 $(ECO2_LOGIC_DIR)/run.log

# SECOND READING
# The patched netlist compared again with the new one, point by point and clock by clock, must leave nothing.
$(ECO2_LOGIC_DIR)/recheck/passed: $(ECO2_LOGIC_DIR)/patched.v $(ECO2_SYNTH_NETLIST) flow/eco2_logic.py
	rm -f $@
	python3 flow/eco2_logic.py --tapeout $(ECO2_LOGIC_DIR)/patched.v --synth $(ECO2_SYNTH_NETLIST) --expect-empty \
	    --out $(@D) --libs $(ECO2_LIBS) > $(@D).log 2>&1 || { tail -20 $(@D).log; exit 1; }
	@tail -1 $(@D).log
	touch $@

# FAULT OF THE CUT CHECK
# The edit run with a cut that simulation tells apart forced on it must stop on its cut check: the target passes
# only on that failure, so that a check that lets a wrong cut through is seen.
ECO2_FAULT_DIR = $(ECO2_LOGIC_DIR)/fault

.PHONY: eco2-logic-fault
eco2-logic-fault: $(ECO2_TAPEOUT_NETLIST) $(ECO2_TAPEOUT_DEF) $(ECO2_SYNTH_NETLIST) flow/eco2_logic.py
	rm -rf $(ECO2_FAULT_DIR) && mkdir -p $(ECO2_FAULT_DIR)
	python3 flow/eco2_logic.py --tapeout $(ECO2_TAPEOUT_NETLIST) --def $(ECO2_TAPEOUT_DEF) --synth $(ECO2_SYNTH_NETLIST) \
	    --out $(ECO2_FAULT_DIR) --libs $(ECO2_LIBS) --force-cut auto > $(ECO2_FAULT_DIR).log 2>&1; status=$$?; \
	    grep -E "forced|^eco2: FAIL" $(ECO2_FAULT_DIR).log | cut -c1-300; \
	    if [ $$status -eq 1 ] && grep -q "^eco2: FAIL, .*cuts do not stand: .*(simulation tells them apart)" \
	        $(ECO2_FAULT_DIR).log; then echo "eco2-logic-fault: the forced wrong cut stops the edit"; \
	    else echo "eco2-logic-fault: the edit took the forced wrong cut (exit $$status)"; exit 1; fi

.PHONY: eco2-logic
eco2-logic: $(ECO2_LOGIC_DIR)/recheck/passed $(ECO2_LOGIC_DIR)/proof/pass
endif
