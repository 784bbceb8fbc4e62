include tools/checks_tools.mk

.PHONY: signoff checks checks-bad check-flat-timing check-clocks check-cells check-utilization
.PHONY: check-reset check-reset-netlist check-scan check-flat-bad check-cells-bad check-reset-bad check-scan-bad
.PHONY: top-clock-report hold-causes check-port-budgets check-port-budgets-bad check-sink-netlist
.PHONY: check-footprint-bad footprint check-spares check-spare-clocks signoff-partitions signoff-head-1g15 signoff-head-1g2 signoff-tops own-checks

# the checks run on the final layouts, or on the placed ones with CHECK_STAGE=place
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),place)
CHECK_DB := 3_place
PARASITICS := estimate
FLAT_CLOCKS := ideal
else
CHECK_DB := 6_final
PARASITICS := extract
FLAT_CLOCKS := propagated
endif
CHECKS := $(BUILD)/checks/$(CHECK_STAGE)
HEAD_CHECK_ODB ?= $(HEAD)/$(CHECK_DB).odb
TOP_CHECK_ODB ?= $(TOP)/$(CHECK_DB).odb
HEAD_FINAL_TARGETS ?= head-final
TOP_FINAL_TARGETS ?= top-final

CORNER_CELLS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_$(1)_nldm_2[12]*.lib*))
CORNER_LIBS = $(call CORNER_CELLS,$(1)) $(MACRO_LIBS_kvc_head) $(MACRO_LIBS_temuco_kvc)
CELL_LEFS := $(sort $(wildcard $(LEF_DIR)/asap7sc7p5t_28_*L_1x_*.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_*.lef))
mode_of = $(word 1,$(subst _, ,$(1)))
corner_of = $(word 2,$(subst _, ,$(1)))
kit_corner = $(if $(filter fast,$(1)),FF,SS)
# a run named MODE_CORNER times the 1.15 GHz grade, MODE_CORNER_1g2 the 1.2 GHz one
grade_of = $(if $(filter 1g2,$(word 3,$(subst _, ,$(1)))),1g2,1g15)

# netlists and parasitics of each level
$(CHECKS)/kvc_head.v: $(HEAD_CHECK_ODB)
	mkdir -p $(@D)
	$(call odb_to_verilog,$<,$@)
$(CHECKS)/temuco_kvc.v: $(TOP_CHECK_ODB)
	mkdir -p $(@D)
	$(call odb_to_verilog,$<,$@)

level_spef = mkdir -p $(@D); SPEF_LIBS="$(call CORNER_LIBS,SS) $(HEAD)/out/kvc_head_slow.lib" ODB_FILE=$< SPEF_FILE=$@ \
	PARASITICS=$(PARASITICS) PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) scripts/level_spef.tcl > $@.log 2>&1 \
	|| { tail -20 $@.log; exit 1; }
$(CHECKS)/kvc_head.spef: $(HEAD_CHECK_ODB) scripts/level_spef.tcl
	$(level_spef)
$(CHECKS)/temuco_kvc.spef: $(TOP_CHECK_ODB) scripts/level_spef.tcl
	$(level_spef)

# flat timing across both levels, one mode and corner a session
# the kit has one set of extraction rules, so the slow and the fast corner read the same parasitics
FLAT_INPUTS := $(CHECKS)/kvc_head.v $(CHECKS)/temuco_kvc.v $(CHECKS)/kvc_head.spef $(CHECKS)/temuco_kvc.spef \
	scripts/flat_design.tcl
FLAT_RUNS := func_slow func_fast func_slow_1g2 func_fast_1g2 shift_slow shift_fast
CLOCK_RUNS := func_slow func_fast shift_slow shift_fast
flat_session = SPEED_GRADE=$(call grade_of,$(2)) FLAT_LIBS="$(call CORNER_LIBS,$(call kit_corner,$(call corner_of,$(2))))" \
	HEAD_NETLIST=$(CHECKS)/kvc_head.v TOP_NETLIST=$(CHECKS)/temuco_kvc.v \
	HEAD_SPEF=$(CHECKS)/kvc_head.spef TOP_SPEF=$(CHECKS)/temuco_kvc.spef FLAT_CLOCKS=$(FLAT_CLOCKS) \
	FLAT_MODE=$(call mode_of,$(2)) FLAT_CORNER=$(call corner_of,$(2)) FLAT_SDC=$(3) FLAT_REPORT=$(4) \
	$(PNR_SCRIPT) $(1) > $(4:.txt=.log) 2>&1 || { tail -20 $(4:.txt=.log); exit 1; }

