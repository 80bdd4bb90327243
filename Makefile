FLOW_HOME ?= /opt/orfs/flow
BUILD := build
JOBS ?= 8
SIGNOFF_RESUME ?= 0

.PHONY: all ci bench mutants model signoff clean

all: ci

# the test command: function checks, mutants, the partition's flow through global placement and
# the early constraint checks of both levels
ci:
	bash scripts/ci.sh

# function checks of both levels
bench:
	signoff run signoff/rtx_top.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/check/top-bench
	signoff run signoff/rtx_link_group.toml --only lock,design,bench -j $(JOBS) --out $(BUILD)/check/group-bench

mutants:
	signoff run signoff/rtx_top.toml --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/check/top-mutants
	signoff run signoff/rtx_link_group.toml --only lock,design,bench,mutants -j $(JOBS) --out $(BUILD)/check/group-mutants

# every level from a clean build to GDS, sign-off of each and the project's own checks; this takes
# hours and runs outside CI
signoff:
	SIGNOFF_RESUME=$(SIGNOFF_RESUME) bash scripts/signoff.sh

-include model/model.mk
include flow/flow.mk
include scripts/scan_checks.mk
include scripts/timing_checks.mk
include eco/eco.mk
include formal/formal.mk

clean:
	rm -rf $(BUILD)/rtx_link_group $(BUILD)/rtx_top $(BUILD)/check
