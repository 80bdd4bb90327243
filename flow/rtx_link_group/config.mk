export DESIGN_NAME = rtx_link_group
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG))/..)
PROJECT_ROOT := $(abspath $(FLOW_DIR)/..)

# sources
export VERILOG_FILES ?= $(addprefix $(PROJECT_ROOT)/,$(shell $(FLOW_DIR)/design_files.py $(PROJECT_ROOT)/designs/rtx_link_group.json))
export SDC_FILE = $(PROJECT_ROOT)/constraints/rtx_link_group.sdc
export RTX_SDC_FILE = $(SDC_FILE)
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# libraries and corners
export ASAP7_USE_VT = RVT LVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export ADDER_MAP_FILE =

# floorplan
# The core holds the eight RAMs (4,213 um2) and about 4,040 um2 of placed cells at 53%.
export DIE_AREA = 0 0 154.44 108.0
export CORE_AREA = 2.16 2.16 152.28 105.84
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/scripts/group_macros.tcl
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(FLOW_DIR)/scripts/group_pdn.tcl

# pins
# The pins stand where run p30's pin placer put them, fixed in the floorplan, so that the top,
# which reads them from the abstract, doesn't change with each placement of the partition.
# group_pins.tcl gave that placer its regions.
export FOOTPRINT_TCL = $(FLOW_DIR)/rtx_link_group/pins.tcl

# placement
export PLACE_DENSITY = 0.62
export SKIP_REPORT_METRICS = 1
export RTX_SCAN_CHAINS = 0:core_clk 1:core_clk 2:core_clk 3:core_clk
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/global_place_post.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/scripts/place_repair.tcl

# clock tree and repair
# The pre-tree hook builds the whole tree below a root at the clock pin: a spine buffer for each
# column of taps, a 4 x 2 grid of taps, and below each tap a branch and a leaf for free registers
# or a clock gate and a leaf for gated ones, so that every register sits five cells below the root.
# The tree builder is then given only the port's net, whose one sink is the root, so it adds
# nothing. The post-tree step hangs each SRAM on a buffer of its own and delays early groups.
export PRE_CTS_TCL = $(FLOW_DIR)/scripts/group_cts_pre.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export CTS_ARGS = -clk_nets core_clk
export RTX_CLOCK_ROOT_CELL = BUFx16f_ASAP7_75t_L
export RTX_CLOCK_TAP_CELL = BUFx16f_ASAP7_75t_L
export RTX_CLOCK_GATE_CELL = ICGx4_ASAP7_75t_R
export RTX_CLOCK_TAPS = 4 2
export RTX_CLOCK_SPINE_COLUMNS = 1
export RTX_CLOCK_TAP_LOADS = 8
export RTX_CLOCK_BRANCH_LEAVES = 8
export RTX_CLOCK_LEAF_SINKS = 24
# A gate's leaf of 31 registers over 13 by 26 um gave 75 ps of clock slew at TT in run p13
# (limit 60), so a gate's registers go on leaves of 16 at most.
export RTX_CLOCK_GATE_LEAF_SINKS = 16
# A gate with more registers than four such leaves is cloned, each copy over a cluster of them
# (group_clock_tree.tcl).
export RTX_CLOCK_GATE_LEAVES = 4
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/scripts/group_cts_post.tcl
export RTX_CLOCK_DELAY_CELL = BUFx2_ASAP7_75t_L
export RTX_CLOCK_BALANCE_PS = 8
export RTX_CLOCK_LIFTS = 1
# group_cts_post.tcl can split a spine with more than RTX_CLOCK_SPINE_LOADS buffers on its net
# after the lifts. Run p18 tried 8: the balance then put the free registers 11 ps later and the
# global route's repair ended at -25.6 ps against p15's -14.1 ps, so it is not set.
# Hold is repaired after the tree (the global route skips it, see group_fastroute.tcl) and in the
# ECO stage. Run p12's hold slack fell from the 10 ps margin after the tree to -15.7 ps once
# routed, and the ECO stage's 880 hold buffers on the routed database then cost 70 ps of setup.
export HOLD_SLACK_MARGIN = 30
# The ECO stage repairs hold on the routed database's extracted parasitics, which read the same as
# signoff's in run p15, and keeps a margin of its own (group_eco.tcl).
export RTX_ECO_HOLD_MARGIN = 10

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/group_fastroute.tcl
# Detailed routing came down to 93 violations in one spot by its 16th round (counting from 0),
# and each later widening of its search put more back, 3,662 by the 49th. It stops there, and the
# ECO stage spreads the cells under what is left.
export DETAILED_ROUTE_END_ITERATION = 16
