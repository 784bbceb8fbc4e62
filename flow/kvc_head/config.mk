export DESIGN_NAME = kvc_head
export DESIGN_NICKNAME = kvc_head
include $(FLOW_DIR)/config.mk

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

# clock tree: the tree builder's branches, then the rest of the planned 250 ps at the root
export CTS_PLANNED_LATENCY = 250
export CTS_LATENCY_TOLERANCE = 3
export CTS_ROOT_PORT = clk
export CTS_ROOT_DELAY_SIZES = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
