export DESIGN_NAME = temuco_kvc
export DESIGN_NICKNAME = temuco_kvc
include $(FLOW_DIR)/config.mk

export SPARE_RADIUS = 60
export SPARE_FLOP_VT = R
# the cover of the top's pin edges and channels takes about 30 clusters, so each holds every type
# once and the three commonest gates twice, which keeps the pool under 2% of the area
# the top's tree reached its 90 spare clock pins with 3.5 mm more wire and 0.53 mW more power (3.67 mW
# estimated, limit 3.3), and the channels' clusters lie up to 120 um from any leaf, so the top's spare
# clock pins are tied low with the other inputs (design plan, Clock of the spare flip-flops)
export SPARE_CLOCK_TIED = 1
# and the pool goes in after the tree: on three placements that differed by the pool alone or by the
# order of the pin steps the tree took 995 to 1,213 buffers (3.33 to 3.75 mW estimated) with the pool
# placed after global placement, and 1,025 buffers (3.24 mW) without it
export SPARE_AFTER_TREE = 1
export SPARE_POOL = INVx2:2 NAND2x1:2 NOR2x1:2 AOI22x1:1 OAI22x1:1 AO22x1:1 XOR2x1:1 XNOR2x1:1 FAx1:1 \
	BUFx4:1 HB2xp67:1 SDFHx1:1 ICGx1:1

# partitions by their abstract and a timing view a corner
HEAD_VIEWS = $(RESULTS_DIR)/../kvc_head/out
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	$(HEAD_VIEWS)/kvc_head.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
# the partition by its budget views, so that setup repair keeps the top within the port budgets and
# hold repair takes no hold from the partition's outputs; sign-off and the flat checks read the
# partition's own views
# the routed top's closing session (ROUTE_CLOSE) reads the partition's own slow view for setup, and for
# hold a fast budget view whose inputs' hold arcs also carry each input's minimum delay: with the
# plain one, 19 partition scan inputs reached the partition up to 7.0 ps under their 0 ps minimum
# (run R45); given to the whole flow, that view moved the top's tree to 3.63 mW (trial D4)
HEAD_VIEW_SLOW = $(if $(ROUTE_CLOSE),kvc_head_slow.lib,kvc_head_budget_slow.lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) $(HEAD_VIEWS)/$(HEAD_VIEW_SLOW)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
	$(HEAD_VIEWS)/$(if $(ROUTE_CLOSE),kvc_head_close_fast.lib,kvc_head_budget_fast.lib)
export ADDITIONAL_GDS = $(HEAD_VIEWS)/final.gds

export PDN_TCL = $(FLOW_DIR)/temuco_kvc/pdn.tcl
export IO_PLACER_H = M4 M6
export IO_PLACER_V = M5 M7
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# scan chains on scan_in[64] onwards
export SCAN_CHAINS = 24
export SCAN_FIRST_PORT = 64

# the 1,033 weight pins need every track of the strip's west edge on M4 and M6
export PLACE_PINS_ARGS = -min_distance 1 -min_distance_in_tracks

# one repeater on each net between the strip and an upper partition, and the weight slice registers
# under their pins, fixed before global placement
export PARTITION_REPEATER = BUFx6f_ASAP7_75t_R
export PARTITION_PORT_REPEATER = BUFx12f_ASAP7_75t_R

# scan chains walk the flops of each clock net in a run of their own (flow/scan_stitch.tcl): hops
# between gated branches of the tree took a hold cell each; walking them again leaf by leaf after the
# tree, as the partition does, took 10% more hold cells here
export SCAN_CLOCK_GROUPS = 1
export SCAN_RESTITCH = 0

# clock tree: boundary registers 20 ps off the partitions' flops, after them where they launch into a
# partition and before them where they capture from one; leaf clusters of up to 40 flops within 60 um,
# since the builder's own clustering gave this level 1,000 to 1,400 buffers
export CTS_PARTITIONS = kvc_head
export CTS_LAUNCH_SKEW = 20
export CTS_CAPTURE_SKEW = 20

