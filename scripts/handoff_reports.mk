.PHONY: handoff-reports

# flat timing and clock tree reports for the hand-off, one mode, corner and speed grade a session
HANDOFF_RUNS := func_slow func_fast func_slow_1g2 func_fast_1g2 shift_slow shift_fast
HANDOFF_LOGS := $(BUILD)/handoff_logs

$(HANDOFF)/timing_%.rpt: $(FLAT_INPUTS) scripts/handoff_timing.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(call flat_session,scripts/handoff_timing.tcl,$*,constraints/temuco_kvc_$(call mode_of,$*).sdc,$(HANDOFF_LOGS)/timing_$*.txt)
	mv $(HANDOFF_LOGS)/timing_$*.txt $@

$(HANDOFF)/clocks_%.rpt: $(FLAT_INPUTS) scripts/handoff_clocks.tcl
	mkdir -p $(HANDOFF) $(HANDOFF_LOGS)
	$(call flat_session,scripts/handoff_clocks.tcl,func_$*,constraints/temuco_kvc_func.sdc,$(HANDOFF_LOGS)/clocks_$*.txt)
	mv $(HANDOFF_LOGS)/clocks_$*.txt $@

# the partition's clock latency and port budgets, alone at each corner and in its four placements
BUDGET_ALONE_RUNS := func_slow func_typical func_fast func_slow_1g2 shift_slow
$(HANDOFF_LOGS)/budgets_alone_%.txt: $(HEAD_CHECK_ODB) $(CHECKS)/kvc_head.spef scripts/partition_budgets.tcl
	mkdir -p $(@D)
	SPEED_GRADE=$(call grade_of,$*) BUDGET_LIBS="$(call CORNER_CELLS,$(call kit_corner_name,$(call corner_of,$*))) $(MACRO_LIBS_kvc_head)" \
	  BUDGET_ODB=$(HEAD_CHECK_ODB) BUDGET_SPEF=$(CHECKS)/kvc_head.spef \
	  BUDGET_SDC=constraints/kvc_head_$(call mode_of,$*).sdc BUDGET_MODE=$(call mode_of,$*) \
	  BUDGET_CORNER=$(call corner_of,$*) BUDGET_REPORT=$@ $(PNR_SCRIPT) scripts/partition_budgets.tcl \
	  > $(@:.txt=.log) 2>&1 || { tail -20 $(@:.txt=.log); exit 1; }

$(HANDOFF_LOGS)/budgets_flat_%.txt: $(FLAT_INPUTS) scripts/partition_budgets.tcl
	mkdir -p $(@D)
	$(call flat_session,scripts/partition_budgets.tcl,$*,constraints/temuco_kvc_$(call mode_of,$*).sdc,$@)

$(HANDOFF)/partition_budgets.rpt: $(foreach run,$(BUDGET_ALONE_RUNS),$(HANDOFF_LOGS)/budgets_alone_$(run).txt) \
	  $(foreach run,$(HANDOFF_RUNS),$(HANDOFF_LOGS)/budgets_flat_$(run).txt)
	mkdir -p $(@D)
	for part in $^; do cat $$part; echo; done > $@

# placement picture of the final top for the README, drawn large and scaled down so that cells show;
# the scaling takes ImageMagick's convert
$(TOP)/placement.png: $(TOP)/out/final.def $(HEAD)/out/kvc_head.lef flow/picture_placement.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(MACRO_LEFS_temuco_kvc) $(HEAD)/out/kvc_head.lef" \
	  PICTURE_DEF=$< PICTURE_PNG=$(abspath $(@:.png=_full.png)) PICTURE_WIDTH=3200 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init flow/picture_placement.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	convert $(@:.png=_full.png) -resize 800x -colors 128 PNG8:$@
	rm $(@:.png=_full.png)

handoff-reports: $(foreach run,$(HANDOFF_RUNS),$(HANDOFF)/timing_$(run).rpt) $(HANDOFF)/clocks_slow.rpt \
	$(HANDOFF)/clocks_fast.rpt $(HANDOFF)/partition_budgets.rpt
