ECO_CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_CHECKS_SCRIPTS := $(ECO_CHECKS_ROOT)/scripts
ECO_TIMING_MAKEFILE := $(ECO_CHECKS_SCRIPTS)/timing_checks.mk
ECO_STA ?= $(ECO_CHECKS_ROOT)/build/own-sta/eco
ECO_CHECK_SDC ?= $(ECO_CHECKS_ROOT)/constraints/rtx_top_eco.sdc

# routed databases of both revisions, and the sign-off runs that extracted them
ECO_BASE_ODB ?= $(ECO_CHECKS_ROOT)/build/rtx_top/$(or $(ECO_BASE),base)/results/6_final.odb
ECO_FINAL_ODB ?= $(ECO_CHECKS_ROOT)/build/rtx_top/$(or $(ECO_VARIANT),eco)/results/6_final.odb
ECO_BASE_OUT ?= $(ECO_CHECKS_ROOT)/build/signoff/rtx_top
ECO_OUT ?= $(ECO_CHECKS_ROOT)/build/signoff/rtx_top_eco
ECO_CORNERS := slow fast

.PHONY: eco-checks eco-disturbance eco-clock-change eco-flat-timing
.PHONY: eco-checks-selftest eco-disturbance-selftest eco-clock-change-selftest eco-flat-timing-selftest
.PHONY: eco-checks-selftest-small eco-disturbance-selftest-small eco-clock-change-selftest-small

eco-checks: eco-disturbance eco-clock-change eco-flat-timing

eco_expect_failure = \
	if $(1) > $(2) 2>&1; then \
	  echo "FAIL $@: the check passed on the bad input, see $(2)"; exit 1; \
	elif grep -q '$(3)' $(2); then \
	  echo "PASS $@: the check failed on the bad input"; grep '$(3)' $(2); \
	else \
	  echo "FAIL $@: the check failed without '$(3)', see $(2)"; exit 1; \
	fi

# instances added, removed, resized or moved at the top, against 3% of the base's count
eco_disturbance = \
	ECO_BASE_ODB=$(1) ECO_ODB=$(2) ECO_LIMIT_PCT=3 ECO_REPORT=$(3) ECO_MOVED_PINS='lg3_*' \
	openroad -no_init -no_splash -threads 1 -exit $(ECO_CHECKS_SCRIPTS)/eco_disturbance.tcl

eco-disturbance:
	@mkdir -p $(ECO_STA)
	@$(call eco_disturbance,$(ECO_BASE_ODB),$(ECO_FINAL_ODB),$(ECO_STA)/disturbance.txt) > $(ECO_STA)/disturbance.log 2>&1; \
	  status=$$?; grep -v '^\[' $(ECO_STA)/disturbance.log; exit $$status

BAD_ECO_ODB := $(ECO_STA)/selftest/disturbance/moved.odb
eco-disturbance-selftest:
	@mkdir -p $(dir $(BAD_ECO_ODB))
	@BAD_KIND=moved-cells BAD_FROM=$(ECO_BASE_ODB) BAD_TO=$(BAD_ECO_ODB) \
	  openroad -no_init -no_splash -exit $(ECO_CHECKS_SCRIPTS)/eco_bad_inputs.tcl > $(dir $(BAD_ECO_ODB))bad_input.log 2>&1
	@$(call eco_expect_failure,$(call eco_disturbance,$(ECO_BASE_ODB),$(BAD_ECO_ODB),$(dir $(BAD_ECO_ODB))disturbance.txt),$(dir $(BAD_ECO_ODB))check.log,^FAIL disturbance)
	@BAD_KIND=moved-pin BAD_FROM=$(ECO_BASE_ODB) BAD_TO=$(dir $(BAD_ECO_ODB))pin.odb \
	  openroad -no_init -no_splash -exit $(ECO_CHECKS_SCRIPTS)/eco_bad_inputs.tcl >> $(dir $(BAD_ECO_ODB))bad_input.log 2>&1
	@$(call eco_expect_failure,$(call eco_disturbance,$(ECO_BASE_ODB),$(dir $(BAD_ECO_ODB))pin.odb,$(dir $(BAD_ECO_ODB))pin.txt),$(dir $(BAD_ECO_ODB))pin.log,^FAIL pins)

# clock arrival at every sink, base against ECO, at the slow and fast corners
eco_clock_sessions = \
	$(MAKE) --no-print-directory -f $(ECO_TIMING_MAKEFILE) \
	  $(foreach corner,$(ECO_CORNERS),$(ECO_STA)/clocks/$(1)/$(2)-$(corner)/figures.txt) \
	  CLOCK_BUILD=$(ECO_STA)/clocks/$(1) TOP_OUT=$(3) TOP_SDC=$(4)
