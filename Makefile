# =============================================================================
# Makefile : Skomer-NOC build, flow and sign-off targets
# =============================================================================

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8
SIGNOFF     := signoff

export TMPDIR := /tmp

.PHONY: all help ci model bench signoff-early clean FORCE
.DEFAULT_GOAL := help

help:
	@echo "make ci            checks run by continuous integration"
	@echo "make bench         testbench on the RTL through signoff"
	@echo "make model         Murphi models and reference-model figures"
	@echo "make stop-place    ring_stop through placement"
	@echo "make top-place     ring_fabric through placement"
	@echo "make signoff       every level rebuilt and signed off"

FORCE:

# -----------------------------------------------------------------------------
# Flow fragments
# -----------------------------------------------------------------------------

include flow/ring_stop.mk
include flow/ring_stop_backend.mk
include flow/ring_fabric.mk
include scripts/checks.mk
include scripts/flat.mk

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C model all

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/ring_fabric.toml --only lock,design,bench

clean:
	rm -rf $(BUILD)/*

# -----------------------------------------------------------------------------
# Floorplan and scan targets
# -----------------------------------------------------------------------------

.PHONY: check-floorplan check-floorplan-bad

check-floorplan: $(STOP_BUILD)/4_place.odb
	CHECK_DB=$< openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | grep -v '^\[INFO' | tee $(STOP_BUILD)/reports/floorplan_check.txt
	@grep -q "floorplan check: [0-9]* passed, 0 failed" $(STOP_BUILD)/reports/floorplan_check.txt

# A damaged copy of the placed stop must fail the check.
check-floorplan-bad: $(STOP_BUILD)/4_place.odb
	@mkdir -p $(BUILD)/check
	DAMAGE_IN=$< DAMAGE_OUT=$(BUILD)/check/damaged.odb openroad -exit -no_init tests/cases/damage_floorplan.tcl > $(BUILD)/check/damage.log 2>&1
	! CHECK_DB=$(BUILD)/check/damaged.odb openroad -exit -no_init scripts/check_floorplan.tcl > $(BUILD)/check/damaged_check.txt 2>&1
	grep -E "^FAIL|floorplan check" $(BUILD)/check/damaged_check.txt
	@grep -q "^FAIL  macro_1" $(BUILD)/check/damaged_check.txt
	@grep -q "^FAIL  pin_sides" $(BUILD)/check/damaged_check.txt
	@grep -q "^FAIL  chains_cover" $(BUILD)/check/damaged_check.txt

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

ci:
	scripts/ci.sh

# -----------------------------------------------------------------------------
# Full sign-off of every level
# -----------------------------------------------------------------------------

.PHONY: signoff

signoff: stop-gds stop-views top-gds
	$(SIGNOFF) run signoff/ring_stop.toml -j $(THREADS)
	$(SIGNOFF) run signoff/ring_fabric.toml -j $(THREADS)
	$(MAKE) check-floorplan check-scan check-xstate check-vt check-hold-area
	$(MAKE) flat-timing clock-figures budget-contexts