$(CHECKS)/timing_%.txt: $(FLAT_INPUTS) scripts/flat_timing.tcl FORCE
	$(call flat_session,scripts/flat_timing.tcl,$*,constraints/temuco_kvc_$(call mode_of,$*).sdc,$@)
check-flat-timing: $(foreach run,$(FLAT_RUNS),$(CHECKS)/timing_$(run).txt)
	python3 scripts/check_flat.py --timing $^

$(CHECKS)/clocks_%.txt: $(FLAT_INPUTS) scripts/clock_targets.tcl FORCE
	$(call flat_session,scripts/clock_targets.tcl,$*,constraints/temuco_kvc_$(call mode_of,$*).sdc,$@)
# the constraints set no slew limit on clock paths, so the slew is reported and judged only when one is given
CLOCK_SLEW_LIMIT ?=
check-clocks: $(foreach run,$(CLOCK_RUNS),$(CHECKS)/clocks_$(run).txt)
	python3 scripts/check_flat.py --clocks $^ $(if $(CLOCK_SLEW_LIMIT),--clock-slew-limit $(CLOCK_SLEW_LIMIT))

# hold buffers and slvt cells
# hold buffers are found by name, since the router's hold repair calls each buffer that it adds hold<N>
HOLD_BUFFERS ?= hold*
check-cells: $(CHECKS)/kvc_head.v $(CHECKS)/temuco_kvc.v
	python3 scripts/cell_shares.py --block $(CHECKS)/kvc_head.v --netlist $(CHECKS)/temuco_kvc.v --top temuco_kvc \
	  --cell-lef $(CELL_LEFS) --hold-pattern '$(HOLD_BUFFERS)'

# the top's share of each placed partition pin against both sides of its budget, one mode and corner
# a session: the budgets and the reference flop's latency from the partition alone, the times at its
# pins from the top; the kit has one set of extraction rules, so the fast corner reads the same parasitics
BUDGET_MODES := func shift
BUDGET_CORNERS := slow fast
BUDGET_RUNS := $(foreach mode,$(BUDGET_MODES),$(foreach corner,$(BUDGET_CORNERS),$(mode)_$(corner))) \
	func_slow_1g2 func_fast_1g2
$(CHECKS)/port_budgets_alone_%.txt: $(HEAD_CHECK_ODB) $(CHECKS)/kvc_head.spef scripts/partition_budgets.tcl \
  constraints/kvc_head.sdc constraints/kvc_head_func.sdc constraints/kvc_head_shift.sdc
	SPEED_GRADE=$(call grade_of,$*) BUDGET_LIBS="$(call CORNER_CELLS,$(call kit_corner,$(call corner_of,$*))) $(MACRO_LIBS_kvc_head)" \
	  BUDGET_ODB=$(HEAD_CHECK_ODB) BUDGET_SPEF=$(CHECKS)/kvc_head.spef \
	  BUDGET_SDC=constraints/kvc_head_$(call mode_of,$*).sdc BUDGET_MODE=$(call mode_of,$*) \
	  BUDGET_CORNER=$(call corner_of,$*) BUDGET_REPORT=$(@:.txt=.rpt) BUDGET_LIMITS=$@ \
	  $(PNR_SCRIPT) scripts/partition_budgets.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