eco_clock_pairs = $(foreach corner,$(ECO_CORNERS),\
	$(corner) $(ECO_STA)/clocks/base/func-$(corner)/clocks.rpt $(1)/eco_func-$(corner)/clocks.rpt)

eco-clock-change:
	@$(call eco_clock_sessions,base,func,$(ECO_BASE_OUT),$(ECO_CHECKS_ROOT)/constraints/rtx_top.sdc)
	@$(call eco_clock_sessions,eco,eco_func,$(ECO_OUT),$(ECO_CHECK_SDC))
	@tclsh $(ECO_CHECKS_SCRIPTS)/eco_clock_change.tcl $(call eco_clock_pairs,$(ECO_STA)/clocks/eco) \
	  > $(ECO_STA)/clocks/verdict.txt; status=$$?; cat $(ECO_STA)/clocks/verdict.txt; exit $$status

# The base's arrivals stand in for the ECO's, with one sink dropped and a hundred made late.
BAD_CLOCKS := $(ECO_STA)/selftest/clocks
eco-clock-change-selftest:
	@$(call eco_clock_sessions,base,func,$(ECO_BASE_OUT),$(ECO_CHECKS_ROOT)/constraints/rtx_top.sdc)
	@$(foreach corner,$(ECO_CORNERS),mkdir -p $(BAD_CLOCKS)/eco_func-$(corner) && \
	  BAD_KIND=late-sinks BAD_FROM=$(ECO_STA)/clocks/base/func-$(corner)/clocks.rpt \
	  BAD_TO=$(BAD_CLOCKS)/eco_func-$(corner)/clocks.rpt tclsh $(ECO_CHECKS_SCRIPTS)/eco_bad_inputs.tcl &&) true
	@$(call eco_expect_failure,tclsh $(ECO_CHECKS_SCRIPTS)/eco_clock_change.tcl $(call eco_clock_pairs,$(BAD_CLOCKS)),$(BAD_CLOCKS)/check.log,^FAIL slow .* 1 in the base only)

# flat timing across the hierarchy in the ECO's modes
eco-flat-timing:
	@$(MAKE) --no-print-directory -f $(ECO_TIMING_MAKEFILE) flat-timing FLAT_MODES="eco_func eco_shift" \
	  FLAT_BUILD=$(ECO_STA)/flat TOP_OUT=$(ECO_OUT) TOP_SDC=$(ECO_CHECK_SDC)

# core_clk at half its period, under the ECO's constraints
BAD_ECO_SDC := $(ECO_STA)/selftest/flat/rtx_top_eco.sdc
eco-flat-timing-selftest:
	@mkdir -p $(dir $(BAD_ECO_SDC))
	@cp $(ECO_CHECK_SDC) $(BAD_ECO_SDC)
	@sed '/^create_clock -name core_clk /s#-period $$core_period #-period [expr {$$core_period / 2}] #' \
	  $(ECO_CHECKS_ROOT)/constraints/rtx_top.sdc > $(dir $(BAD_ECO_SDC))rtx_top.sdc
	@! cmp -s $(ECO_CHECKS_ROOT)/constraints/rtx_top.sdc $(dir $(BAD_ECO_SDC))rtx_top.sdc
	@$(call eco_expect_failure,$(MAKE) --no-print-directory -f $(ECO_TIMING_MAKEFILE) flat-timing FLAT_MODES=eco_func \
	  FLAT_CORNERS=fast FLAT_BUILD=$(ECO_STA)/selftest/flat TOP_OUT=$(ECO_OUT) TOP_SDC=$(BAD_ECO_SDC),$(dir $(BAD_ECO_SDC))check.log,^FAIL eco_func fast setup)

eco-checks-selftest: eco-disturbance-selftest eco-clock-change-selftest eco-flat-timing-selftest

# The same two checks on a small constructed database and arrival list, which need no routed base:
# each passes on an unchanged copy and fails on a broken one.
SMALL := $(ECO_STA)/selftest-small
eco_bad_input = BAD_KIND=$(1) BAD_FROM=$(2) BAD_TO=$(3) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7
eco_openroad_input = $(call eco_bad_input,$(1),$(2),$(3)) \
	openroad -no_init -no_splash -threads 1 -exit $(ECO_CHECKS_SCRIPTS)/eco_bad_inputs.tcl >> $(SMALL)/inputs.log 2>&1
eco_expect_pass = \
	if $(1) > $(2) 2>&1 && grep -q '$(3)' $(2); then \
	  echo "PASS $@: the check passed on the unchanged copy"; grep '$(3)' $(2); \
	else \
	  echo "FAIL $@: the check did not pass on the unchanged copy, see $(2)"; exit 1; \
	fi

