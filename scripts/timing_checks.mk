FLOW_HOME ?= /opt/orfs/flow
TIMING_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
TIMING_ROOT := $(abspath $(dir $(TIMING_MAKEFILE))/..)
TIMING_SCRIPTS := $(TIMING_ROOT)/scripts
STA_BUILD ?= $(TIMING_ROOT)/build/own-sta
STA_THREADS ?= 2

# signed-off layouts of both levels
GROUP_OUT ?= $(TIMING_ROOT)/build/signoff/rtx_link_group
TOP_OUT ?= $(TIMING_ROOT)/build/signoff/rtx_top
GROUP_NETLIST ?= $(GROUP_OUT)/layout/final.v
TOP_NETLIST ?= $(TOP_OUT)/layout/final.v
GROUP_PARASITICS ?= $(GROUP_OUT)/parasitics
TOP_PARASITICS ?= $(TOP_OUT)/parasitics
GROUP_ODB ?= $(GROUP_OUT)/layout/final.odb
TOP_SDC ?= $(TIMING_ROOT)/constraints/rtx_top.sdc

# sign-off's names for the extracted corners
SPEF_slow := SS
SPEF_fast := FF

# libraries by corner
# Every Vt flavour is read, so that a netlist links whatever mix the repair chose.
ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
STA_LIBERTY := $(STA_BUILD)/liberty
asap7_cells = $(foreach vt,RVT LVT SLVT,\
  $(ASAP7_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(ASAP7_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(STA_LIBERTY)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
TIMING_RAMS := $(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram7_2048x39,$(ASAP7_NLDM)/$(ram).lib)
LIBERTY_slow := $(call asap7_cells,SS) $(TIMING_RAMS)
LIBERTY_fast := $(call asap7_cells,FF) $(TIMING_RAMS)

# The kit's clock gates have a rising arc without condition and a falling arc whose condition
# holds for an open gate. With scan_en held at 1 in shift, the timer drops the rising arc and the
# flops behind every gate lose their clock, so the sequential libraries are read from copies
# without that condition.
$(STA_LIBERTY)/%.lib: $(ASAP7_NLDM)/%.lib
	@mkdir -p $(dir $@)
	@sed '/timing_type : combinational_fall;/{n;/when : "(ENA) + (!ENA \* SE)";/d}' $< > $@.part
	@$(call timing_changed,$<,$@.part)
	@mv $@.part $@

.PHONY: flat-timing clock-tree-check utilisation-check vt-mix-check placed-views
.PHONY: flat-timing-selftest clock-tree-check-selftest utilisation-check-selftest vt-mix-check-selftest

# one session for each mode and corner
flat_session = \
	mkdir -p $(dir $@) && rm -f $@ && \
	FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_CLOCKS=$(3) SESSION_DIR=$(dir $@) TIMING_ROOT=$(TIMING_ROOT) \
	TOP_NETLIST=$(abspath $(TOP_NETLIST)) GROUP_NETLIST=$(abspath $(GROUP_NETLIST)) \
	TOP_SPEF=$(abspath $(TOP_PARASITICS)/$(SPEF_$(2)).spef) GROUP_SPEF=$(abspath $(GROUP_PARASITICS)/$(SPEF_$(2)).spef) \
	TOP_SDC=$(abspath $(TOP_SDC)) LIBERTY="$(LIBERTY_$(2))" \
	sta -no_init -no_splash -threads $(STA_THREADS) -exit $(TIMING_SCRIPTS)/flat_timing.tcl \
	  > $(dir $@)session.log 2>&1 || true

session_mode = $(word 1,$(subst -, ,$(1)))
session_corner = $(word 2,$(subst -, ,$(1)))

timing_judge = tclsh $(TIMING_SCRIPTS)/judge_timing.tcl $(1) $(2) > $(3); status=$$?; cat $(3); exit $$status

# flat timing
# Before the top's clock tree is built, FLAT_CLOCKS=ideal times the placed stand-ins.
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_CLOCKS ?= propagated
FLAT_BUILD ?= $(STA_BUILD)/flat
flat_sessions = $(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/$(mode)-$(corner)/figures.txt))

$(FLAT_BUILD)/%/figures.txt: FORCE $(LIBERTY_slow) $(LIBERTY_fast)
	@echo "flat timing session $*"
	@$(call flat_session,$(call session_mode,$*),$(call session_corner,$*),$(FLAT_CLOCKS))

flat-timing: $(flat_sessions)
	@$(call timing_judge,flat,$(flat_sessions),$(FLAT_BUILD)/verdict.txt)

# clock insertion and skew, always with the tree
CLOCK_BUILD ?= $(STA_BUILD)/clocks
clock_sessions = $(foreach corner,$(FLAT_CORNERS),$(CLOCK_BUILD)/func-$(corner)/figures.txt)

$(CLOCK_BUILD)/%/figures.txt: FORCE $(LIBERTY_slow) $(LIBERTY_fast)
	@echo "clock session $*"
	@$(call flat_session,$(call session_mode,$*),$(call session_corner,$*),propagated)

clock-tree-check: $(clock_sessions)
	@$(call timing_judge,clocks,$(clock_sessions),$(CLOCK_BUILD)/verdict.txt)

# utilisation of the partition, with the flow's macro halo
GROUP_CONFIG := $(TIMING_ROOT)/flow/rtx_link_group/config.mk
UTILISATION_HALO ?= $(shell sed -n 's/^export MACRO_ROWS_HALO_X *= *//p' $(GROUP_CONFIG)) \
  $(shell sed -n 's/^export MACRO_ROWS_HALO_Y *= *//p' $(GROUP_CONFIG))

# The requirements give no tolerance on the 53%, so 2 points either side are accepted.
utilisation-check:
	@UTILISATION_ODB=$(abspath $(GROUP_ODB)) UTILISATION_HALO="$(UTILISATION_HALO)" \
	UTILISATION_TARGET=53 UTILISATION_TOLERANCE=2 \
	openroad -no_init -no_splash -threads $(STA_THREADS) -exit $(TIMING_SCRIPTS)/utilisation.tcl

# Vt mix of both levels
vt-mix-check:
	@tclsh $(TIMING_SCRIPTS)/vt_mix.tcl $(TOP_NETLIST) $(GROUP_NETLIST)

# self-tests on bad inputs
# A self-test passes only when its check fails with the expected line.
SELFTEST_BUILD ?= $(STA_BUILD)/selftest
timing_expect_failure = \
	if $(MAKE) --no-print-directory -f $(TIMING_MAKEFILE) $(1) $(2) > $(3) 2>&1; then \
	  echo "FAIL $@: $(1) passed on the bad input, see $(3)"; exit 1; \
	elif grep -q '$(4)' $(3); then \
	  echo "PASS $@: $(1) failed on the bad input"; grep '$(4)' $(3); \
	else \
	  echo "FAIL $@: $(1) failed without '$(4)', see $(3)"; exit 1; \
	fi
timing_changed = cmp -s $(1) $(2) && { echo "FAIL $@: $(2) equals $(1)"; exit 1; } || true

# core_clk at half its period
BAD_SDC := $(SELFTEST_BUILD)/flat/rtx_top.sdc
BAD_FLAT_RUN := FLAT_MODES=func FLAT_CORNERS=fast FLAT_BUILD=$(SELFTEST_BUILD)/flat TOP_SDC=$(BAD_SDC)
flat-timing-selftest:
	@mkdir -p $(dir $(BAD_SDC))
	@sed '/^create_clock -name core_clk /s#-period $$core_period #-period [expr {$$core_period / 2}] #' $(TOP_SDC) > $(BAD_SDC)
	@$(call timing_changed,$(TOP_SDC),$(BAD_SDC))
	@$(call timing_expect_failure,flat-timing,$(BAD_FLAT_RUN),$(dir $(BAD_SDC))make.log,^FAIL func fast setup)

# the clock nets of both levels fifty times as resistive
BAD_PARASITICS := $(SELFTEST_BUILD)/clocks
BAD_CLOCK_RUN := FLAT_CORNERS=slow CLOCK_BUILD=$(BAD_PARASITICS) \
  GROUP_PARASITICS=$(BAD_PARASITICS)/rtx_link_group TOP_PARASITICS=$(BAD_PARASITICS)/rtx_top
clock-tree-check-selftest:
	@mkdir -p $(BAD_PARASITICS)/rtx_link_group $(BAD_PARASITICS)/rtx_top
	@BAD_KIND=clock-resistance BAD_FACTOR=50 BAD_FROM=$(GROUP_PARASITICS)/SS.spef \
	  BAD_TO=$(BAD_PARASITICS)/rtx_link_group/SS.spef tclsh $(TIMING_SCRIPTS)/bad_inputs.tcl
	@BAD_KIND=clock-resistance BAD_FACTOR=50 BAD_FROM=$(TOP_PARASITICS)/SS.spef \
	  BAD_TO=$(BAD_PARASITICS)/rtx_top/SS.spef tclsh $(TIMING_SCRIPTS)/bad_inputs.tcl
	@$(call timing_expect_failure,clock-tree-check,$(BAD_CLOCK_RUN),$(BAD_PARASITICS)/make.log,^FAIL func slow .* insertion)

# every other standard cell of the partition removed
BAD_ODB := $(SELFTEST_BUILD)/utilisation/final.odb
utilisation-check-selftest:
	@mkdir -p $(dir $(BAD_ODB))
	@BAD_KIND=sparse-cells BAD_FROM=$(abspath $(GROUP_ODB)) BAD_TO=$(BAD_ODB) \
	  openroad -no_init -no_splash -exit $(TIMING_SCRIPTS)/bad_inputs.tcl > $(dir $(BAD_ODB))bad_input.log 2>&1
	@$(call timing_expect_failure,utilisation-check,GROUP_ODB=$(BAD_ODB),$(dir $(BAD_ODB))make.log,^FAIL utilisation)

# every RVT cell of the partition turned into its SLVT twin
BAD_NETLIST := $(SELFTEST_BUILD)/vt/rtx_link_group.v
vt-mix-check-selftest:
	@mkdir -p $(dir $(BAD_NETLIST))
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' $(GROUP_NETLIST) > $(BAD_NETLIST)
	@$(call timing_changed,$(GROUP_NETLIST),$(BAD_NETLIST))
	@$(call timing_expect_failure,vt-mix-check,GROUP_NETLIST=$(BAD_NETLIST),$(dir $(BAD_NETLIST))make.log,^FAIL slvt)

# placed stand-ins
PLACED_VIEWS ?= $(STA_BUILD)/placed
placed-views: placed-views-rtx_link_group placed-views-rtx_top

placed-views-%: $(LIBERTY_slow) $(LIBERTY_fast)
	@echo "placed views of $*"
	@mkdir -p $(PLACED_VIEWS)/$*
	@PLACED_ODB=$(abspath $(or $(PLACED_ODB_$*),$(TIMING_ROOT)/build/$*/base/results/3_place.odb)) \
	VIEW_DIR=$(abspath $(PLACED_VIEWS)/$*) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	LIBERTY_SLOW="$(LIBERTY_slow)" LIBERTY_FAST="$(LIBERTY_fast)" \
	openroad -no_init -no_splash -threads $(STA_THREADS) -exit $(TIMING_SCRIPTS)/placed_views.tcl \
	  > $(PLACED_VIEWS)/$*/views.log 2>&1

FORCE:
