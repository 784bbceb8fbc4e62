include tools/tools.mk

BUILD := build
HEAD := $(BUILD)/kvc_head
TOP := $(BUILD)/temuco_kvc
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

HEAD_RTL ?= rtl/common/clock_gate.sv $(sort $(wildcard rtl/head/*.sv))
TOP_RTL ?= rtl/common/clock_gate.sv $(sort $(wildcard rtl/top/*.sv)) $(sort $(wildcard rtl/head/*.sv))
COMPACT_WIDTH ?=

MACRO_LIBS_kvc_head := $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x128.lib
MACRO_LEFS_kvc_head := $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeram_256x128.lef
PARAMETERS_kvc_head := $(if $(COMPACT_WIDTH),COMPACT_WIDTH=$(COMPACT_WIDTH))
MACRO_LIBS_temuco_kvc := $(LIB_DIR)/fakeram7_2048x39.lib $(LIB_DIR)/fakeram7_256x32.lib
MACRO_LEFS_temuco_kvc := $(LEF_DIR)/fakeram7_2048x39.lef $(LEF_DIR)/fakeram7_256x32.lef
BLACKBOXES_temuco_kvc := kvc_head

CELL_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*_[LR]VT_SS_nldm_2[12]*.lib*))
# the layout's repair also takes SLVT cells, so the placed and routed netlists read all three
LAYOUT_CELL_LIBS := $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_SS_nldm_2[12]*.lib*))
# cells barred in layout: the partition's flops, scan flops and clock gates stay lvt; the top's flops may
# be rvt, whose longer clock-to-output keeps the hold of the paths they launch, and which its floorplan's
# repair chooses for most of them (hold cells 4.0% of area with them, 6.9% with lvt flops: runs C7, C9)
LAYOUT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASR* DHLx* DLLx* SDFL* ICG*_ASAP7_75t_R \
	DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL
LAYOUT_DONT_USE_kvc_head := $(LAYOUT_DONT_USE) DFF*_ASAP7_75t_R SDF*_ASAP7_75t_R
LAYOUT_DONT_USE_temuco_kvc := $(LAYOUT_DONT_USE)

# slvt cells are barred from the floorplan's and placement's repairs, which price wires roughly and took
# 1,550 of them in the partition, and free from the tree's timing repair on for the 1.2 GHz grade; the
# partition's later stages, built as prerequisites of the top's floorplan, must not inherit it
$(HEAD)/2_floorplan.odb $(HEAD)/3_place.odb: private LAYOUT_DONT_USE_kvc_head += *_ASAP7_75t_SL
$(TOP)/2_floorplan.odb $(TOP)/3_place.odb: private LAYOUT_DONT_USE_temuco_kvc += *_ASAP7_75t_SL

.PHONY: all synth floorplan place early eqcheck check-floorplan check-floorplan-bad pictures ci clean
.PHONY: head-check-floorplan top-check-floorplan bench
.PHONY: handoff layout-handoff spare-pictures
.PHONY: head-synth head-floorplan head-place head-views head-early head-eqcheck head-picture
.PHONY: top-synth top-floorplan top-place top-early top-picture
.PHONY: head-cts head-grt head-route head-final top-cts top-grt top-route top-final final
.DELETE_ON_ERROR:

all: place
synth: head-synth top-synth
floorplan: head-floorplan top-floorplan
place: head-place top-place
early: head-early top-early
pictures: head-picture top-picture

# stamps change only with the content of what they list
stamp = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
FORCE:

# synthesis maps for the 1.15 GHz grade, which keeps the top's cells under their ceiling; the layout
# closes the 1.2 GHz grade by sizing and threshold voltage (design plan, Speed grade)
SYNTH_GRADE := 1g15
LAYOUT_GRADE := 1g2
export SPEED_GRADE := $(LAYOUT_GRADE)
$(HEAD)/synth/kvc_head.v $(TOP)/synth/temuco_kvc.v: SPEED_GRADE := $(SYNTH_GRADE)
$(HEAD)/synth.stamp: FORCE
	$(call stamp,$(HEAD_RTL) tools/synth.tcl constraints/clock.sdc constraints/kvc_head.sdc,$(PARAMETERS_kvc_head) $(SYNTH_GRADE))
$(HEAD)/synth/kvc_head.v: $(HEAD)/synth.stamp
	$(call synthesize,kvc_head,$(HEAD)/synth,constraints/kvc_head.sdc,$(HEAD_RTL))
	mkdir -p $(HEAD)/out && cp $@ $(HEAD)/out/synth.v
head-synth: $(HEAD)/synth/kvc_head.v

$(TOP)/synth.stamp: FORCE
	$(call stamp,$(TOP_RTL) tools/synth.tcl constraints/clock.sdc constraints/temuco_kvc.sdc,$(SYNTH_GRADE))
$(TOP)/synth/temuco_kvc.v: $(TOP)/synth.stamp
	$(call synthesize,temuco_kvc,$(TOP)/synth,constraints/temuco_kvc.sdc,$(TOP_RTL))
	mkdir -p $(TOP)/out && cp $@ $(TOP)/out/synth.v
top-synth: $(TOP)/synth/temuco_kvc.v

# floorplan: outline, macros, pins, scan flops, taps and power grid
FLOW_FILES := flow/config.mk flow/macros.tcl flow/pins.tcl flow/scan_swap.tcl flow/scan_stitch.tcl \
	flow/check_supply.tcl flow/clear_channels.tcl flow/dont_use.tcl flow/boundary.tcl flow/parasitics.tcl \
	flow/pre_cts.tcl flow/post_cts.tcl flow/trunk.tcl flow/partition_repeaters.tcl flow/grt_repair.tcl flow/post_route.tcl flow/eco_hold.tcl flow/eco_budgets.tcl flow/floorplan.py tools/cts.tcl \
	flow/root_delay.tcl flow/scan_restitch.tcl flow/post_global_place.tcl flow/spares.tcl flow/spare_sites.py flow/footprint_pins.tcl flow/pre_global_place.tcl \
	flow/route_close.tcl flow/flat_mean.tcl scripts/flat_design.tcl scripts/level_spef.tcl \
	constraints/clock.sdc

# the partition's outline as frozen at RTL freeze (56% of the frozen scan netlist and macros at 1.6:1),
# which the abstract and the top's floorplan keep
PARTITION_OUTLINE := 170.64 106.65
$(HEAD)/floorplan.stamp: $(HEAD)/synth/kvc_head.v FORCE
	$(call stamp,$(HEAD)/synth/kvc_head.v $(FLOW_FILES) flow/kvc_head/config.mk flow/kvc_head/pdn.tcl constraints/kvc_head.sdc signoff/start/kvc_head.def,$(LAYOUT_DONT_USE_kvc_head) $(PARTITION_OUTLINE))
$(HEAD)/2_floorplan.odb: $(HEAD)/floorplan.stamp
	python3 flow/floorplan.py kvc_head --netlist $(HEAD)/synth/kvc_head.v --liberty $(CELL_LIBS) \
	  --lef $(MACRO_LEFS_kvc_head) --outline $(PARTITION_OUTLINE) --out $(HEAD)
	cp $(HEAD)/synth/kvc_head.v $(HEAD)/1_2_yosys.v
	echo 'source $(CURDIR)/constraints/kvc_head.sdc' > $(HEAD)/1_2_yosys.sdc
	$(call orfs,kvc_head,do-1_synth do-floorplan)
	$(call odb_to_def,$@,$(HEAD)/2_floorplan.def)
head-floorplan: $(HEAD)/2_floorplan.odb

$(TOP)/floorplan.stamp: $(TOP)/synth/temuco_kvc.v $(HEAD)/floorplan.json FORCE
	$(call stamp,$(TOP)/synth/temuco_kvc.v $(HEAD)/floorplan.json $(FLOW_FILES) flow/temuco_kvc/config.mk flow/temuco_kvc/pdn.tcl constraints/temuco_kvc.sdc signoff/start/temuco_kvc.def,$(LAYOUT_DONT_USE_temuco_kvc))
$(TOP)/2_floorplan.odb: $(TOP)/floorplan.stamp $(HEAD)/out/kvc_head.lef
	python3 flow/floorplan.py temuco_kvc --netlist $(TOP)/synth/temuco_kvc.v --liberty $(CELL_LIBS) \
	  --lef $(MACRO_LEFS_temuco_kvc) $(HEAD)/out/kvc_head.lef --head $(HEAD)/floorplan.json --out $(TOP)
	cp $(TOP)/synth/temuco_kvc.v $(TOP)/1_2_yosys.v
	echo 'source $(CURDIR)/constraints/temuco_kvc.sdc' > $(TOP)/1_2_yosys.sdc
	$(call orfs,temuco_kvc,do-1_synth do-floorplan)
	$(call odb_to_def,$@,$(TOP)/2_floorplan.def)
top-floorplan: $(TOP)/2_floorplan.odb

# placement: global placement, scan stitching, repair and detailed placement
$(HEAD)/3_place.odb: $(HEAD)/2_floorplan.odb
	$(call orfs,kvc_head,do-place)
	for stage in 3_3_place_gp 3_4_place_resized 3_place; do \
	  $(call odb_to_def,$(HEAD)/$$stage.odb,$(HEAD)/$$stage.def); done
head-place: $(HEAD)/3_place.odb

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb
	$(call orfs,temuco_kvc,do-place)
	for stage in 3_3_place_gp 3_4_place_resized 3_place; do \
	  $(call odb_to_def,$(TOP)/$$stage.odb,$(TOP)/$$stage.def); done
top-place: $(TOP)/3_place.odb

# clock tree, global route, detailed route and the final layout, a database a stage; the tree's
# report stops the flow before global route where its latency or power misses the plan
define layout_stages
$(1)/4_cts.odb: $(1)/3_place.odb
	$$(call orfs,$(2),do-cts)
$(1)/reports/tree.ok: $(1)/4_cts.odb flow/tree_report.tcl flow/gate_activity/$(2).tsv
	$$(call tree_report,$(2),$(1),slow,SS)
	$$(call tree_report,$(2),$(1),typical,TT)
	cat $(1)/reports/tree_slow.rpt $(1)/reports/tree_typical.rpt
	touch $$@
$(1)/5_1_grt.odb: $(1)/4_cts.odb | $(1)/reports/tree.ok
	$$(call orfs,$(2),do-5_1_grt)
$(1)/5_route.odb: $(1)/5_1_grt.odb
	$$(call orfs,$(2),do-5_2_route)
	$$(route_close_$(2))
	$$(call orfs,$(2),do-5_3_fillcell do-5_route do-5_route.sdc)
$(1)/6_final.odb: $(1)/5_route.odb
	$$(call orfs,$(2),do-finish do-gds)
$(1)/out/final.def: $(1)/6_final.odb
	mkdir -p $$(@D)
	cp $(1)/6_final.def $$@
	cp $(1)/6_final.gds $(1)/out/final.gds
endef
$(eval $(call layout_stages,$(HEAD),kvc_head))
$(eval $(call layout_stages,$(TOP),temuco_kvc))

# the routed top is closed in a session of its own, once a flat session of both routed levels has
# given the mean clock arrival that its outputs' hold counts from
CLOSE := $(TOP)/close
define route_close_temuco_kvc
	mv $(TOP)/5_2_route.odb $(TOP)/5_2_route_open.odb
	mkdir -p $(CLOSE)
	$(call odb_to_verilog,$(HEAD)/6_final.odb,$(CLOSE)/kvc_head.v)
	$(call odb_to_verilog,$(TOP)/5_2_route_open.odb,$(CLOSE)/temuco_kvc.v)
	for level in kvc_head:$(HEAD)/6_final.odb temuco_kvc:$(TOP)/5_2_route_open.odb; do \
	  SPEF_LIBS="$(call CORNER_CELLS,SS) $(MACRO_LIBS_kvc_head) $(MACRO_LIBS_temuco_kvc) $(HEAD)/out/kvc_head_slow.lib" \
	  ODB_FILE=$${level#*:} SPEF_FILE=$(CLOSE)/$${level%%:*}.spef PARASITICS=extract PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_SCRIPT) scripts/level_spef.tcl > $(CLOSE)/$${level%%:*}.spef.log 2>&1 || exit 1; done
	SPEED_GRADE=$(LAYOUT_GRADE) FLAT_LIBS="$(call CORNER_CELLS,FF) $(MACRO_LIBS_kvc_head) $(MACRO_LIBS_temuco_kvc)" \
	  HEAD_NETLIST=$(CLOSE)/kvc_head.v TOP_NETLIST=$(CLOSE)/temuco_kvc.v \
	  HEAD_SPEF=$(CLOSE)/kvc_head.spef TOP_SPEF=$(CLOSE)/temuco_kvc.spef FLAT_CLOCKS=propagated \
	  FLAT_MODE=func FLAT_CORNER=fast FLAT_SDC=constraints/temuco_kvc_func.sdc FLAT_MEAN=$(CLOSE)/flat_mean.txt \
	  FLAT_SCRIPTS=$(CURDIR)/scripts $(PNR_SCRIPT) flow/flat_mean.tcl > $(CLOSE)/flat_mean.log 2>&1 \
	  || { tail -20 $(CLOSE)/flat_mean.log; exit 1; }
	cat $(CLOSE)/flat_mean.txt
	FLAT_MEAN=$(abspath $(CLOSE))/flat_mean.txt \
	  $(call orfs,temuco_kvc,run RUN_SCRIPT=$(CURDIR)/flow/route_close.tcl RUN_LOG_NAME_STEM=5_2_route_close \
	  ROUTE_CLOSE=1) \
	  > $(CLOSE)/route_close.log 2>&1
	test -f $(TOP)/5_2_route.odb || { tail -20 $(CLOSE)/route_close.log; exit 1; }
	grep 'FLW-0061\|FLW-005[0-3]' $(CLOSE)/route_close.log
endef

# the top's final stage merges the partition's GDS
$(TOP)/6_final.odb: $(HEAD)/out/final.def

# clock tree report of a level at one corner: tree_report LEVEL DIR CORNER KIT_CORNER; the top's flops are
# planned at the partition pins plus the routed partition's own latency to its reference flop
TREE_LIBS_kvc_head = $(MACRO_LIBS_kvc_head)
TREE_LIBS_temuco_kvc = $(MACRO_LIBS_temuco_kvc) $(HEAD)/out/kvc_head_$(1).lib
TREE_SETTINGS_kvc_head := TREE_PLANNED_LATENCY=250 TREE_SRAM_LEAD=35 TREE_POWER_LIMIT=2.7
TREE_SETTINGS_temuco_kvc = TREE_PARTITION_LATENCY=$$(awk '/^reference/ {print $$4}' $(HEAD)/out/limits_slow.txt) \
	TREE_PIN_LATENCY_LIMIT=260 TREE_POWER_LIMIT=3.3 \
	TREE_PARTITIONS=kvc_head
define tree_report
	TREE_LIBS="$(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_$(4)_nldm_2[12]*.lib*)) $(call TREE_LIBS_$(1),$(3))" \
	  TREE_ODB=$(2)/4_cts.odb TREE_SDC=constraints/$(1).sdc TREE_CORNER=$(3) TREE_REPORT=$(2)/reports/tree_$(3).rpt \
	  TREE_ACTIVITY=flow/gate_activity/$(1).tsv TREE_LATENCY_TOLERANCE=15 TREE_SLEW_LIMIT=55 \
	  $(TREE_SETTINGS_$(1)) \
	  PLATFORM_DIR=$(PLATFORM_DIR) FLOW_DIR=$(CURDIR)/flow \
	  $(PNR_SCRIPT) flow/tree_report.tcl > $(2)/reports/tree_$(3).log 2>&1 || { tail -5 $(2)/reports/tree_$(3).log; exit 1; }
endef

head-cts: $(HEAD)/reports/tree.ok
head-grt: $(HEAD)/5_1_grt.odb
head-route: $(HEAD)/5_route.odb
head-final: $(HEAD)/out/final.def
top-cts: $(TOP)/reports/tree.ok
top-grt: $(TOP)/5_1_grt.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/out/final.def
final: head-final top-final

clean:
	rm -rf $(HEAD) $(TOP)

# views of the routed partition for the top, one corner a session
VIEW_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_$(1)_nldm_2[12]*.lib*)) $(MACRO_LIBS_kvc_head)
$(HEAD)/out/kvc_head.lef: $(HEAD)/6_final.odb flow/abstract.tcl flow/budget_view.py scripts/partition_budgets.tcl
	mkdir -p $(@D)
	$(call block_view,kvc_head,$(HEAD)/6_final.odb,slow,$(call VIEW_LIBS,SS),$(HEAD)/out/kvc_head_slow.lib,$@)
	$(call block_view,kvc_head,$(HEAD)/6_final.odb,typical,$(call VIEW_LIBS,TT),$(HEAD)/out/kvc_head_typical.lib)
	$(call block_view,kvc_head,$(HEAD)/6_final.odb,fast,$(call VIEW_LIBS,FF),$(HEAD)/out/kvc_head_fast.lib)
	BUDGET_LIBS="$(call VIEW_LIBS,SS)" BUDGET_ODB=$(HEAD)/6_final.odb BUDGET_SPEF=$(HEAD)/out/kvc_head_slow.lib.spef \
	  BUDGET_SDC=constraints/kvc_head_func.sdc BUDGET_MODE=func BUDGET_CORNER=slow BUDGET_REPORT=$(HEAD)/out/budgets.rpt \
	  BUDGET_PORTS=$(HEAD)/out/budgets.txt BUDGET_LIMITS=$(HEAD)/out/limits_slow.txt \
	  $(PNR_SCRIPT) scripts/partition_budgets.tcl > $(HEAD)/out/budgets.log 2>&1 || { tail -20 $(HEAD)/out/budgets.log; exit 1; }
	BUDGET_LIBS="$(call VIEW_LIBS,FF)" BUDGET_ODB=$(HEAD)/6_final.odb BUDGET_SPEF=$(HEAD)/out/kvc_head_fast.lib.spef \
	  BUDGET_SDC=constraints/kvc_head_func.sdc BUDGET_MODE=func BUDGET_CORNER=fast BUDGET_REPORT=$(HEAD)/out/budgets_fast.rpt \
	  BUDGET_LIMITS=$(HEAD)/out/limits_fast.txt \
	  $(PNR_SCRIPT) scripts/partition_budgets.tcl > $(HEAD)/out/budgets_fast.log 2>&1 || { tail -20 $(HEAD)/out/budgets_fast.log; exit 1; }
	python3 flow/budget_view.py --liberty $(HEAD)/out/kvc_head_slow.lib --budgets $(HEAD)/out/budgets.txt \
	  --period $(FUNCTION_PERIOD) --uncertainty $(SETUP_UNCERTAINTY) --derate 1.05 \
	  --limits $(HEAD)/out/limits_slow.txt --early-derate 0.95 --out $(HEAD)/out/kvc_head_budget_slow.lib
	python3 flow/budget_view.py --liberty $(HEAD)/out/kvc_head_fast.lib \
	  --limits $(HEAD)/out/limits_fast.txt --early-derate 0.95 --out $(HEAD)/out/kvc_head_budget_fast.lib
	python3 flow/budget_view.py --liberty $(HEAD)/out/kvc_head_fast.lib --input-minimums \
	  --limits $(HEAD)/out/limits_fast.txt --early-derate 0.95 --out $(HEAD)/out/kvc_head_close_fast.lib
head-views: $(HEAD)/out/kvc_head.lef

# the top's layout flow times the partition by its budget views: at the slow corner setup and late
# clock-to-output arcs leave the top no more than the port budgets, and at both corners the early
# clock-to-output arcs have the outputs change at their minimum delay; the period (of the 1.2 GHz grade,
# which the layout closes) and setup uncertainty of constraints/clock.sdc
FUNCTION_PERIOD := 833.3
SETUP_UNCERTAINTY := 26

# hand-off views of the routed top, one corner a session, beside the partition's own; the SPEF of
# both levels is the sign-off's own extraction, so make signoff comes first
HANDOFF := $(BUILD)/handoff
SIGNOFF_DIR := $(BUILD)/signoff
TOP_VIEW_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_$(1)_nldm_2[12]*.lib*)) \
	$(MACRO_LIBS_temuco_kvc) $(HEAD)/out/kvc_head_$(2).lib
$(HANDOFF)/temuco_kvc.lef: $(TOP)/out/final.def $(HEAD)/out/kvc_head.lef flow/abstract.tcl
	mkdir -p $(@D)
	$(call block_view,temuco_kvc,$(TOP)/6_final.odb,slow,$(call TOP_VIEW_LIBS,SS,slow),$(HANDOFF)/temuco_kvc_slow.lib,$@)
	$(call block_view,temuco_kvc,$(TOP)/6_final.odb,typical,$(call TOP_VIEW_LIBS,TT,typical),$(HANDOFF)/temuco_kvc_typical.lib)
	$(call block_view,temuco_kvc,$(TOP)/6_final.odb,fast,$(call TOP_VIEW_LIBS,FF,fast),$(HANDOFF)/temuco_kvc_fast.lib)
	cp $(TOP)/out/final.gds $(HANDOFF)/temuco_kvc.gds
	cp $(TOP)/6_final.v $(HANDOFF)/temuco_kvc.v
	cp $(HEAD)/6_final.v $(HANDOFF)/kvc_head.v
	cp $(HEAD)/out/kvc_head.lef $(HEAD)/out/kvc_head_slow.lib $(HEAD)/out/kvc_head_typical.lib \
	  $(HEAD)/out/kvc_head_fast.lib $(HANDOFF)/
	for corner in slow:SS typical:TT fast:FF; do \
	  cp $(SIGNOFF_DIR)/temuco_kvc/parasitics/$${corner#*:}.spef $(HANDOFF)/temuco_kvc_$${corner%:*}.spef && \
	  cp $(SIGNOFF_DIR)/kvc_head/parasitics/$${corner#*:}.spef $(HANDOFF)/kvc_head_$${corner%:*}.spef || exit 1; done
	mkdir -p $(BUILD)/handoff_logs
	mv $(HANDOFF)/*.log $(HANDOFF)/*.lib.spef $(BUILD)/handoff_logs/
	$(MAKE) --no-print-directory check-spares
	cp $(BUILD)/checks/final/spares_kvc_head.tsv $(HANDOFF)/kvc_head_spares.tsv
	cp $(BUILD)/checks/final/spares_temuco_kvc.tsv $(HANDOFF)/temuco_kvc_spares.tsv
# the project's own constraints count port delays through the sign-off command's helper, so the
# hand-off carries the stand-alone ones that handoff-sdc writes
layout-handoff: $(HANDOFF)/temuco_kvc.lef handoff-sdc handoff-sdc-check handoff-sdc-bad handoff-reports
handoff: layout-handoff

# equivalence of the placed partition with its rtl
head-eqcheck: $(HEAD)/3_place.odb
	$(call equivalence,kvc_head,$(HEAD)/eqcheck,$(HEAD)/3_place.odb,$(HEAD_RTL))
eqcheck: head-eqcheck

# constraints and taps before routing; the top on its synthesized netlist
# sign-off sessions take their grade from the configuration's modes alone
SIGNOFF := env -u SPEED_GRADE signoff
head-early: $(HEAD)/3_place.odb
	$(SIGNOFF) run signoff/kvc_head.toml --early $(HEAD)/3_place.def
	$(SIGNOFF) run signoff/kvc_head_1g2.toml --early $(HEAD)/3_place.def
top-early: $(TOP)/synth/temuco_kvc.v
	$(SIGNOFF) run signoff/temuco_kvc.toml --early $(TOP)/out/synth.v
	$(SIGNOFF) run signoff/temuco_kvc_1g2.toml --early $(TOP)/out/synth.v

# floorplan and scan rules on the placed layouts
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --cell-lef $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
head-check-floorplan: $(HEAD)/3_place.odb
	$(CHECK_FLOORPLAN) --plan $(HEAD)/floorplan.json --floorplan $(HEAD)/2_floorplan.def \
	  --placed $(HEAD)/3_place.def --config flow/kvc_head/config.mk --macro-lef $(MACRO_LEFS_kvc_head)
top-check-floorplan: $(TOP)/3_place.odb
	$(CHECK_FLOORPLAN) --plan $(TOP)/floorplan.json --floorplan $(TOP)/2_floorplan.def \
	  --placed $(TOP)/3_place.def --config flow/temuco_kvc/config.mk \
	  --macro-lef $(MACRO_LEFS_temuco_kvc) $(HEAD)/out/kvc_head.lef
check-floorplan: head-check-floorplan top-check-floorplan

# the rule script must reject a partition whose bank pair and pin are wrong, and a top whose
# channels are too wide
BAD_CASE := tests/cases/floorplan_bad
BAD_TOP := tests/cases/floorplan_bad_top
check-floorplan-bad:
	@if $(CHECK_FLOORPLAN) --plan $(BAD_CASE)/plan.json --floorplan $(BAD_CASE)/kvc_head.def \
	  --placed $(BAD_CASE)/kvc_head.def --config flow/kvc_head/config.mk --macro-lef $(MACRO_LEFS_kvc_head) \
	  > $(BUILD)/floorplan_bad.log; then echo "check_floorplan.py passed a bad floorplan"; exit 1; fi
	@grep -q 'do not face each other' $(BUILD)/floorplan_bad.log
	@grep -q 'sts_ready on the top edge' $(BUILD)/floorplan_bad.log
	@if $(CHECK_FLOORPLAN) --plan $(BAD_TOP)/plan.json --floorplan $(BAD_TOP)/temuco_kvc.def \
	  --config flow/temuco_kvc/config.mk --macro-lef $(MACRO_LEFS_temuco_kvc) $(BAD_TOP)/kvc_head.lef \
	  > $(BUILD)/floorplan_bad_top.log; then echo "check_floorplan.py passed a top with wide channels"; exit 1; fi
	@grep -q 'channel of 10.80 um between u_head0 and u_head1, limit 8.0' $(BUILD)/floorplan_bad_top.log
	@echo "check_floorplan.py rejects the bad floorplans"

# pictures of the placed and routed layouts, and the top's global-route congestion
picture = PLATFORM_DIR=$(PLATFORM_DIR) PICTURE_LEFS="$(2)" PICTURE_DEF=$(1) PICTURE_PNG=$(abspath $(3)) \
	PICTURE_RESOLUTION=$(or $(4),0.1) QT_QPA_PLATFORM=offscreen openroad -exit -no_init flow/picture.tcl > $(3).log 2>&1
head-picture: $(HEAD)/3_place.odb $(HEAD)/out/final.def
	$(call picture,$(HEAD)/3_place.def,$(MACRO_LEFS_kvc_head),$(HEAD)/place.png)
	$(call picture,$(HEAD)/out/final.def,$(MACRO_LEFS_kvc_head),$(HEAD)/route.png,0.3)
	PICTURE_CLOCK=1 $(call picture,$(HEAD)/out/final.def,$(MACRO_LEFS_kvc_head),$(HEAD)/clock.png)
top-picture: $(TOP)/3_place.odb $(TOP)/out/final.def $(TOP)/placement.png
	$(call picture,$(TOP)/3_place.def,$(MACRO_LEFS_temuco_kvc) $(HEAD)/out/kvc_head.lef,$(TOP)/place.png,0.6)
	$(call picture,$(TOP)/out/final.def,$(MACRO_LEFS_temuco_kvc) $(HEAD)/out/kvc_head.lef,$(TOP)/route.png,0.6)
	python3 flow/congestion_map.py --plan $(TOP)/floorplan.json --head $(HEAD)/floorplan.json \
	  --report $(TOP)/reports/congestion.rpt --out $(TOP)/congestion.png

# each routed level with its spare cells highlighted
spare-pictures: check-spares
	tail -n +2 $(CHECKS)/spares_kvc_head.tsv | cut -f1 > $(HEAD)/spares.txt
	PICTURE_HIGHLIGHT=$(HEAD)/spares.txt $(call picture,$(HEAD)/out/final.def,$(MACRO_LEFS_kvc_head),$(HEAD)/spares.png,0.2)
	tail -n +2 $(CHECKS)/spares_temuco_kvc.tsv | cut -f1 > $(TOP)/spares.txt
	PICTURE_HIGHLIGHT=$(TOP)/spares.txt $(call picture,$(TOP)/out/final.def,$(MACRO_LEFS_temuco_kvc) $(HEAD)/out/kvc_head.lef,$(TOP)/spares.png,0.3)

# testbench and design checks of the sign-off
bench:
	$(SIGNOFF) run signoff/temuco_kvc.toml --only lock,design,bench,mutants,coverage -j 8 --out $(BUILD)/signoff/ci_function

# what continuous integration runs
ci: bench head-place head-eqcheck head-early top-synth top-early head-check-floorplan check-floorplan-bad

include scripts/checks.mk
include scripts/gate_activity.mk
include scripts/handoff_sdc.mk
include scripts/handoff_reports.mk
include formal/formal.mk
include scripts/spares.mk
include eco/frozen.mk
