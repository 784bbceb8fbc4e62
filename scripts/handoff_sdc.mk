.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-bad

# stand-alone constraints of the routed top, one mode and corner a session, with every port delay
# resolved to a figure, since the chip's timing tools do not have the mean arrival measurement
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := slow typical fast
HANDOFF_SDC_FILES := $(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF)/temuco_kvc_$(mode)_$(corner).sdc))
HANDOFF_SDC_DIR := $(BUILD)/checks/handoff_sdc
handoff_kit = $(if $(filter fast,$(1)),FF,$(if $(filter typical,$(1)),TT,SS))
handoff_libs = $(call CORNER_CELLS,$(call handoff_kit,$(1))) $(MACRO_LIBS_temuco_kvc) $(HEAD)/out/kvc_head_$(1).lib
handoff_mode = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

$(HANDOFF_SDC_FILES): $(HANDOFF)/temuco_kvc_%.sdc: $(TOP)/6_final.odb $(TOP)/6_final.spef $(HEAD)/out/kvc_head.lef \
  constraints/clock.sdc constraints/temuco_kvc.sdc constraints/temuco_kvc_func.sdc constraints/temuco_kvc_shift.sdc \
  scripts/handoff_sdc.tcl
	mkdir -p $(@D) $(HANDOFF_SDC_DIR)
	HANDOFF_LIBS="$(call handoff_libs,$(call handoff_corner,$*))" HANDOFF_ODB=$(TOP)/6_final.odb \
	  HANDOFF_SPEF=$(TOP)/6_final.spef HANDOFF_SDC=constraints/temuco_kvc_$(call handoff_mode,$*).sdc \
	  HANDOFF_CORNER=$(call handoff_corner,$*) HANDOFF_OUT=$@ $(PNR_SCRIPT) scripts/handoff_sdc.tcl \
	  > $(HANDOFF_SDC_DIR)/sdc_$*.log 2>&1 || { tail -20 $(HANDOFF_SDC_DIR)/sdc_$*.log; exit 1; }
	grep -e '^reference' -e 'credit' $(HANDOFF_SDC_DIR)/sdc_$*.log
handoff-sdc: $(HANDOFF_SDC_FILES)

# worst setup and hold slack of every port on the hand-off views alone: the top's netlist and parasitics,
# the partition's timing view and the kit's Liberty; port_slacks SDC CORNER REPORT
port_slacks = SLACK_LIBS="$(call handoff_libs,$(2))" SLACK_NETLIST=$(TOP)/6_final.v SLACK_SPEF=$(TOP)/6_final.spef \
	SLACK_TOP=temuco_kvc SLACK_SDC=$(1) SLACK_REPORT=$(3) $(PNR_SCRIPT) scripts/port_slacks.tcl > $(3:.txt=.log) 2>&1 \
	|| { tail -20 $(3:.txt=.log); exit 1; }
HANDOFF_SDC_INPUTS := $(TOP)/6_final.v $(TOP)/6_final.spef $(HEAD)/out/kvc_head.lef scripts/port_slacks.tcl

$(HANDOFF_SDC_DIR)/reference_%.txt: $(HANDOFF_SDC_INPUTS) constraints/clock.sdc constraints/temuco_kvc.sdc \
  constraints/temuco_kvc_func.sdc constraints/temuco_kvc_shift.sdc
	mkdir -p $(@D)
	$(call port_slacks,constraints/temuco_kvc_$(call handoff_mode,$*).sdc,$(call handoff_corner,$*),$@)
$(HANDOFF_SDC_DIR)/handoff_%.txt: $(HANDOFF)/temuco_kvc_%.sdc $(HANDOFF_SDC_INPUTS)
	mkdir -p $(@D)
	$(call port_slacks,$<,$(call handoff_corner,$*),$@)

# the hand-off against the project's own constraints, by port and check
HANDOFF_SDC_RUNS := func_slow func_typical func_fast shift_slow shift_typical shift_fast
handoff-sdc-check: $(foreach run,$(HANDOFF_SDC_RUNS),$(HANDOFF_SDC_DIR)/reference_$(run).txt $(HANDOFF_SDC_DIR)/handoff_$(run).txt)
	status=0; for run in $(HANDOFF_SDC_RUNS); do \
	  python3 scripts/compare_port_slacks.py $(HANDOFF_SDC_DIR)/reference_$$run.txt $(HANDOFF_SDC_DIR)/handoff_$$run.txt \
	    --label $$run || status=1; done; exit $$status

# the comparison must reject a hand-off with one input 20 ps late, a missing port, an unparsed line and an empty file
HANDOFF_SDC_BAD := $(HANDOFF_SDC_DIR)/bad
handoff-sdc-bad: $(HANDOFF)/temuco_kvc_func_slow.sdc $(HANDOFF_SDC_DIR)/reference_func_slow.txt $(HANDOFF_SDC_INPUTS)
	mkdir -p $(HANDOFF_SDC_BAD)
	awk -f tests/cases/handoff_sdc_bad/late_input.awk $< > $(HANDOFF_SDC_BAD)/late_input.sdc
	$(call port_slacks,$(HANDOFF_SDC_BAD)/late_input.sdc,slow,$(HANDOFF_SDC_BAD)/late_input.txt)
	if python3 scripts/compare_port_slacks.py $(HANDOFF_SDC_DIR)/reference_func_slow.txt $(HANDOFF_SDC_BAD)/late_input.txt \
	  > $(HANDOFF_SDC_BAD)/late_input.log; then \
	  cat $(HANDOFF_SDC_BAD)/late_input.log; echo "compare_port_slacks.py passed an input 20 ps late"; exit 1; fi
	grep '^FAIL .* setup: reference' $(HANDOFF_SDC_BAD)/late_input.log
	sed 1,2d $(HANDOFF_SDC_DIR)/reference_func_slow.txt > $(HANDOFF_SDC_BAD)/missing.txt
	sed '1s/ [-0-9.]*$$/ about zero/' $(HANDOFF_SDC_DIR)/reference_func_slow.txt > $(HANDOFF_SDC_BAD)/unparsed.txt
	: > $(HANDOFF_SDC_BAD)/empty.txt
	for case in missing unparsed empty; do \
	  if python3 scripts/compare_port_slacks.py $(HANDOFF_SDC_DIR)/reference_func_slow.txt $(HANDOFF_SDC_BAD)/$$case.txt \
	    > $(HANDOFF_SDC_BAD)/$$case.log; then echo "compare_port_slacks.py passed the $$case case"; exit 1; fi; done
	grep -q 'missing from' $(HANDOFF_SDC_BAD)/missing.log
	grep -q 'unparsed line' $(HANDOFF_SDC_BAD)/unparsed.log
	grep -q 'empty' $(HANDOFF_SDC_BAD)/empty.log
	@echo "the port slack comparison rejects an input 20 ps late, a missing port, an unparsed line and an empty file"
