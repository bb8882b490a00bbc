# =============================================================================
# handoff.mk : hand-off views of both levels and their manifest
# =============================================================================

# Included by the top-level Makefile after the flow fragments and run from
# the project root.

HANDOFF_DIR      ?= $(BUILD)/handoff
HANDOFF_SDC_DIR  ?= $(HANDOFF_DIR)
HANDOFF_LOGS     := $(HANDOFF_DIR)/logs
HANDOFF_PYTHON   ?= $(or $(PYTHON_EXE),python3)
HANDOFF_BAD_DIR  ?= $(BUILD)/handoff_bad

HANDOFF_STOP_DB  := $(STOP_BUILD)/7_final.odb
HANDOFF_TOP_DB   := $(TOP_BUILD)/7_final.odb
HANDOFF_STOP_LEF ?= $(BACKEND_VIEWS)/ring_stop.lef
HANDOFF_TOP_V    ?= $(TOP_BUILD)/7_final.v

# Two openroad runs at a time, one thread each
HANDOFF_JOBS     := 2
HANDOFF_OPENROAD := THREADS=1 openroad -threads 1 -exit -no_init

.PHONY: handoff handoff-inputs handoff-sdc handoff-manifest handoff-bad

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

# Only missing inputs are built, each through its normal target, and a final
# database that exists is kept as it is (make -o), so that a newer earlier
# stage never starts the chain again. The top is built in a make of its own
# after the stop, because its rules pick the stop's database and GDS by
# wildcard when they are read.
HANDOFF_STOP_NEEDS := $(HANDOFF_STOP_DB) $(STOP_BUILD)/final.gds $(STOP_VIEW_FILES)
HANDOFF_TOP_NEEDS  := $(HANDOFF_TOP_DB) $(TOP_BUILD)/final.gds \
                      $(foreach corner,SS TT FF,$(TOP_ABSTRACT)/ring_stop_$(corner).lib)

define handoff_build_missing
	+@missing=""; \
	for file in $(1); do [ -s $$file ] || missing="$$missing $$file"; done; \
	keep=""; \
	for file in $(HANDOFF_STOP_DB) $(HANDOFF_TOP_DB); do [ -s $$file ] && keep="$$keep -o $$file"; done; \
	if [ -n "$$missing" ]; then \
	    echo "handoff: building$$missing"; \
	    $(MAKE) --no-print-directory $$keep $$missing || exit 1; \
	fi
endef

handoff-inputs:
	$(call handoff_build_missing,$(HANDOFF_STOP_NEEDS))
	$(call handoff_build_missing,$(HANDOFF_TOP_NEEDS))

# -----------------------------------------------------------------------------
# Constraints of each mode
# -----------------------------------------------------------------------------

HANDOFF_SDCS := $(foreach level,ring_stop ring_fabric,$(foreach mode,func shift,$(HANDOFF_DIR)/$(level)_$(mode).sdc))

handoff-sdc: $(HANDOFF_SDCS)

# The copy is written in one openroad run and read alone in a second one.
$(HANDOFF_DIR)/ring_stop_%.sdc: constraints/ring_stop_%.sdc scripts/handoff_sdc.tcl FORCE
	@mkdir -p $(HANDOFF_LOGS)
	@: > $(HANDOFF_LOGS)/sdc_ring_stop_$*.log
	@echo "handoff: $(@F) from $<"
	@for step in write check; do \
	    HANDOFF_STEP=$$step HANDOFF_DB=$(HANDOFF_STOP_DB) HANDOFF_SPEF=$(BACKEND_VIEWS)/ring_stop.spef \
	    HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl >> $(HANDOFF_LOGS)/sdc_ring_stop_$*.log 2>&1 \
	        || { tail -20 $(HANDOFF_LOGS)/sdc_ring_stop_$*.log; echo "handoff: view ring_stop sdc $* cannot be written"; exit 1; }; \
	done