$(CHECKS)/port_budgets_top_%.txt: $(TOP_CHECK_ODB) $(HEAD)/out/kvc_head.lef $(HEAD)/out/kvc_head_slow.lib \
  $(HEAD)/out/kvc_head_fast.lib scripts/port_budgets.tcl constraints/temuco_kvc.sdc constraints/temuco_kvc_func.sdc \
  constraints/temuco_kvc_shift.sdc
	SPEED_GRADE=$(call grade_of,$*) BUDGET_LIBS="$(call CORNER_CELLS,$(call kit_corner,$(call corner_of,$*))) $(MACRO_LIBS_temuco_kvc) \
	  $(HEAD)/out/kvc_head_$(call corner_of,$*).lib" BUDGET_ODB=$(TOP_CHECK_ODB) BUDGET_SPEF=$(TOP)/6_final.spef \
	  BUDGET_SDC=constraints/temuco_kvc_$(call mode_of,$*).sdc BUDGET_MODE=$(call mode_of,$*) \
	  BUDGET_CORNER=$(call corner_of,$*) BUDGET_PARTITIONS=kvc_head BUDGET_REPORT=$@ \
	  $(PNR_SCRIPT) scripts/port_budgets.tcl > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }
check-port-budgets: $(foreach run,$(BUDGET_RUNS),$(CHECKS)/port_budgets_alone_$(run).txt \
  $(CHECKS)/port_budgets_top_$(run).txt)
	status=0; for run in $(BUDGET_RUNS); do \
	  python3 scripts/check_port_budgets.py --budgets $(CHECKS)/port_budgets_alone_$$run.txt \
	    --times $(CHECKS)/port_budgets_top_$$run.txt || status=1; done; exit $$status

BUDGET_BAD := tests/cases/port_budgets_bad
check_budgets_bad = if python3 scripts/check_port_budgets.py --budgets $(BUDGET_BAD)/budgets.txt --times $(1) \
	> $(2); then cat $(2); echo "check_port_budgets.py passed $(3)"; exit 1; fi
check-port-budgets-bad:
	mkdir -p $(BAD)
	$(call check_budgets_bad,$(BUDGET_BAD)/times.txt,$(BAD)/port_budgets.log,a pin over its budget)
	grep -qx "FAIL the top's share is over the partition's budget on 1 pins, worst u_head2/rw_data\[1\] by 40.0 ps over 300 ps" \
	  $(BAD)/port_budgets.log
	$(call check_budgets_bad,$(BUDGET_BAD)/times_min.txt,$(BAD)/port_budgets_min.log,pins outside their minimum delays)
	grep -qx "under min: u_head2/rw_data\[0\] input, arrives 15.0 ps after the reference clock, minimum 20 ps" \
	  $(BAD)/port_budgets_min.log
	grep -qx "over min: u_head2/ww_data\[0\] output, held 36.0 ps after the reference clock, minimum -30 ps" \
	  $(BAD)/port_budgets_min.log
	grep -qx "FAIL the top's side breaks the partition's minimum delay on 2 pins, worst u_head2/ww_data\[0\] output by 6.0 ps against -30 ps" \
	  $(BAD)/port_budgets_min.log
	sed 's/^corner slow$$/corner fast/' $(BUDGET_BAD)/times_within.txt > $(BAD)/port_budgets_fast.txt
	$(call check_budgets_bad,$(BAD)/port_budgets_fast.txt,$(BAD)/port_budgets_corner.log,times of another corner)
	grep -q "port_budgets_fast.txt: mode func, corner fast, against mode func, corner slow" $(BAD)/port_budgets_corner.log
	rm -f $(BAD)/port_budgets_missing.txt
	$(call check_budgets_bad,$(BAD)/port_budgets_missing.txt,$(BAD)/port_budgets_missing.log,a missing report)
	grep -q "port_budgets_missing.txt: missing" $(BAD)/port_budgets_missing.log
	python3 scripts/check_port_budgets.py --budgets $(BUDGET_BAD)/budgets.txt --times $(BUDGET_BAD)/times_within.txt \
	  > $(BAD)/port_budgets_within.log
	@echo "the port budget check rejects a pin 40 ps over its budget, an input 5 ps early, an output held 6 ps," \
	  "another corner's times and a missing report, and passes the same pins within both sides"

# hold cells of each level by cause: input port, partition boundary, scan hop, output port or other
HOLD_CAUSES = python3 scripts/hold_causes.py --hold-pattern '$(HOLD_BUFFERS)' --lef $(CELL_LEFS)
hold-causes: $(CHECKS)/kvc_head.v $(CHECKS)/temuco_kvc.v
	$(HOLD_CAUSES) $(MACRO_LEFS_kvc_head) --netlist $(CHECKS)/kvc_head.v --top kvc_head | tee $(CHECKS)/hold_causes.txt
	$(HOLD_CAUSES) $(MACRO_LEFS_temuco_kvc) $(HEAD)/out/kvc_head.lef --netlist $(CHECKS)/temuco_kvc.v \
	  --top temuco_kvc | tee -a $(CHECKS)/hold_causes.txt