eco-disturbance-selftest-small:
	@mkdir -p $(SMALL)/disturbance && rm -f $(SMALL)/inputs.log
	@$(call eco_openroad_input,small-base,,$(SMALL)/disturbance/base.odb)
	@$(call eco_openroad_input,same,$(SMALL)/disturbance/base.odb,$(SMALL)/disturbance/same.odb)
	@$(call eco_openroad_input,moved-cells,$(SMALL)/disturbance/base.odb,$(SMALL)/disturbance/moved.odb)
	@$(call eco_openroad_input,moved-macro,$(SMALL)/disturbance/base.odb,$(SMALL)/disturbance/macro.odb)
	@$(call eco_expect_pass,$(call eco_disturbance,$(SMALL)/disturbance/base.odb,$(SMALL)/disturbance/same.odb,$(SMALL)/disturbance/same.txt),$(SMALL)/disturbance/same.log,^PASS disturbance)
	@$(call eco_expect_failure,$(call eco_disturbance,$(SMALL)/disturbance/base.odb,$(SMALL)/disturbance/moved.odb,$(SMALL)/disturbance/moved.txt),$(SMALL)/disturbance/moved.log,^FAIL disturbance)
	@$(call eco_expect_failure,$(call eco_disturbance,$(SMALL)/disturbance/base.odb,$(SMALL)/disturbance/macro.odb,$(SMALL)/disturbance/macro.txt),$(SMALL)/disturbance/macro.log,^FAIL macros)
	@$(call eco_openroad_input,moved-pin,$(SMALL)/disturbance/base.odb,$(SMALL)/disturbance/pin.odb)
	@$(call eco_expect_failure,$(call eco_disturbance,$(SMALL)/disturbance/base.odb,$(SMALL)/disturbance/pin.odb,$(SMALL)/disturbance/pin.txt),$(SMALL)/disturbance/pin.log,^FAIL pins)

small_clock_pairs = $(foreach corner,$(ECO_CORNERS),$(corner) $(SMALL)/clocks/base.rpt $(SMALL)/clocks/$(1).rpt)
eco-clock-change-selftest-small:
	@mkdir -p $(SMALL)/clocks
	@$(call eco_bad_input,small-arrivals,,$(SMALL)/clocks/base.rpt) tclsh $(ECO_CHECKS_SCRIPTS)/eco_bad_inputs.tcl
	@cp $(SMALL)/clocks/base.rpt $(SMALL)/clocks/same.rpt
	@$(call eco_bad_input,late-sinks,$(SMALL)/clocks/base.rpt,$(SMALL)/clocks/late.rpt) tclsh $(ECO_CHECKS_SCRIPTS)/eco_bad_inputs.tcl
	@$(call eco_expect_pass,tclsh $(ECO_CHECKS_SCRIPTS)/eco_clock_change.tcl $(call small_clock_pairs,same),$(SMALL)/clocks/same.log,^clock-change PASS)
	@$(call eco_expect_failure,tclsh $(ECO_CHECKS_SCRIPTS)/eco_clock_change.tcl $(call small_clock_pairs,late),$(SMALL)/clocks/late.log,^FAIL slow .* 1 in the base only)

eco-checks-selftest-small: eco-disturbance-selftest-small eco-clock-change-selftest-small bump-sources-selftest

# both revisions' bump tables against the pattern, and a copy with one feed point moved
.PHONY: bump-sources bump-sources-selftest
BUMP_TABLES := $(ECO_CHECKS_ROOT)/signoff/rtx_top.toml $(ECO_CHECKS_ROOT)/signoff/rtx_top_eco.toml
bump-sources:
	@python3 $(ECO_CHECKS_SCRIPTS)/bump_sources.py --check $(BUMP_TABLES)

BAD_BUMPS := $(ECO_STA)/selftest-small/bumps/rtx_top_eco.toml
bump-sources-selftest:
	@mkdir -p $(dir $(BAD_BUMPS))
	@sed 's/\["M9", 6.86, 7.38\]/["M9", 6.86, 7.48]/' $(ECO_CHECKS_ROOT)/signoff/rtx_top_eco.toml > $(BAD_BUMPS)
	@! cmp -s $(ECO_CHECKS_ROOT)/signoff/rtx_top_eco.toml $(BAD_BUMPS)
	@$(call eco_expect_failure,python3 $(ECO_CHECKS_SCRIPTS)/bump_sources.py --check $(BAD_BUMPS),$(dir $(BAD_BUMPS))check.log,^FAIL bump sources)
