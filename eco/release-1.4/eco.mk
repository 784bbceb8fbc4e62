# the late change of release 1.4 as an ECO on the routed databases of release 1.3: the frozen RTL and
# flow above rebuild those databases in $(BUILD), the patch in eco/ goes onto a copy of the RTL, and
# the stages below take the changed logic into the routed layouts in $(ECO)
ECO := $(BUILD)/eco
ECO_PATCH := eco/sink_tokens.patch
ECO_HEAD_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(HEAD_RTL))
ECO_TOP_RTL := $(patsubst rtl/%,$(ECO)/rtl/%,$(TOP_RTL))

# the same recipes in a second build folder: synthesis of the patched RTL, the finishing stage and
# views of the patched layouts, the checks and the hand-off; the routed stage comes from below, and
# the floorplan and placement are the start's, which the patch keeps
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO) SIGNOFF_DIR=$(SIGNOFF_DIR) ECO_INNER=1 \
	HEAD_RTL="$(ECO_HEAD_RTL)" TOP_RTL="$(ECO_TOP_RTL)" \
	-o $(ECO)/kvc_head/5_route.odb -o $(ECO)/temuco_kvc/5_route.odb \
	-o $(ECO)/kvc_head/2_floorplan.odb -o $(ECO)/temuco_kvc/2_floorplan.odb \
	-o $(ECO)/kvc_head/3_place.odb -o $(ECO)/temuco_kvc/3_place.odb

.PHONY: eco eco-rtl eco-synth eco-layouts eco-checks eco-handoff eco-pictures eco-start eco-formal

ifndef ECO_INNER

# release 1.3's routed databases, as its run R40 made them
eco-start: $(HEAD)/out/final.def $(TOP)/out/final.def
	mkdir -p $(ECO)
	sha256sum $(HEAD)/6_final.def $(TOP)/6_final.def | sed 's| .*/\([a-z_]*\)/6_final.def| \1|' > $(ECO)/start.sha256.new
	diff eco/start.sha256 $(ECO)/start.sha256.new || { echo "the start databases are not release 1.3's"; exit 1; }

$(ECO)/rtl.stamp: FORCE
	$(call stamp,$(HEAD_RTL) $(TOP_RTL) $(ECO_PATCH),)
$(ECO)/rtl/patched: $(ECO)/rtl.stamp
	rm -rf $(ECO)/rtl && mkdir -p $(ECO) && cp -r rtl $(ECO)/rtl
	patch -p1 -s -d $(ECO)/rtl < $(ECO_PATCH)
	touch $@
eco-rtl: $(ECO)/rtl/patched

eco-synth: eco-rtl
	$(ECO_MAKE) $(ECO)/kvc_head/synth/kvc_head.v $(ECO)/temuco_kvc/synth/temuco_kvc.v

# libraries of each level for the patch's timing, both corners; the top times the patched partition
# by its views, as the sign-off does, so that the repair does not chase the budget views' stricter
# partition pins, which the port budget check judges on its own
ECO_CORNER_LIBS = $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_*VT_$(1)_nldm_2[12]*.lib*))
ECO_LIBS_kvc_head = $(call ECO_CORNER_LIBS,$(1)) $(MACRO_LIBS_kvc_head)
ECO_LIBS_temuco_kvc = $(call ECO_CORNER_LIBS,$(1)) $(MACRO_LIBS_temuco_kvc) $(ECO)/kvc_head/out/kvc_head_$(2).lib
ECO_FILL := $(foreach vt,L R SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))
ECO_SCRIPTS := eco/session.tcl eco/scan_map.tcl eco/scan_netlist.py eco/eco_route.tcl eco/eco_close.tcl \
	tools/eco_netlist.tcl tools/eco_route.tcl tools/repair.tcl

# eco_session LEVEL SCRIPT DB OUT LOG: a stage of the patch in a session with both corners
eco_session = SPEED_GRADE=$(LAYOUT_GRADE) SLOW_LIBS="$(call ECO_LIBS_$(1),SS,slow)" FAST_LIBS="$(call ECO_LIBS_$(1),FF,fast)" \
	ECO_DB=$(3) ECO_OUT=$(4) ECO_SDC=$(CURDIR)/constraints/$(1).sdc ECO_DIR=$(ECO)/$(1) ECO_SCRIPTS=$(CURDIR)/eco \
	ECO_NETLIST=$(ECO)/$(1)/scan.v ECO_NETLIST_TCL=$(CURDIR)/tools/eco_netlist.tcl ECO_ROUTE_TCL=$(CURDIR)/tools/eco_route.tcl \
	REPAIR_TOOL_TCL=$(CURDIR)/tools/repair.tcl FILL_MASTERS="$(ECO_FILL)" PLATFORM_DIR=$(PLATFORM_DIR) \
	DONT_USE="$(LAYOUT_DONT_USE_$(1))" \
	$(ECO_SETTINGS_$(1)) $(PNR_SCRIPT) $(2) > $(5) 2>&1 || { tail -20 $(5); exit 1; }

