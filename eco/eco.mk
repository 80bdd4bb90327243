FLOW_HOME ?= /opt/orfs/flow
ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# The ECO runs on a copy of the routed base top, in a build variant of its own, on the partition
# views that the base was built on.
ECO_VARIANT ?= eco
ECO_BASE ?= base
ECO_GROUP ?= base
ECO_CORES ?= 2
ECO_SDC ?= $(ECO_ROOT)/constraints/rtx_top_eco.sdc
ECO_CONFIG ?= $(ECO_ROOT)/flow/rtx_top/config.mk
# every signal net routed anew from its guides, as the base's ECO stage routes the top
ECO_REROUTE_ALL ?= 1

eco_build ?= $(ECO_ROOT)/build/rtx_top/$(ECO_VARIANT)
eco_results := $(eco_build)/results
eco_base ?= $(ECO_ROOT)/build/rtx_top/$(ECO_BASE)/results
orfs_eco = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(ECO_CONFIG) \
	FLOW_VARIANT=$(ECO_VARIANT) \
	WORK_HOME=$(eco_build) \
	RESULTS_DIR=$(eco_results) \
	LOG_DIR=$(eco_build)/logs \
	REPORTS_DIR=$(eco_build)/reports \
	OBJECTS_DIR=$(eco_build)/objects \
	NUM_CORES=$(ECO_CORES) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	RTX_GROUP_VARIANT=$(ECO_GROUP) \
	RTX_ECO_SDC=$(ECO_SDC) \
	ECO_REROUTE_ALL=$(ECO_REROUTE_ALL)

.PHONY: eco eco-clean

# link group 3's pins to the south band, repair within the ECO's reach, incremental route, fill,
# final report and GDS
eco: $(eco_results)/6_final.gds

# the base is built only when it is missing
$(eco_base)/6_final.odb:
	$(MAKE) --no-print-directory -C $(ECO_ROOT) top-final FLOW_VARIANT=$(ECO_BASE)

$(eco_results)/6_0_base.odb: $(eco_base)/6_final.odb
	mkdir -p $(eco_results)
	cp $(eco_base)/6_final.sdc $(eco_results)/6_0_base.sdc
	cp $(eco_base)/6_final.spef $(eco_results)/6_0_base.spef
	cp $< $@

$(eco_results)/6_1_fill.odb: $(eco_results)/6_0_base.odb $(ECO_ROOT)/eco/rtx_top_eco.tcl $(ECO_SDC)
	$(orfs_eco) RUN_SCRIPT=$(ECO_ROOT)/eco/rtx_top_eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	test -f $@

$(eco_results)/6_final.odb: $(eco_results)/6_1_fill.odb
	$(orfs_eco) do-6_report
	cp $(eco_results)/6_1_fill.sdc $(eco_results)/6_final.sdc

$(eco_results)/6_final.gds: $(eco_results)/6_final.odb
	$(orfs_eco) do-gds

eco-clean:
	rm -rf $(eco_build)

include $(ECO_ROOT)/scripts/eco_checks.mk
include $(ECO_ROOT)/eco/handoff.mk