# the registers behind the top's data inputs are clocked with the others: at 1.2 GHz their 10 ps of early
# clock cost the input paths (wr_ready, rd_rsp_valid) that much setup, and the extra group of leaves cost
# 8% of the tree's power (3.39 against 3.12 mW estimated), for about 570 more hold cells after the tree

# clock gates enabled from the top's inputs with negative enable slack after the tree are clocked about
# 22 ps later by one buffer of the list (flow/post_cts.tcl): the merger's beat gate missed by 13.6 ps
# at the slow corner on the routed top, and a BUFx4 (37 ps) took 900 hold cells into its flops
export CTS_GATE_DELAY_CELLS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L \
	BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
export CTS_GATE_SLACK = 0
export CTS_GATE_SHIFT = 22
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 60

# the boundary and input registers' offsets are built from the sizes of the tree's cells: with BUFx8 and
# BUFx4 alone the builder split the leaves instead, to about ten flops each on some placements (1,612
# buffers and 4.3 mW against about 950), and said that the list named too few sizes (CTS-0941)
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L

# the partitions' clock pins on a trunk of placed buffers (flow/trunk.tcl); the top's flops are brought
# level with the partitions' flops, whose latency the routed partition's limits give, by the trunk's
# buffer and leaf sizes and one delay buffer, chosen together
export CTS_TRUNK_PORT = clk
export CTS_TRUNK_BUF = BUFx24_ASAP7_75t_L
export CTS_TRUNK_LEAF = BUFx12_ASAP7_75t_L
export CTS_TRUNK_TOLERANCE = 3
export CTS_PARTITION_LATENCY = $(shell awk '/^reference/ {print $$4}' $(HEAD_VIEWS)/limits_slow.txt)
export CTS_TRUNK_DELAY_SIZES = BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_TRUNK_BUF_SIZES = BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
export CTS_TRUNK_LEAF_SIZES = BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# hold repair: the kit's delay cells in place of plain buffers, and 12 ps more at the inputs, where
# sign-off reads hold about 7 ps worse than the flow (runs/top-hold.rst)
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L \
	HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
export HOLD_INPUT_MARGIN = 12
export GRT_HOLD_MARGIN = 4

# timing ECO on the routed layout (flow/eco_hold.tcl), in a closing session after detailed routing
# (flow/route_close.tcl) that times setup on the partitions' own slow view, as the sign-off does, since
# the budget view's scan inputs are short by some 50 ps on this layout and the repair, chasing them,
# left the rest alone (run S9: a -8.3 ps path of the allocator at 1.2 GHz); on the partitions' own
# fast view too, the hold repair left 19 partition scan inputs up to 7.0 ps under their minimum
# (run R45), so hold keeps the fast budget view; setup at the extracted
# slow corner, hold at the extracted fast corner with the inputs' margin, and at the outputs the
# measured gap by which the flat design's mean clock arrival follows the top's at the fast corner,
# and 10 ps more (5 ps left the outputs' flat hold at 0.0 ps in run S9)
export HOLD_OUTPUT_KEPT = 10
export ECO_HOLD_MARGIN = 2
export ECO_SETUP_MARGIN = 25

# partition inputs that the closing session leaves within 10 ps of their budget at the slow corner, read
# with the port delays as the sign-off counts them (flow/eco_budgets.tcl), get plain buffers in place of
# the hold cells on their paths where the fast corner keeps 10 ps above the minimum. Only the
# partitions' scan inputs come so close, each behind a hold cell (run R47: 21 within 10 ps, one 1.5 ps
# over, and 38 ps or more above the minimum at the fast corner)
export BUDGET_ECO_LIMITS = $(HEAD_VIEWS)/limits_slow.txt $(HEAD_VIEWS)/limits_fast.txt
export BUDGET_ECO_SDC = $(dir $(FLOW_SDC))temuco_kvc_func.sdc
export BUDGET_ECO_PARTITIONS = kvc_head
export BUDGET_ECO_MARGIN = 10
export BUDGET_ECO_KEPT = 10

# global route: the stock repair on the first routes buffered most nets as long wires and overflowed,
# so only timing is repaired there
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_repair.tcl
