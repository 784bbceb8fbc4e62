export PLATFORM = asap7

# libraries: lvt first (flops, clock and hold buffers), rvt and slvt; slow and fast corners; the
# Makefile bars slvt from the floorplan's and placement's repairs
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SYNTH_NETLIST_FILES = $(RESULTS_DIR)/1_2_yosys.v
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# floorplan: outline and macro places from floorplan.py, scan flops swapped in
export FLOORPLAN_PLAN = $(RESULTS_DIR)/floorplan.tcl
include $(RESULTS_DIR)/floorplan.mk
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export IO_CONSTRAINTS = $(FLOW_DIR)/pins.tcl
# release 1.5 keeps release 1.4's pins: each is drawn where the footprint of that release's routed
# layout has it, and the pin placer is skipped
export FOOTPRINT_TCL = $(FLOW_DIR)/footprint_pins.tcl
export PIN_FOOTPRINT = $(FLOW_DIR)/../signoff/start/$(DESIGN_NICKNAME).def
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PRE_PDN_TCL = $(FLOW_DIR)/clear_channels.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_supply.tcl

# placement: chains stitched after the first global placement, then the spare cells placed in
# clusters (design plan, Spare cells); the pool's flops are tree sinks, the rest dont_touch
export PLACE_DENSITY = 0.60
export PRE_GLOBAL_PLACE_TCL = $(FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export SPARE_POOL = INVx2:3 NAND2x1:3 NOR2x1:3 AOI22x1:2 OAI22x1:2 AO22x1:2 XOR2x1:2 XNOR2x1:1 FAx1:1 \
	BUFx4:1 HB2xp67:1 SDFHx1:2 ICGx1:1
export SPARE_VT = L
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_SHARE = 0.0125
export SPARE_PLACE_MARGIN = 6
export SPARE_CLOCK_PORT = clk

# clock tree: lvt buffers, wires on M5, SRAM clock pins ahead of the flops; small buffers at a 65 ps
# slew aim (about 50 ps at typical) keep the leaves at 20 to 35 flops each
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/parasitics.tcl
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CTS_BUF_LIST = BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_ROOT_BUF = BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW = 40
export CTS_MAX_SLEW = 65
export CTS_SRAM_LEAD = 40

# port budgets follow the tree, so the constraints are read again before repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# setup repair keeps 10 ps in hand at the 1.2 GHz grade, where the flow's timing and sign-off's part by a
# few ps
export SETUP_SLACK_MARGIN = 10

# routing: clock nets on M5 and above
export MIN_CLK_ROUTING_LAYER = M5
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl

# the fakeram and fakeregfile macros have no layout
export GDS_ALLOW_EMPTY = fake.*

export NUM_CORES = 4