# closing margins: the partition keeps the setup slack that its own flow kept, the top 10 ps on the
# sign-off's view, with the output margin measured on the flat design at the fast corner
ECO_SETTINGS_kvc_head := ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=4 \
	HOLD_DELAY_CELLS="HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L"
ECO_SETTINGS_temuco_kvc = ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=2 HOLD_INPUT_MARGIN=12 HOLD_OUTPUT_KEPT=5 \
	ECO_FLAT_MEAN=$(ECO)/temuco_kvc/flat_mean.txt \
	HOLD_DELAY_CELLS="HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
	HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R"

# eco_level LEVEL START_DIR: scan map, scan netlist and the routed patch of one level
define eco_level
$(ECO)/$(1)/scan_map.tsv: $(2)/6_final.odb eco/scan_map.tcl | eco-start
	mkdir -p $$(@D)
	ECO_DB=$(2)/6_final.odb SCAN_MAP=$$@ $$(PNR_SCRIPT) eco/scan_map.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
$(ECO)/$(1)/scan.v: $(ECO)/$(1)/synth/$(1).v $(ECO)/$(1)/scan_map.tsv eco/scan_netlist.py
	python3 eco/scan_netlist.py --netlist $$< --scan-map $(ECO)/$(1)/scan_map.tsv \
	  --report $(ECO)/$(1)/scan_report.txt --out $$@
	cat $(ECO)/$(1)/scan_report.txt
$(ECO)/$(1)/eco_route.odb: $(2)/6_final.odb $(ECO)/$(1)/scan.v $(ECO_SCRIPTS) constraints/clock.sdc constraints/$(1).sdc
	$$(call eco_session,$(1),eco/eco_route.tcl,$(2)/6_final.odb,$$@,$(ECO)/$(1)/eco_route.log)
	grep 'ECO-000[12]\|ECO-001' $(ECO)/$(1)/eco_route.log
$(ECO)/$(1)/5_route.odb: $(ECO)/$(1)/eco_route.odb
	$$(call eco_session,$(1),eco/eco_close.tcl,$$<,$$@,$(ECO)/$(1)/eco_close.log)
	grep 'ECO-002' $(ECO)/$(1)/eco_close.log
	cp $(2)/5_route.sdc $(2)/floorplan.mk $(2)/floorplan.tcl $(2)/floorplan.json $(ECO)/$(1)/
	cp $(2)/2_floorplan.odb $(2)/2_floorplan.def $(2)/3_place.odb $(2)/3_place.def $(ECO)/$(1)/
	cp $(ECO)/$(1)/synth/$(1).v $(ECO)/$(1)/1_2_yosys.v
	echo 'source $(CURDIR)/constraints/$(1).sdc' > $(ECO)/$(1)/1_2_yosys.sdc
	rm -f $(ECO)/$(1)/6_final.odb
endef
$(eval $(call eco_level,kvc_head,$(HEAD)))
$(eval $(call eco_level,temuco_kvc,$(TOP)))

