.PHONY: gate-activity

# clock gate activity of the workload test at the 1.2 GHz grade, for the clock tree's power estimate
GATE_ACTIVITY_DIR ?= $(BUILD)/gate_activity
gate-activity: $(HEAD)/1_2_yosys.v $(TOP)/1_2_yosys.v
	python3 scripts/gate_activity.py --work $(GATE_ACTIVITY_DIR) --head-netlist $(HEAD)/1_2_yosys.v \
	  --top-netlist $(TOP)/1_2_yosys.v --out flow/gate_activity --jobs $(TOOL_THREADS) --grade _1g2
