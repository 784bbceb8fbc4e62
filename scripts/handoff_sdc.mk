.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-bad

# stand-alone constraints of the routed top, one mode, corner and speed grade a session, with every port
# delay resolved to a figure, since the chip's timing tools do not have the mean arrival measurement; the
# 1.2 GHz grade has its own function mode files (NAME_1g2), and shift is the same at both grades
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := slow typical fast
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF)/temuco_kvc_$(mode)_$(corner).sdc)) \
	$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF)/temuco_kvc_func_$(corner)_1g2.sdc)
HANDOFF_SDC_DIR := $(BUILD)/checks/handoff_sdc
handoff_kit = $(if $(filter fast,$(1)),FF,$(if $(filter typical,$(1)),TT,SS))
handoff_libs = $(call CORNER_CELLS,$(call handoff_kit,$(1))) $(MACRO_LIBS_temuco_kvc) $(HEAD)/out/kvc_head_$(1).lib
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

# the sign-off run of the top: the figures are resolved on its extraction, so that they count from the
# register that it counts from, and its record of slacks, from the run of the same grade, is what the
# hand-off must reproduce
SIGNOFF_TOP_DIR ?= $(SIGNOFF_DIR)/temuco_kvc
HANDOFF_SDC_SPEFS := $(foreach kit,SS TT FF,$(SIGNOFF_TOP_DIR)/parasitics/$(kit).spef)
signoff_spef = $(SIGNOFF_TOP_DIR)/parasitics/$(call handoff_kit,$(1)).spef
signoff_record = $(SIGNOFF_TOP_DIR)$(if $(filter 1g2,$(call grade_of,$(1))),_1g2)/timing/$(call handoff_mode,$(1))/$(call handoff_kit,$(call handoff_corner,$(1)))/sta.tsv
$(HANDOFF_SDC_SPEFS):
	@echo "$@ is missing: the hand-off constraints follow the sign-off's extraction, so make signoff comes first"; exit 1

# the open timer, as the sign-off runs it; the netlist is read with LEF views, without which the mean
# arrival counts the macros' clock pins among the registers and picks another register
OPEN_TIMER := openroad -exit -no_init -no_splash -threads $(TOOL_THREADS)
HANDOFF_SDC_LEFS = $(LEF_DIR)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MACRO_LEFS_temuco_kvc) $(HEAD)/out/kvc_head.lef

$(HANDOFF_SDC_FILES): $(HANDOFF)/temuco_kvc_%.sdc: $(TOP)/6_final.v $(HANDOFF_SDC_SPEFS) $(HEAD)/out/kvc_head.lef \
  constraints/clock.sdc constraints/temuco_kvc.sdc constraints/temuco_kvc_func.sdc constraints/temuco_kvc_shift.sdc \
  scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_SDC_DIR)
	SPEED_GRADE=$(call grade_of,$*) HANDOFF_LEFS="$(HANDOFF_SDC_LEFS)" HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" \
	  HANDOFF_NETLIST=$(TOP)/6_final.v HANDOFF_SPEF=$(call signoff_spef,$(call handoff_corner,$*)) \
	  HANDOFF_SDC=constraints/temuco_kvc_$(call handoff_mode,$*).sdc HANDOFF_CORNER=$(call handoff_corner,$*) \
	  HANDOFF_OUT=$@ $(OPEN_TIMER) scripts/handoff_sdc.tcl > $(HANDOFF_SDC_DIR)/sdc_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_SDC_DIR)/sdc_$*.log; exit 1; }
	grep '^reference' $(HANDOFF_SDC_DIR)/sdc_$*.log
handoff-sdc: $(HANDOFF_SDC_FILES)

# slacks of the top's netlist, partition view and kit Liberty with one SDC and one extraction, in the
# sign-off's own record format; port_slacks SDC SPEF CORNER REPORT
port_slacks = SPEED_GRADE=$(5) SLACK_LEFS="$(HANDOFF_SDC_LEFS)" SLACK_LIBS="$(call handoff_libs,$(3))" SLACK_NETLIST=$(TOP)/6_final.v \
	SLACK_SPEF=$(2) SLACK_TOP=temuco_kvc SLACK_SDC=$(1) SLACK_REPORT=$(4) $(OPEN_TIMER) scripts/port_slacks.tcl \
	> $(4:.tsv=.log) 2>&1 || { tail -20 $(4:.tsv=.log); exit 1; }
HANDOFF_SDC_INPUTS := $(TOP)/6_final.v $(HANDOFF_SDC_SPEFS) $(HEAD)/out/kvc_head.lef scripts/port_slacks.tcl