# the top's patch times its outputs against the flat design's mean clock arrival
$(ECO)/temuco_kvc/eco_route.odb: $(ECO)/kvc_head/out/kvc_head.lef
$(ECO)/temuco_kvc/flat_mean.txt: $(ECO)/temuco_kvc/eco_route.odb $(ECO)/kvc_head/out/final.def eco/flat_mean.tcl \
  scripts/flat_design.tcl scripts/level_spef.tcl
	mkdir -p $(ECO)/flat
	$(call odb_to_verilog,$(ECO)/kvc_head/6_final.odb,$(ECO)/flat/kvc_head.v)
	$(call odb_to_verilog,$<,$(ECO)/flat/temuco_kvc.v)
	for level in kvc_head:$(ECO)/kvc_head/6_final.odb temuco_kvc:$<; do \
	  SPEF_LIBS="$(call ECO_CORNER_LIBS,SS) $(MACRO_LIBS_kvc_head) $(MACRO_LIBS_temuco_kvc) $(ECO)/kvc_head/out/kvc_head_slow.lib" \
	  ODB_FILE=$${level#*:} SPEF_FILE=$(ECO)/flat/$${level%%:*}.spef PARASITICS=extract PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(PNR_SCRIPT) scripts/level_spef.tcl > $(ECO)/flat/$${level%%:*}.spef.log 2>&1 || exit 1; done
	SPEED_GRADE=$(LAYOUT_GRADE) FLAT_LIBS="$(call ECO_CORNER_LIBS,FF) $(MACRO_LIBS_kvc_head) $(MACRO_LIBS_temuco_kvc)" \
	  HEAD_NETLIST=$(ECO)/flat/kvc_head.v TOP_NETLIST=$(ECO)/flat/temuco_kvc.v \
	  HEAD_SPEF=$(ECO)/flat/kvc_head.spef TOP_SPEF=$(ECO)/flat/temuco_kvc.spef FLAT_CLOCKS=propagated \
	  FLAT_MODE=func FLAT_CORNER=fast FLAT_SDC=constraints/temuco_kvc_func.sdc FLAT_MEAN=$@ \
	  FLAT_SCRIPTS=$(CURDIR)/scripts $(PNR_SCRIPT) eco/flat_mean.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	cat $@
$(ECO)/temuco_kvc/5_route.odb: $(ECO)/temuco_kvc/flat_mean.txt

# the finishing stage, GDS and views of the patched layouts by the release's recipes
$(ECO)/kvc_head/out/final.def $(ECO)/kvc_head/out/kvc_head.lef: $(ECO)/kvc_head/5_route.odb
	$(ECO_MAKE) $(ECO)/kvc_head/out/final.def $(ECO)/kvc_head/out/kvc_head.lef
$(ECO)/temuco_kvc/out/final.def: $(ECO)/temuco_kvc/5_route.odb $(ECO)/kvc_head/out/final.def
	$(ECO_MAKE) $@

# each level's [frozen] table from its start and patched layouts; the configurations include the
# committed copy, which must match
$(ECO)/%/frozen.toml: $(ECO)/%/out/final.def eco/frozen_except.py
	python3 eco/frozen_except.py --start $(BUILD)/$*/out/final.def --final $< \
	  --start-name build/$*/out/final.def --out $@
	@diff -q $@ signoff/$*.frozen.toml > /dev/null || echo "signoff/$*.frozen.toml differs from this run's $@"

# synthesis first, whose stamps leave the netlists alone unless their sources change
eco-layouts: $(ECO)/kvc_head/out/kvc_head.lef $(ECO)/temuco_kvc/out/final.def $(ECO)/kvc_head/frozen.toml \
	$(ECO)/temuco_kvc/frozen.toml
eco: eco-start
	$(MAKE) --no-print-directory eco-synth
	$(MAKE) --no-print-directory eco-layouts

# the project's own checks and the hand-off on the patched layouts
eco-checks: eco
	$(ECO_MAKE) -k checks checks-bad
eco-handoff: eco
	$(ECO_MAKE) layout-handoff
handoff: eco-handoff
eco-pictures: eco
	$(call picture,$(ECO)/kvc_head/out/final.def,$(MACRO_LEFS_kvc_head),$(ECO)/kvc_head/route.png,0.3)
	PICTURE_CLOCK=1 $(call picture,$(ECO)/kvc_head/out/final.def,$(MACRO_LEFS_kvc_head),$(ECO)/kvc_head/clock.png)
	$(call picture,$(ECO)/temuco_kvc/out/final.def,$(MACRO_LEFS_temuco_kvc) $(ECO)/kvc_head/out/kvc_head.lef,$(ECO)/temuco_kvc/route.png,0.6)
	awk -F'\t' '$$1 == "added" {print $$2}' $(ECO)/kvc_head/patch_cells.txt > $(ECO)/kvc_head/added.txt
	PICTURE_HIGHLIGHT=$(ECO)/kvc_head/added.txt $(call picture,$(ECO)/kvc_head/out/final.def,$(MACRO_LEFS_kvc_head),$(ECO)/kvc_head/eco.png)
	awk -F'\t' '$$1 == "added" {print $$2}' $(ECO)/temuco_kvc/patch_cells.txt > $(ECO)/temuco_kvc/added.txt
	PICTURE_HIGHLIGHT=$(ECO)/temuco_kvc/added.txt PICTURE_MARGIN=30 $(call picture,$(ECO)/temuco_kvc/out/final.def,$(MACRO_LEFS_temuco_kvc) $(ECO)/kvc_head/out/kvc_head.lef,$(ECO)/temuco_kvc/eco.png,0.08)

# the interlock proof and its bad case on the patched RTL
eco-formal: eco-rtl
	$(MAKE) --no-print-directory formal formal-bad TOP_RTL="$(ECO_TOP_RTL)" FORMAL_RTL_ROOT=$(ECO)/rtl
endif
ifdef ECO_INNER
handoff: layout-handoff
endif
