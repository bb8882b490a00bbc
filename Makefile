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
	@echo "make stop-gds      ring_stop to GDS, make stop-views its views"
	@echo "make top-gds       ring_fabric to GDS"
	@echo "make handoff       views of both levels and their manifest (HANDOFF_DIR)"
	@echo "make signoff       every level rebuilt and signed off, with the own checks"

FORCE:

# -----------------------------------------------------------------------------
# Flow fragments
# -----------------------------------------------------------------------------

include flow/ring_stop.mk
include flow/ring_stop_backend.mk
include flow/ring_stop_fix.mk
include flow/ring_fabric.mk
include scripts/checks.mk
include scripts/flat.mk
include flow/handoff.mk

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

.PHONY: signoff check-vt-top check-hold-area-top

# The database checks of the routed top
check-vt-top:
	$(MAKE) --no-print-directory check-vt CHECK_VT_DB=$(TOP_BUILD)/7_final.odb CHECKS_BUILD=$(BUILD)/checks/top

check-hold-area-top:
	$(MAKE) --no-print-directory check-hold-area CHECK_HOLD_DB=$(TOP_BUILD)/7_final.odb CHECKS_BUILD=$(BUILD)/checks/top

# The release sequence. The top is built in a make of its own once the stop
# is final, because its rules pick the stop's database and GDS when they are
# read. The stop's sign-off runs beside the top's flow, and the own checks and
# the hand-off beside the top's sign-off, whose DRC is most of its time. Both
# sign-off runs write their figures to runs/signoff.csv. Every step runs to
# the end, the target fails if any of them failed, and each step's start and
# end are written to $(SIGNOFF_LOG) for the run's record.
SIGNOFF_LOGS := $(BUILD)/release
SIGNOFF_LOG  := $(SIGNOFF_LOGS)/steps.txt
SIGNOFF_JOBS ?= 6
SIGNOFF_CHECKS := check-floorplan check-scan check-scan-top check-xstate \
                  check-vt check-hold-area check-vt-top check-hold-area-top \
                  flat-timing clock-figures budget-contexts

signoff:
	@mkdir -p $(SIGNOFF_LOGS); : > $(SIGNOFF_LOG); status=0; \
	mark() { echo "$$(date -u +%FT%TZ) $$*" | tee -a $(SIGNOFF_LOG); }; \
	mark "start stop-flow"; \
	$(MAKE) --no-print-directory stop-gds stop-views > $(SIGNOFF_LOGS)/stop_flow.log 2>&1 \
	    || { tail -30 $(SIGNOFF_LOGS)/stop_flow.log; mark "FAIL stop-flow"; exit 1; }; \
	mark "end stop-flow"; \
	mark "start signoff-ring_stop"; \
	( $(SIGNOFF) run signoff/ring_stop.toml -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_LOGS)/signoff_ring_stop.log 2>&1; \
	  code=$$?; mark "end signoff-ring_stop exit $$code"; exit $$code ) & stop_pid=$$!; \
	mark "start top-flow"; \
	$(MAKE) --no-print-directory top-gds > $(SIGNOFF_LOGS)/top_flow.log 2>&1 \
	    || { tail -30 $(SIGNOFF_LOGS)/top_flow.log; mark "FAIL top-flow"; wait $$stop_pid; exit 1; }; \
	mark "end top-flow"; \
	wait $$stop_pid || status=1; \
	tail -3 $(SIGNOFF_LOGS)/signoff_ring_stop.log; \
	mark "start signoff-ring_fabric"; \
	( $(SIGNOFF) run signoff/ring_fabric.toml -j $(SIGNOFF_JOBS) --record > $(SIGNOFF_LOGS)/signoff_ring_fabric.log 2>&1; \
	  code=$$?; mark "end signoff-ring_fabric exit $$code"; exit $$code ) & top_pid=$$!; \
	for check in $(SIGNOFF_CHECKS) handoff; do \
	    mark "start $$check"; \
	    if $(MAKE) --no-print-directory $$check CHECK_STOP_DB=$(STOP_BUILD)/7_final.odb \
	           > $(SIGNOFF_LOGS)/$$check.log 2>&1; then \
	        mark "end $$check pass"; \
	    else \
	        status=1; tail -10 $(SIGNOFF_LOGS)/$$check.log; mark "end $$check FAIL"; \
	    fi; \
	done; \
	wait $$top_pid || status=1; \
	tail -3 $(SIGNOFF_LOGS)/signoff_ring_fabric.log; \
	mark "end release status $$status"; \
	exit $$status
