SCAN_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_CHECKS_VARIANT ?= base
SCAN_CHECKS_STAGE ?= 3_place
SCAN_CHECKS_OUT := $(SCAN_CHECKS_ROOT)/build/own

# The top can be checked on a partition of another variant or stage, such as the routed partition
# under a placed top.
SCAN_CHECKS_GROUP_VARIANT ?= $(SCAN_CHECKS_VARIANT)
SCAN_CHECKS_GROUP_STAGE ?= $(SCAN_CHECKS_STAGE)

scan_checks_results = $(SCAN_CHECKS_ROOT)/build/$(1)/$(2)/results
scan_checks_top_odb = $(call scan_checks_results,rtx_top,$(SCAN_CHECKS_VARIANT))/$(SCAN_CHECKS_STAGE).odb
scan_checks_partition_odb = $(call scan_checks_results,rtx_link_group,$(SCAN_CHECKS_GROUP_VARIANT))/$(SCAN_CHECKS_GROUP_STAGE).odb
scan_checks_top_synthesis = $(call scan_checks_results,rtx_top,$(SCAN_CHECKS_VARIANT))/1_2_yosys.v
scan_checks_partition_synthesis = $(call scan_checks_results,rtx_link_group,$(SCAN_CHECKS_GROUP_VARIANT))/1_2_yosys.v

.PHONY: scan-shift scan-shift-partition scan-shift-selftest reset-xcheck reset-xcheck-selftest

# flat top with the partition linked in, every chain from the top's pins
scan-shift:
	python3 $(SCAN_CHECKS_ROOT)/scripts/scan_shift.py --level rtx_top \
	  --top-odb $(scan_checks_top_odb) --partition-odb $(scan_checks_partition_odb) \
	  --out $(SCAN_CHECKS_OUT)/scan/rtx_top-$(SCAN_CHECKS_STAGE)

scan-shift-partition:
	python3 $(SCAN_CHECKS_ROOT)/scripts/scan_shift.py --level rtx_link_group \
	  --partition-odb $(scan_checks_partition_odb) \
	  --out $(SCAN_CHECKS_OUT)/scan/rtx_link_group-$(SCAN_CHECKS_STAGE)

scan-shift-selftest:
	python3 $(SCAN_CHECKS_ROOT)/scripts/scan_shift.py --level rtx_top --selftest \
	  --top-odb $(scan_checks_top_odb) --partition-odb $(scan_checks_partition_odb) \
	  --out $(SCAN_CHECKS_OUT)/scan/rtx_top-$(SCAN_CHECKS_STAGE)-selftest

# synthesised netlists, then the RTL as translated by yosys
reset-xcheck:
	python3 $(SCAN_CHECKS_ROOT)/scripts/reset_xcheck.py --rtl \
	  --top-netlist $(scan_checks_top_synthesis) --partition-netlist $(scan_checks_partition_synthesis) \
	  --out $(SCAN_CHECKS_OUT)/reset

reset-xcheck-selftest:
	python3 $(SCAN_CHECKS_ROOT)/scripts/reset_xcheck.py --selftest --rtl \
	  --top-netlist $(scan_checks_top_synthesis) --partition-netlist $(scan_checks_partition_synthesis) \
	  --out $(SCAN_CHECKS_OUT)/reset-selftest
