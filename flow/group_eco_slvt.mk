# The partition's last ECO step, on its routed database: threshold voltages up to SLVT and the
# slew of nets behind the largest drivers (flow/scripts/group_eco_slvt.tcl), then its final report and
# GDS; and the partition's final timing views, one corner a session, with the SLVT Liberty read.
#   make -f flow/group_eco_slvt.mk group-eco-slvt group-views-slvt
# The partition's flow configuration names RVT and LVT, and these sessions name SLVT as well on
# the flow's command line. The views target has no placement prerequisite, since the flow's
# make, given another Liberty list, would take the placed database for stale.
include $(dir $(lastword $(MAKEFILE_LIST)))flow.mk

GROUP_SLVT_VT := ASAP7_USE_VT="RVT LVT SLVT"

.PHONY: group-eco-slvt group-views-slvt

group-eco-slvt:
	$(call orfs,rtx_link_group) $(GROUP_SLVT_VT) RTX_SLVT_LEF_ONLY=1 RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/group_eco_slvt.tcl RUN_LOG_NAME_STEM=6_0_slvt_lef run
	$(call orfs,rtx_link_group) $(GROUP_SLVT_VT) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/group_eco_slvt.tcl RUN_LOG_NAME_STEM=6_0_eco_slvt run
	$(call orfs,rtx_link_group) $(GROUP_SLVT_VT) do-6_report
	$(call orfs,rtx_link_group) $(GROUP_SLVT_VT) do-gds

group-views-slvt:
	$(foreach corner,slow fast typical,$(call orfs,rtx_link_group) $(GROUP_SLVT_VT) RTX_VIEW_STAGE=6_final RTX_VIEW_CORNER=$(corner) RUN_SCRIPT=$(FLOW_ROOT)/flow/scripts/write_views.tcl RUN_LOG_NAME_STEM=views_$(corner) run &&) true
