export DESIGN_NAME = rtx_top
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# partition views, from the partition's own flow
RTX_GROUP_VARIANT ?= base
RTX_GROUP_VIEWS = $(PROJECT_ROOT)/build/rtx_link_group/$(RTX_GROUP_VARIANT)/views

# sources, without the partition's own module, which the Liberty view stands for
export VERILOG_FILES ?= $(filter-out %/rtx_link_group.sv,$(addprefix $(PROJECT_ROOT)/,$(shell $(FLOW_DIR)/design_files.py $(PROJECT_ROOT)/designs/rtx_top.json)))
export RTX_CONSTRAINTS = $(PROJECT_ROOT)/constraints
export SDC_FILE = $(RTX_CONSTRAINTS)/rtx_top_flow.sdc
export RTX_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(RTX_GROUP_VIEWS)/rtx_link_group.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(RTX_GROUP_VIEWS)/rtx_link_group_slow.lib
export ADDITIONAL_GDS = $(PROJECT_ROOT)/build/rtx_link_group/$(RTX_GROUP_VARIANT)/results/6_final.gds

# libraries and corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                        $(RTX_GROUP_VIEWS)/rtx_link_group_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                        $(RTX_GROUP_VIEWS)/rtx_link_group_fast.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
# Memories are mapped to flops as soon as they are read. Yosys would otherwise merge the ports of
# the banks' credit counters and regroup them into two 16-bit words, which the sign-off RTL
# comparison can't pair with the RTL's registers.
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/map_memories.tcl
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =

# floorplan
# A 2:1 die. The east holds the 2x2 partitions with 10 um channels, a 14 um strip and a 13 um
# band. The state RAMs and the top's own logic fill the west.
export DIE_AREA = 0 0 514.08 257.04
export CORE_AREA = 2.16 2.16 511.92 254.88
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PRE_TAPCELL_TCL = $(FLOW_DIR)/scripts/top_keepout.tcl
export PDN_TCL = $(FLOW_DIR)/scripts/top_pdn.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/top_pins.tcl
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1
export RTX_PINNED_PORTS = qm_* lg*_*
export RTX_FENCED_PORTS = lg3_*
export RTX_SCAN_CHAINS = 16:core_clk 17:core_clk 18:core_clk 19:core_clk 20:core_clk 21:core_clk 22:core_clk 23:core_clk 24:core_clk 25:reg_clk
export RTX_SCAN_PINS_FOLLOW = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/fence_join.tcl
# Repair buffers on long top nets can land over a partition, further from a free row than the
# placer's default reach of 27 um.
export DETAIL_PLACEMENT_ARGS = -max_displacement {60 60}

# clock tree and repair
# A trunk from the clock port reaches each tap of the top's registers through RTX_TRUNK_STAGES
# buffers and each partition's clock pin through RTX_PARTITION_STAGES, fewer because the
# partition's registers arrive its own insertion after that pin. Once the tree is built, early
# pins and taps get further trunk stages until all arrive together.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/top_cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export RTX_TRUNK_STAGES = 5
export RTX_PARTITION_STAGES = 3
export RTX_BLOCK_INSERTION_FILE = $(RTX_GROUP_VIEWS)/clock_insertion_ps
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/top_cts_post.tcl
export HOLD_SLACK_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/top_route_keepout.tcl

# final report
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/scripts/top_layer_rc.tcl
