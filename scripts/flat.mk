# =============================================================================
# flat.mk : flat timing, clock figures and stop budget contexts
# =============================================================================

# Included by the top-level Makefile and run from the project root. Each level
# is read from its final netlist and SPEF once both exist, and until then
# from a netlist written from its latest database, with parasitics estimated
# from the cell positions. The databases are measured as they stand and
# never rebuilt from here. Each *-bad target passes only when its check
# fails on the bad input in the expected way.

FLAT_BUILD    ?= build/flat
FLAT_THREADS  ?= 4
FLAT_STOP_DIR ?= build/ring_stop
FLAT_TOP_DIR  ?= build/ring_fabric

FLAT_STA      = sta -no_init -no_splash -exit -threads $(FLAT_THREADS)
FLAT_OPENROAD = openroad -threads $(FLAT_THREADS) -exit -no_init

# -----------------------------------------------------------------------------
# Level inputs
# -----------------------------------------------------------------------------

flat_latest_db = $(firstword $(wildcard $(1)/7_final.odb $(1)/6_route.odb $(1)/5_cts.odb) $(1)/4_place.odb)
flat_final     = $(if $(wildcard $(1)/7_final.v),$(if $(wildcard $(1)/7_final.spef),yes))

FLAT_STOP_DB ?= $(call flat_latest_db,$(FLAT_STOP_DIR))
FLAT_TOP_DB  ?= $(call flat_latest_db,$(FLAT_TOP_DIR))

ifeq ($(call flat_final,$(FLAT_STOP_DIR)),yes)
FLAT_STOP_NETLIST ?= $(FLAT_STOP_DIR)/7_final.v
FLAT_STOP_SPEF    ?= $(FLAT_STOP_DIR)/7_final.spef
else
FLAT_STOP_NETLIST ?= $(FLAT_BUILD)/ring_stop_$(basename $(notdir $(FLAT_STOP_DB))).v
FLAT_STOP_SPEF    ?= $(FLAT_STOP_NETLIST:.v=.spef)
endif

ifeq ($(call flat_final,$(FLAT_TOP_DIR)),yes)
FLAT_TOP_NETLIST ?= $(FLAT_TOP_DIR)/7_final.v
FLAT_TOP_SPEF    ?= $(FLAT_TOP_DIR)/7_final.spef
else
FLAT_TOP_NETLIST ?= $(FLAT_BUILD)/ring_fabric_$(basename $(notdir $(FLAT_TOP_DB))).v
FLAT_TOP_SPEF    ?= $(FLAT_TOP_NETLIST:.v=.spef)
endif

FLAT_ENV = FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_STOP_NETLIST=$(FLAT_STOP_NETLIST) \
           FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_STOP_SPEF=$(FLAT_STOP_SPEF)

# Netlist and estimated SPEF of one level, written again when the database
# or the script is newer: database, netlist, SPEF
define flat_write_level
	@mkdir -p $(FLAT_BUILD)
	@if [ ! -f $(2) ] || [ ! -f $(3) ] || [ $(1) -nt $(2) ] || [ scripts/flat_netlist.tcl -nt $(2) ]; then \
	    echo "writing $(2) and $(3) from $(1)"; \
	    FLAT_DB=$(1) FLAT_NETLIST=$(2) FLAT_SPEF=$(3) $(FLAT_OPENROAD) scripts/flat_netlist.tcl \
	        > $(2:.v=.log) 2>&1 || { tail -20 $(2:.v=.log); rm -f $(2) $(3); exit 1; }; \
	fi
endef

.PHONY: flat-inputs flat-timing flat-timing-bad clock-figures clock-figures-bad \
        budget-contexts budget-contexts-bad

flat-inputs:
	@mkdir -p $(FLAT_BUILD)
	$(if $(filter $(FLAT_BUILD)/%,$(FLAT_STOP_NETLIST)),$(call flat_write_level,$(FLAT_STOP_DB),$(FLAT_STOP_NETLIST),$(FLAT_STOP_SPEF)))
	$(if $(filter $(FLAT_BUILD)/%,$(FLAT_TOP_NETLIST)),$(call flat_write_level,$(FLAT_TOP_DB),$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF)))

# -----------------------------------------------------------------------------
# Flat timing
# -----------------------------------------------------------------------------

FLAT_RUNS ?= func:ss func:ff shift:ss shift:ff

# Every run is made before the result is judged.
flat-timing: flat-inputs
	@status=0; \
	for run in $(FLAT_RUNS); do \
	    mode=$${run%:*}; corner=$${run#*:}; report=$(FLAT_BUILD)/flat_timing_$${mode}_$${corner}.txt; \
	    $(FLAT_ENV) FLAT_MODE=$$mode FLAT_CORNER=$$corner $(FLAT_STA) scripts/flat_timing.tcl > $$report 2>&1; \
	    grep -E "^(FAIL|flat timing)" $$report || tail -3 $$report; \
	    grep -q "^flat timing $$mode [A-Z]*: [0-9]* passed, 0 failed$$" $$report || status=1; \
	done; \
	exit $$status

# With fclk at 700 ps the stops' own paths fail, while every failing endpoint
# still falls into a class.
flat-timing-bad: flat-inputs
	@rm -rf $(FLAT_BUILD)/bad/period && mkdir -p $(FLAT_BUILD)/bad/period/constraints
	cp constraints/ring_fabric_func.sdc $(FLAT_BUILD)/bad/period/constraints/
	patch -p1 -d $(FLAT_BUILD)/bad/period < tests/cases/flat_short_period.patch
	! $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=ss FLAT_SDC=$(FLAT_BUILD)/bad/period/constraints/ring_fabric_func.sdc \
	    $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_BUILD)/flat_timing_bad.txt 2>&1
	grep -E "^(constraints|FAIL|flat timing)" $(FLAT_BUILD)/flat_timing_bad.txt
	@grep -q "^constraints .*bad/period/constraints/ring_fabric_func.sdc" $(FLAT_BUILD)/flat_timing_bad.txt
	@grep -q "^FAIL  inside_stop " $(FLAT_BUILD)/flat_timing_bad.txt
	@grep -q "^PASS  unclassified " $(FLAT_BUILD)/flat_timing_bad.txt
	@grep -q "^flat timing func SS: [0-9]* passed, [1-9][0-9]* failed$$" $(FLAT_BUILD)/flat_timing_bad.txt