# the project's constraints as the sign-off reads them, and the hand-off's, on the sign-off's extraction
$(HANDOFF_SDC_DIR)/reading_%.tsv: $(HANDOFF_SDC_INPUTS) constraints/clock.sdc constraints/temuco_kvc.sdc \
  constraints/temuco_kvc_func.sdc constraints/temuco_kvc_shift.sdc
	mkdir -p $(@D)
	$(call port_slacks,constraints/temuco_kvc_$(call handoff_mode,$*).sdc,$(call signoff_spef,$(call handoff_corner,$*)),$(call handoff_corner,$*),$@,$(call grade_of,$*))
$(HANDOFF_SDC_DIR)/handoff_%.tsv: $(HANDOFF)/temuco_kvc_%.sdc $(HANDOFF_SDC_INPUTS)
	mkdir -p $(@D)
	$(call port_slacks,$<,$(call signoff_spef,$(call handoff_corner,$*)),$(call handoff_corner,$*),$@,$(call grade_of,$*))

# the hand-off against the sign-off run's record, and against the project's constraints port by port
HANDOFF_SDC_RUNS := func_slow func_typical func_fast shift_slow shift_typical shift_fast \
	func_slow_1g2 func_typical_1g2 func_fast_1g2
handoff-sdc-check: $(foreach run,$(HANDOFF_SDC_RUNS),$(HANDOFF_SDC_DIR)/reading_$(run).tsv $(HANDOFF_SDC_DIR)/handoff_$(run).tsv)
	status=0; $(foreach run,$(HANDOFF_SDC_RUNS),python3 scripts/compare_port_slacks.py $(call signoff_record,$(run)) \
	  $(HANDOFF_SDC_DIR)/handoff_$(run).tsv --reading $(HANDOFF_SDC_DIR)/reading_$(run).tsv --label $(run) || status=1;) \
	  exit $$status

# the comparison must reject a hand-off with one input 20 ps late, a missing port, an unparsed line, an empty
# or cut-off file, and a missing sign-off record
HANDOFF_SDC_BAD := $(HANDOFF_SDC_DIR)/bad
HANDOFF_SDC_BAD_CASE := tests/cases/handoff_sdc_bad
handoff-sdc-bad: $(HANDOFF)/temuco_kvc_func_slow.sdc $(HANDOFF_SDC_DIR)/reading_func_slow.tsv \
  $(HANDOFF_SDC_DIR)/handoff_func_slow.tsv $(HANDOFF_SDC_INPUTS)
	mkdir -p $(HANDOFF_SDC_BAD)
	awk -f $(HANDOFF_SDC_BAD_CASE)/late_input.awk $< > $(HANDOFF_SDC_BAD)/late_input.sdc
	$(call port_slacks,$(HANDOFF_SDC_BAD)/late_input.sdc,$(call signoff_spef,slow),slow,$(HANDOFF_SDC_BAD)/late_input.tsv,1g15)
	awk -f $(HANDOFF_SDC_BAD_CASE)/missing_port.awk $(HANDOFF_SDC_DIR)/handoff_func_slow.tsv > $(HANDOFF_SDC_BAD)/missing.tsv
	awk -f $(HANDOFF_SDC_BAD_CASE)/unparsed.awk $(HANDOFF_SDC_DIR)/handoff_func_slow.tsv > $(HANDOFF_SDC_BAD)/unparsed.tsv
	sed '$$d' $(HANDOFF_SDC_DIR)/handoff_func_slow.tsv > $(HANDOFF_SDC_BAD)/cut_off.tsv
	: > $(HANDOFF_SDC_BAD)/empty.tsv
	for case in late_input missing unparsed cut_off empty; do \
	  if python3 scripts/compare_port_slacks.py $(call signoff_record,func_slow) $(HANDOFF_SDC_BAD)/$$case.tsv \
	    --reading $(HANDOFF_SDC_DIR)/reading_func_slow.tsv > $(HANDOFF_SDC_BAD)/$$case.log; then \
	    cat $(HANDOFF_SDC_BAD)/$$case.log; echo "compare_port_slacks.py passed the $$case case"; exit 1; fi; done
	if python3 scripts/compare_port_slacks.py $(HANDOFF_SDC_BAD)/none/sta.tsv $(HANDOFF_SDC_DIR)/handoff_func_slow.tsv \
	  > $(HANDOFF_SDC_BAD)/no_record.log; then \
	  cat $(HANDOFF_SDC_BAD)/no_record.log; echo "compare_port_slacks.py passed without a sign-off record"; exit 1; fi
	grep '^FAIL .* setup: ' $(HANDOFF_SDC_BAD)/late_input.log
	grep -m 3 'missing from' $(HANDOFF_SDC_BAD)/missing.log
	grep 'unparsed line' $(HANDOFF_SDC_BAD)/unparsed.log
	grep 'ends early' $(HANDOFF_SDC_BAD)/cut_off.log
	grep 'empty' $(HANDOFF_SDC_BAD)/empty.log
	grep 'missing (' $(HANDOFF_SDC_BAD)/no_record.log
	@echo "the port slack comparison rejects an input 20 ps late, a missing port, an unparsed line, an empty and a cut-off file, and a missing sign-off record"