# partition utilization and aspect at the floorplan, by the floorplan rules
check-utilization: $(HEAD)/2_floorplan.odb
	$(CHECK_FLOORPLAN) $(filter %_SL_1x_220121a.lef,$(CELL_LEFS)) --plan $(HEAD)/floorplan.json \
	  --floorplan $(HEAD)/2_floorplan.def --config flow/kvc_head/config.mk --macro-lef $(MACRO_LEFS_kvc_head)

# kit cell models for every threshold voltage, renamed from the regular ones at run time
SIM_CELLS := $(BUILD)/checks/cells
$(SIM_CELLS)/cells.stamp:
	mkdir -p $(@D)
	for vt in R L SL; do for model in $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model); done; done
	touch $@

# reset from an unknown state, on the rtl and the synthesized netlists
TOP_RTL_FILES := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/temuco_kvc.json'))['files']))")
RESET_DIR := $(BUILD)/checks/reset
check-reset:
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(TOP_RTL_FILES) tb/macros/*.v tb/cells/*.v tb/reset_xcheck_tb.sv > $(RESET_DIR)/rtl.f
	$(SIMULATE) -f $(RESET_DIR)/rtl.f --top reset_xcheck_tb > $(RESET_DIR)/rtl.log 2>&1; status=$$?; \
	  grep -e FAIL -e ERROR -e 'reset X check' $(RESET_DIR)/rtl.log | tail -12; exit $$status

check-reset-netlist: $(HEAD)/synth/kvc_head.v $(TOP)/synth/temuco_kvc.v $(SIM_CELLS)/cells.stamp
	mkdir -p $(RESET_DIR)
	printf '%s\n' $(HEAD)/synth/kvc_head.v $(TOP)/synth/temuco_kvc.v $(SIM_CELLS)/*.v tb/macros/*.v \
	  tb/reset_xcheck_tb.sv > $(RESET_DIR)/netlist.f
	$(SIMULATE) $(SIM_NETLIST_ARGS) -f $(RESET_DIR)/netlist.f --top reset_xcheck_tb > $(RESET_DIR)/netlist.log 2>&1; \
	  status=$$?; grep -e FAIL -e ERROR -e 'reset X check' $(RESET_DIR)/netlist.log | tail -12; exit $$status

# scan shift through every chain of the flat netlist, chain lengths and inversions traced from it
$(CHECKS)/chains.hex: $(CHECKS)/kvc_head.v $(CHECKS)/temuco_kvc.v scripts/scan_chains.py scripts/netlist.py
	python3 scripts/scan_chains.py --block $(CHECKS)/kvc_head.v --netlist $(CHECKS)/temuco_kvc.v --top temuco_kvc \
	  --table $@.new --order $(CHECKS)/chains.json
	mv $@.new $@

scan_shift = printf '%s\n' $(CHECKS)/kvc_head.v $(1) $(SIM_CELLS)/*.v tb/macros/*.v tb/scan_shift_tb.sv > $(2:.log=.f); \
	$(SIMULATE) $(SIM_NETLIST_ARGS) -f $(2:.log=.f) --top scan_shift_tb +chains=$(CHECKS)/chains.hex > $(2) 2>&1
check-scan: $(CHECKS)/chains.hex $(SIM_CELLS)/cells.stamp
	$(call scan_shift,$(CHECKS)/temuco_kvc.v,$(CHECKS)/scan.log); status=$$?; \
	  grep -e FAIL -e ERROR -e 'scan shift' $(CHECKS)/scan.log | tail -12; exit $$status

# the late change's cases and the commands case on the routed netlists of both levels
SINK_CASES := sinks_workload sinks_limits sinks_timing commands
check-sink-netlist: $(CHECKS)/kvc_head.v $(CHECKS)/temuco_kvc.v $(SIM_CELLS)/cells.stamp
	mkdir -p $(CHECKS)/sinks
	printf '%s\n' $(CHECKS)/kvc_head.v $(CHECKS)/temuco_kvc.v $(SIM_CELLS)/*.v tb/macros/*.v \
	  tb/kvc_network.sv tb/temuco_kvc_tb.sv > $(CHECKS)/sinks/netlist.f
	status=0; for case in $(SINK_CASES); do \
	  $(SIMULATE) $(SIM_NETLIST_ARGS) -f $(CHECKS)/sinks/netlist.f --top temuco_kvc_tb +test=$$case +period_ns=0.8695 \
	    > $(CHECKS)/sinks/$$case.log 2>&1; \
	  if tail -1 $(CHECKS)/sinks/$$case.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(CHECKS)/sinks/$$case.log; then \
	    echo "$$case: BENCH PASS on the routed netlists"; else echo "$$case: failed"; tail -3 $(CHECKS)/sinks/$$case.log; status=1; fi; \
	done; exit $$status

# the spare pool of each routed level, against the radius that the plan gives each level; the lists go
# into the hand-off
SPARE_REACH_kvc_head := 40
SPARE_REACH_temuco_kvc := 60
SPARE_OPTIONS_temuco_kvc := --clock-tied
SPARE_MACRO_LEFS_kvc_head = $(MACRO_LEFS_kvc_head)
SPARE_MACRO_LEFS_temuco_kvc = $(MACRO_LEFS_temuco_kvc) $(HEAD)/out/kvc_head.lef
$(CHECKS)/spares_%.txt: $(BUILD)/%/out/final.def scripts/check_spares.py
	mkdir -p $(@D)
	python3 scripts/check_spares.py --def $< --lef $(SPARE_LEFS) --level $* --radius $(SPARE_REACH_$*) $(SPARE_OPTIONS_$*) \
	  --macro-lef $(SPARE_MACRO_LEFS_$*) --report $@.new --list $(CHECKS)/spares_$*.tsv > $(CHECKS)/spares_$*.log; \
	  status=$$?; cat $(CHECKS)/spares_$*.log; mv $@.new $@; exit $$status
check-spares: $(CHECKS)/spares_kvc_head.txt $(CHECKS)/spares_temuco_kvc.txt

# the clock that a later change would give the top's tied spare flip-flops and clock gates, each on
# its nearest leaf, against the top's flip-flops at each corner
$(CHECKS)/spare_clocks_%.txt: $(TOP)/6_final.odb $(HEAD)/out/kvc_head.lef scripts/spare_clock_reach.tcl
	mkdir -p $(@D)
	REPORT_LIBS="$(call CORNER_CELLS,$(call kit_corner_name,$*)) $(MACRO_LIBS_temuco_kvc) $(HEAD)/out/kvc_head_$*.lib" \
	  REPORT_ODB=$(TOP)/6_final.odb REPORT_SDC=constraints/temuco_kvc_func.sdc REPORT_CORNER=$* REPORT_FILE=$@ \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(PNR_SCRIPT) scripts/spare_clock_reach.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	tail -4 $@
check-spare-clocks: $(CHECKS)/spare_clocks_slow.txt $(CHECKS)/spare_clocks_fast.txt

# clock arrivals on the routed top by group at each corner, for the run records
TOP_CLOCK_CORNERS := slow typical fast
kit_corner_name = $(if $(filter fast,$(1)),FF,$(if $(filter typical,$(1)),TT,SS))
$(TOP)/clock_report_%.txt: $(TOP)/6_final.odb $(HEAD)/out/kvc_head.lef scripts/top_clock_report.tcl
	REPORT_LIBS="$(call CORNER_CELLS,$(call kit_corner_name,$*)) $(MACRO_LIBS_temuco_kvc) $(HEAD)/out/kvc_head_$*.lib" \
	  REPORT_ODB=$(TOP)/6_final.odb REPORT_SPEF=$(TOP)/6_final.spef REPORT_SDC=constraints/temuco_kvc_func.sdc \
	  REPORT_CORNER=$* REPORT_PARTITIONS=kvc_head REPORT_FILE=$@ $(PNR_SCRIPT) scripts/top_clock_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
top-clock-report: $(foreach corner,$(TOP_CLOCK_CORNERS),$(TOP)/clock_report_$(corner).txt)
	cat $^

checks: check-flat-timing check-clocks check-cells check-utilization check-reset check-reset-netlist check-scan \
	check-port-budgets check-sink-netlist check-spares check-spare-clocks

# each check must fail on its bad input
BAD := $(BUILD)/checks/bad
check-flat-bad: $(FLAT_INPUTS) scripts/flat_timing.tcl scripts/clock_targets.tcl $(CHECKS)/clocks_func_slow.txt
	mkdir -p $(BAD)
	# the final report with one partition's flops 12 ps late, as an unbalanced trunk would leave them
	python3 -c "import re, sys; sys.stdout.write(re.sub(r'(arrival u_head2_flop \d+) ([\d.]+) ([\d.]+)', \
	  lambda m: f'{m[1]} {float(m[2]) + 12:.1f} {float(m[3]) + 12:.1f}', open(sys.argv[1]).read()))" \
	  $(CHECKS)/clocks_func_slow.txt > $(BAD)/clocks_unbalanced.txt
	if python3 scripts/check_flat.py --clocks $(BAD)/clocks_unbalanced.txt > $(BAD)/unbalanced.log; then \
	  cat $(BAD)/unbalanced.log; echo "check_flat.py passed unbalanced partition clocks"; exit 1; fi
	grep -q "partitions' clocks .* apart" $(BAD)/unbalanced.log
	$(call flat_session,scripts/flat_timing.tcl,func_slow,tests/cases/flat_timing_bad/late_clock.sdc,$(BAD)/timing_late.txt)
	$(call flat_session,scripts/clock_targets.tcl,func_slow,tests/cases/flat_timing_bad/late_clock.sdc,$(BAD)/clocks_late.txt)
	$(call flat_session,scripts/flat_timing.tcl,func_slow,tests/cases/flat_timing_bad/no_clock.sdc,$(BAD)/timing_none.txt)
	$(call flat_session,scripts/clock_targets.tcl,func_slow,tests/cases/flat_timing_bad/no_clock.sdc,$(BAD)/clocks_none.txt)
	echo 'setup_wns_ps about zero' > $(BAD)/timing_unparsed.txt
	if python3 scripts/check_flat.py --timing $(BAD)/timing_late.txt $(BAD)/timing_none.txt $(BAD)/timing_unparsed.txt \
	  $(BAD)/timing_missing.txt --clocks $(BAD)/clocks_late.txt $(BAD)/clocks_none.txt > $(BAD)/flat.log; then \
	  cat $(BAD)/flat.log; echo "check_flat.py passed bad timing"; exit 1; fi
	grep -q 'func slow: setup WNS' $(BAD)/flat.log
	grep -q 'register clock pins without a clock' $(BAD)/flat.log
	grep -q 'unparsed line' $(BAD)/flat.log
	grep -q 'timing_missing.txt: missing' $(BAD)/flat.log
	grep -q 'insertion delay' $(BAD)/flat.log
	grep -q 'clocks_none.txt: no clock arrivals' $(BAD)/flat.log
	@echo "flat timing and clock checks reject a late clock, no clock, unbalanced partition clocks, an unparsed line and a missing report"

check-cells-bad:
	mkdir -p $(BAD)
	if python3 scripts/cell_shares.py --block tests/cases/cell_shares_bad/kvc_head.v \
	  --netlist tests/cases/cell_shares_bad/temuco_kvc.v --top temuco_kvc --cell-lef $(CELL_LEFS) > $(BAD)/cells.log; then \
	  cat $(BAD)/cells.log; echo "cell_shares.py passed a bad netlist"; exit 1; fi
	grep -q 'kvc_head: hold buffers' $(BAD)/cells.log
	grep -q 'temuco_kvc: SLVT' $(BAD)/cells.log
	@echo "cell shares reject too many hold buffers and slvt cells"

check-reset-bad:
	mkdir -p $(BAD)
	printf '%s\n' tests/cases/reset_xcheck_bad/temuco_kvc.sv tb/reset_xcheck_tb.sv > $(BAD)/reset.f
	if $(SIMULATE) -f $(BAD)/reset.f --top reset_xcheck_tb > $(BAD)/reset.log 2>&1; then \
	  echo "the reset check passed an unreset rsp_valid"; exit 1; fi
	grep -q 'FAIL cycle [0-9]*: rsp_valid is x' $(BAD)/reset.log
	@echo "the reset check rejects an unreset rsp_valid"

check-scan-bad: $(CHECKS)/chains.hex $(SIM_CELLS)/cells.stamp
	mkdir -p $(BAD)
	python3 scripts/scan_chains.py --block $(CHECKS)/kvc_head.v --netlist $(CHECKS)/temuco_kvc.v --top temuco_kvc \
	  --cut tests/cases/scan_cut/cut.json --cut-netlist $(BAD)/temuco_kvc_cut.v | grep 'left open'
	if python3 scripts/scan_chains.py --block $(CHECKS)/kvc_head.v --netlist $(BAD)/temuco_kvc_cut.v --top temuco_kvc \
	  > $(BAD)/scan_trace.log; then echo "scan_chains.py passed a netlist with a cut chain"; exit 1; fi
	grep -q 'FAIL temuco_kvc chain' $(BAD)/scan_trace.log
	if $(call scan_shift,$(BAD)/temuco_kvc_cut.v,$(BAD)/scan.log); then \
	  echo "the scan shift passed a netlist with a cut chain"; exit 1; fi
	grep -q 'scan shift failed on 1 chains' $(BAD)/scan.log
	@echo "the chain trace and the scan shift reject a cut chain"

# the footprint that the frozen check starts from is cut from run R43's routed DEF alone
check-footprint-bad:
	mkdir -p $(BAD)
	if python3 scripts/footprint_def.py --def signoff/start/kvc_head.def --name R43 --expect signoff/start/r43.sha256 \
	  --level kvc_head --check signoff/start/kvc_head.def > $(BAD)/footprint.log; then \
	  cat $(BAD)/footprint.log; echo "footprint_def.py took a DEF that is not R43's"; exit 1; fi
	grep -q 'is not the routed DEF of kvc_head in run R43' $(BAD)/footprint.log
	@echo "the footprint script refuses a DEF that is not run R43's"

# the footprint again from release 1.4's routed DEFs, rebuilt from its commit into R43_BUILD
R43_BUILD ?=
footprint:
	@test -n "$(R43_BUILD)" || { echo "R43_BUILD: the build folder of release 1.4 rebuilt from its commit"; exit 1; }
	for level in kvc_head temuco_kvc; do python3 scripts/footprint_def.py --def $(R43_BUILD)/eco/$$level/out/final.def \
	  --name R43 --expect signoff/start/r43.sha256 --level $$level --check signoff/start/$$level.def || exit 1; done

checks-bad: check-flat-bad check-cells-bad check-reset-bad check-scan-bad check-port-budgets-bad check-footprint-bad \
	check-spares-bad frozen-except-bad frozen-except-good

# every level from the rtl to gds, the sign-off of each and the checks above; the top is signed off
# even when the partition fails, so that one run shows every miss; SIGNOFF_ARGS=--record writes the
# runs' figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff:
	$(MAKE) $(HEAD_FINAL_TARGETS) $(TOP_FINAL_TARGETS)
	$(MAKE) -k -j3 signoff-partitions own-checks; status=$$?; $(MAKE) -k signoff-tops || status=1; exit $$status

# the partition's two grades and the project's checks run side by side, each run in its own folder;
# the tops follow one at a time, since two top runs beside the checks ran out of memory, and each
# reads its partition's report for the partition's share of power and drop
SIGNOFF_CONFIGS := kvc_head temuco_kvc kvc_head_1g2 temuco_kvc_1g2
signoff-partitions: signoff-head-1g15 signoff-head-1g2
signoff-head-1g15:
	$(SIGNOFF) run signoff/kvc_head.toml $(SIGNOFF_ARGS)
signoff-head-1g2:
	$(SIGNOFF) run signoff/kvc_head_1g2.toml $(SIGNOFF_ARGS)
signoff-tops:
	$(SIGNOFF) run signoff/temuco_kvc.toml $(SIGNOFF_ARGS); status=$$?; \
	  $(SIGNOFF) run signoff/temuco_kvc_1g2.toml $(SIGNOFF_ARGS) || status=1; exit $$status
own-checks:
	$(MAKE) -k checks checks-bad