# -----------------------------------------------------------------------------
# Clock figures
# -----------------------------------------------------------------------------

FLAT_CLOCK_CORNERS ?= ss ff

# The limits hold at SS. FF gives the hand-off its arrivals at the fast corner.
clock-figures: flat-inputs
	@status=0; \
	for corner in $(FLAT_CLOCK_CORNERS); do \
	    report=$(FLAT_BUILD)/clock_figures_$$corner.txt; \
	    $(FLAT_ENV) FLAT_MODE=func FLAT_CORNER=$$corner $(FLAT_STA) scripts/clock_figures.tcl > $$report 2>&1; \
	    grep -E "^(PASS|FAIL|clock figures)" $$report || tail -3 $$report; \
	    grep -q "^clock figures: [0-9]* passed, 0 failed$$" $$report || status=1; \
	done; \
	exit $$status

# u_stop_5's clock pin behind a delay cell must arrive last among the stops.
clock-figures-bad: flat-inputs
	@mkdir -p $(FLAT_BUILD)/bad
	DAMAGE_IN=$(FLAT_TOP_DB) DAMAGE_OUT=$(FLAT_BUILD)/bad/slow_stop_clock.odb \
	    $(FLAT_OPENROAD) tests/cases/slow_stop_clock.tcl > $(FLAT_BUILD)/bad/slow_stop_clock.log 2>&1
	FLAT_DB=$(FLAT_BUILD)/bad/slow_stop_clock.odb FLAT_NETLIST=$(FLAT_BUILD)/bad/slow_stop_clock.v \
	    FLAT_SPEF=$(FLAT_BUILD)/bad/slow_stop_clock.spef \
	    $(FLAT_OPENROAD) scripts/flat_netlist.tcl >> $(FLAT_BUILD)/bad/slow_stop_clock.log 2>&1
	! $(FLAT_ENV) FLAT_TOP_NETLIST=$(FLAT_BUILD)/bad/slow_stop_clock.v FLAT_TOP_SPEF=$(FLAT_BUILD)/bad/slow_stop_clock.spef \
	    FLAT_MODE=func FLAT_CORNER=ss $(FLAT_STA) scripts/clock_figures.tcl > $(FLAT_BUILD)/clock_figures_bad.txt 2>&1
	grep -E "^(FAIL|clock figures)" $(FLAT_BUILD)/clock_figures_bad.txt
	@grep -q "^FAIL  stop_pins .* to [0-9.]* at u_stop_5)" $(FLAT_BUILD)/clock_figures_bad.txt
	@grep -q "^PASS  unreached " $(FLAT_BUILD)/clock_figures_bad.txt

# -----------------------------------------------------------------------------
# Stop budgets in their contexts
# -----------------------------------------------------------------------------

FLAT_STOP_BUDGETS ?= signoff/ring_stop.toml
FLAT_STOP_SDC     ?= constraints/ring_stop_func.sdc

# Maximum budgets at SS, minimum ones at FF
budget-contexts: flat-inputs
	@status=0; \
	for corner in ss ff; do \
	    report=$(FLAT_BUILD)/budget_contexts_$$corner.txt; \
	    $(FLAT_ENV) FLAT_STOP_BUDGETS=$(FLAT_STOP_BUDGETS) FLAT_STOP_SDC=$(FLAT_STOP_SDC) \
	        FLAT_MODE=func FLAT_CORNER=$$corner $(FLAT_STA) scripts/budget_contexts.tcl > $$report 2>&1; \
	    grep -E "^(FAIL|budget contexts)" $$report || tail -3 $$report; \
	    grep -q "^budget contexts: [0-9]* passed, 0 failed$$" $$report || status=1; \
	done; \
	exit $$status

# A ring input budget of 50 ps fails at every stop.
budget-contexts-bad: flat-inputs
	@rm -rf $(FLAT_BUILD)/bad/budget && mkdir -p $(FLAT_BUILD)/bad/budget/signoff
	cp $(FLAT_STOP_BUDGETS) $(FLAT_BUILD)/bad/budget/signoff/ring_stop.toml
	patch -p1 -d $(FLAT_BUILD)/bad/budget < tests/cases/budget_impossible.patch
	! $(FLAT_ENV) FLAT_STOP_BUDGETS=$(FLAT_BUILD)/bad/budget/signoff/ring_stop.toml FLAT_STOP_SDC=$(FLAT_STOP_SDC) \
	    FLAT_MODE=func FLAT_CORNER=ss $(FLAT_STA) scripts/budget_contexts.tcl > $(FLAT_BUILD)/budget_contexts_bad.txt 2>&1
	grep -E "^(FAIL|budget contexts)" $(FLAT_BUILD)/budget_contexts_bad.txt
	@for k in 0 1 2 3 4 5 6 7; do \
	    grep -q "^FAIL  u_stop_$$k in  *cw_in_\*, ccw_in_\*: .*, budget 50 ps$$" $(FLAT_BUILD)/budget_contexts_bad.txt || exit 1; \
	done
	@grep -q "^PASS  stop_sdc " $(FLAT_BUILD)/budget_contexts_bad.txt
