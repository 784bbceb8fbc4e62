# synthesis, layout and equivalence tools of this project

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR_EXE := /usr/local/bin/laypnr
SYNTH_EXE := gatesyn
EQUIV_EXE := eqcheck
TOOL_THREADS := 4

# synthesize LEVEL OUT SDC FILES: netlist, reports and the stages that guide the equivalence check
define synthesize
	mkdir -p $(2)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_MACRO_LIBS="$(MACRO_LIBS_$(1))" SYNTH_MACRO_LEFS="$(MACRO_LEFS_$(1))" \
	SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))" SYNTH_PARAMETERS="$(PARAMETERS_$(1))" \
	$(SYNTH_EXE) tools/synth.tcl $(1) $(2) $(3) $(4) > $(2)/synth.log 2>&1 || { tail -30 $(2)/synth.log; exit 1; }
	grep -h 'FLOW-040\|FLOW-042' $(2)/synth.log
endef

# the layout flow on the router, one level: orfs LEVEL TARGETS
# its stages run one after another, since its targets name no order between them and a parallel make
# would start a stage on the previous run's database
define orfs
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk FLOW_DIR=$(CURDIR)/flow \
	  WORK_HOME=$(abspath $(BUILD))/$(1) RESULTS_DIR=$(abspath $(BUILD))/$(1) \
	  LOG_DIR=$(abspath $(BUILD))/$(1)/logs REPORTS_DIR=$(abspath $(BUILD))/$(1)/reports \
	  OBJECTS_DIR=$(abspath $(BUILD))/$(1)/objects \
	  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
	  FLOW_SDC=$(CURDIR)/constraints/$(1).sdc DONT_USE_CELLS="$(LAYOUT_DONT_USE_$(1))" \
	  CTS_TOOL_TCL=$(CURDIR)/tools/cts.tcl REPAIR_TOOL_TCL=$(CURDIR)/tools/repair.tcl \
	  -o $(abspath $(BUILD))/$(1)/1_2_yosys.v -o $(abspath $(BUILD))/$(1)/1_2_yosys.sdc $(2)
endef

# a database as DEF: odb_to_def ODB DEF
define odb_to_def
	ODB_FILE=$(1) DEF_FILE=$(2) $(PNR_EXE) -exit -no_init $(FLOW_HOME)/scripts/write_def.tcl > $(2).log 2>&1
endef

# a database as a netlist without physical cells: odb_to_verilog ODB NETLIST
define odb_to_verilog
	ODB_FILE=$(1) VERILOG_FILE=$(2) $(PNR_EXE) -exit -no_init flow/write_netlist.tcl > $(2).log 2>&1
endef

# the placed netlist against the rtl, with scan held off: equivalence LEVEL DIR ODB RTL
# eqcheck takes no path through a link and no input in its own folder, so it runs in the real folder
define equivalence
	rm -rf $(2) && mkdir -p $(2)/in
	$(call odb_to_verilog,$(3),$(2)/in/placed.v)
	python3 tools/drop_port.py $(2)/in/placed.v scan_out $(2)/in/net.v
	$(SYNTH_EXE) ref --top $(1) $(foreach lib,$(LAYOUT_CELL_LIBS) $(MACRO_LIBS_$(1)),--lib $(lib)) \
	  --remove-port scan_out --findings $(2)/in/findings.txt -o $(2)/in/ref.v $(4) > $(2)/ref.log 2>&1
	cp -r $(BUILD)/$(1)/synth/stages $(2)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LAYOUT_CELL_LIBS) $(MACRO_LIBS_$(1))))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(2)/job.yaml
	cd $$(realpath $(2)) && $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef
space := $(subst ,, )
comma := ,

# timing view of a placed block at one corner, and its abstract: block_view LEVEL ODB CORNER LIBS OUT [LEF]
define block_view
	ABSTRACT_ODB=$(2) ABSTRACT_LIBS="$(4)" ABSTRACT_SDC=$(CURDIR)/constraints/$(1).sdc TIMING_VIEW=1 \
	ABSTRACT_NAME=$(1)_$(3) ABSTRACT_LIB=$(5) $(if $(6),ABSTRACT_LEF=$(6)) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_EXE) -exit -no_init -threads $(TOOL_THREADS) flow/abstract.tcl > $(5).log 2>&1 || { tail -20 $(5).log; exit 1; }
endef
