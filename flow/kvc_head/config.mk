export DESIGN_NAME = kvc_head
export DESIGN_NICKNAME = kvc_head
include $(FLOW_DIR)/config.mk

export SPARE_RADIUS = 40
export SPARE_FLOP_VT = L

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

export PDN_TCL = $(FLOW_DIR)/kvc_head/pdn.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M3 M5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# scan chains on scan_in[0] onwards
export SCAN_CHAINS = 16
export SCAN_FIRST_PORT = 0

# clock tree: leaf clusters of up to 40 flops within 60 um, as at the top: with LVT flops placed at
# 1.2 GHz the builder's own clusters took 696 buffers and its branches 257.7 ps, over the plan; then the
# tree builder's branches, and the rest of the planned 250 ps at the root
export CTS_CLUSTER_SIZE = 40
export CTS_CLUSTER_DIAMETER = 60
export CTS_PLANNED_LATENCY = 250
export CTS_LATENCY_TOLERANCE = 3
# the builder's branches moved by 30 ps between placements that differ in a few cells (256.1 ps with 16
# spare clusters, 261.4 ps with 19, about 280 ps with the spares' clock pins left off), so branches up
# to 15 ps over the plan, the tree report's tolerance, are kept as they are; the top's trunk follows
# the routed partition
export CTS_LATENCY_OVER = 15
export CTS_ROOT_PORT = clk
export CTS_ROOT_DELAY_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L

# the rw clock gate, enabled from rw_valid, checks its enable at its own clock pin some 110 ps before
# the flip-flops' mean arrival, from which the input's 580 ps count; with branches 11 ps over the plan
# the first layout with spares missed that enable by 10.6 ps, so a gate whose enable has less than
# 15 ps after the tree is clocked about 25 ps later by one buffer (flow/post_cts.tcl), as at the top
export CTS_GATE_DELAY_CELLS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L \
	BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L
export CTS_GATE_SLACK = 15
export CTS_GATE_SHIFT = 25