$(HANDOFF_DIR)/ring_fabric_%.sdc: constraints/ring_fabric_%.sdc scripts/handoff_sdc.tcl FORCE
	@mkdir -p $(HANDOFF_LOGS)
	@: > $(HANDOFF_LOGS)/sdc_ring_fabric_$*.log
	@echo "handoff: $(@F) from $<"
	@for step in write check; do \
	    HANDOFF_STEP=$$step HANDOFF_DB=$(HANDOFF_TOP_DB) HANDOFF_SPEF=$(TOP_BUILD)/7_final.spef \
	    HANDOFF_MACRO_LIB=$(TOP_ABSTRACT)/ring_stop_@.lib HANDOFF_SDC=$< HANDOFF_OUT=$@ \
	    $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl >> $(HANDOFF_LOGS)/sdc_ring_fabric_$*.log 2>&1 \
	        || { tail -20 $(HANDOFF_LOGS)/sdc_ring_fabric_$*.log; echo "handoff: view ring_fabric sdc $* cannot be written"; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Views and manifest
# -----------------------------------------------------------------------------

# level, kind, corner or mode, source, name in the hand-off, database, log
handoff_view = --view $(1) $(2) $(3) $(4) $(5) $(6) $(7)

HANDOFF_VIEWS = \
    $(call handoff_view,ring_stop,gds,-,$(STOP_BUILD)/final.gds,ring_stop.gds,$(HANDOFF_STOP_DB),$(BACKEND_LOGS)/8_gds.log) \
    $(call handoff_view,ring_stop,lef,-,$(HANDOFF_STOP_LEF),ring_stop.lef,$(HANDOFF_STOP_DB),$(BACKEND_LOGS)/9_views_ss.log) \
    $(call handoff_view,ring_stop,lib,SS,$(BACKEND_VIEWS)/ring_stop_SS.lib,ring_stop_SS.lib,$(HANDOFF_STOP_DB),$(BACKEND_LOGS)/9_views_ss.log) \
    $(call handoff_view,ring_stop,lib,TT,$(BACKEND_VIEWS)/ring_stop_TT.lib,ring_stop_TT.lib,$(HANDOFF_STOP_DB),$(BACKEND_LOGS)/9_views_tt.log) \
    $(call handoff_view,ring_stop,lib,FF,$(BACKEND_VIEWS)/ring_stop_FF.lib,ring_stop_FF.lib,$(HANDOFF_STOP_DB),$(BACKEND_LOGS)/9_views_ff.log) \
    $(call handoff_view,ring_stop,netlist,-,$(BACKEND_VIEWS)/ring_stop.v,ring_stop.v,$(HANDOFF_STOP_DB),$(BACKEND_LOGS)/9_views_ss.log) \
    $(call handoff_view,ring_stop,spef,nominal,$(BACKEND_VIEWS)/ring_stop.spef,ring_stop.spef,$(HANDOFF_STOP_DB),$(BACKEND_LOGS)/7_final.log) \
    $(foreach mode,func shift,$(call handoff_view,ring_stop,sdc,$(mode),$(HANDOFF_SDC_DIR)/ring_stop_$(mode).sdc,ring_stop_$(mode).sdc,$(HANDOFF_STOP_DB),$(HANDOFF_LOGS)/sdc_ring_stop_$(mode).log)) \
    $(call handoff_view,ring_fabric,gds,-,$(TOP_BUILD)/final.gds,ring_fabric.gds,$(HANDOFF_TOP_DB),$(TOP_LOGS)/8_gds.log) \
    $(call handoff_view,ring_fabric,netlist,-,$(HANDOFF_TOP_V),ring_fabric.v,$(HANDOFF_TOP_DB),$(TOP_LOGS)/7_final.log) \
    $(call handoff_view,ring_fabric,spef,nominal,$(TOP_BUILD)/7_final.spef,ring_fabric.spef,$(HANDOFF_TOP_DB),$(TOP_LOGS)/7_final.log) \
    $(foreach mode,func shift,$(call handoff_view,ring_fabric,sdc,$(mode),$(HANDOFF_SDC_DIR)/ring_fabric_$(mode).sdc,ring_fabric_$(mode).sdc,$(HANDOFF_TOP_DB),$(HANDOFF_LOGS)/sdc_ring_fabric_$(mode).log))

# The stop's LEF and Liberty must be the ones the top was built with, and
# the top's GDS must carry the stop's layout, not an empty abstract.
HANDOFF_CHECKS = \
    --rules $(ASAP7_DIR)/rcx_patterns.rules \
    --merged $(TOP_BUILD)/final.gds ring_stop $(STOP_BUILD)/final.gds \
    --same $(HANDOFF_STOP_LEF) $(TOP_ABSTRACT)/ring_stop.lef \
    $(foreach corner,SS TT FF,--same $(BACKEND_VIEWS)/ring_stop_$(corner).lib $(TOP_ABSTRACT)/ring_stop_$(corner).lib)

handoff-manifest:
	@$(HANDOFF_PYTHON) scripts/handoff_manifest.py --out $(HANDOFF_DIR) $(HANDOFF_VIEWS) $(HANDOFF_CHECKS)

handoff:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory handoff-inputs && \
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-sdc && \
	$(MAKE) --no-print-directory handoff-manifest && \
	echo "handoff: $$(( $$(date +%s) - start )) s"

# -----------------------------------------------------------------------------
# Bad input
# -----------------------------------------------------------------------------

# The manifest step must fail, naming the view, once with an empty stop LEF
# and once with the top's netlist missing. The constraints are taken from
# the hand-off folder, where handoff-sdc writes them if they are missing.
handoff-bad:
	@test -s $(HANDOFF_DIR)/ring_fabric_shift.sdc || $(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-sdc
	@mkdir -p $(HANDOFF_BAD_DIR)/empty
	@: > $(HANDOFF_BAD_DIR)/empty/ring_stop.lef
	! $(MAKE) --no-print-directory handoff-manifest HANDOFF_DIR=$(HANDOFF_BAD_DIR)/lef HANDOFF_SDC_DIR=$(HANDOFF_DIR) \
	    HANDOFF_STOP_LEF=$(HANDOFF_BAD_DIR)/empty/ring_stop.lef > $(HANDOFF_BAD_DIR)/lef.log 2>&1
	grep "^handoff:" $(HANDOFF_BAD_DIR)/lef.log
	@grep -q "view ring_stop lef -: .* is empty" $(HANDOFF_BAD_DIR)/lef.log
	@test ! -e $(HANDOFF_BAD_DIR)/lef/MANIFEST.csv
	! $(MAKE) --no-print-directory handoff-manifest HANDOFF_DIR=$(HANDOFF_BAD_DIR)/netlist HANDOFF_SDC_DIR=$(HANDOFF_DIR) \
	    HANDOFF_TOP_V=$(HANDOFF_BAD_DIR)/empty/ring_fabric.v > $(HANDOFF_BAD_DIR)/netlist.log 2>&1
	grep "^handoff:" $(HANDOFF_BAD_DIR)/netlist.log
	@grep -q "view ring_fabric netlist -: .* is missing" $(HANDOFF_BAD_DIR)/netlist.log
	@test ! -e $(HANDOFF_BAD_DIR)/netlist/MANIFEST.csv
	@echo "handoff-bad: both bad inputs failed the manifest step, naming the view"
