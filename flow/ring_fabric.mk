# =============================================================================
# ring_fabric.mk : make rules for the ring_fabric top level
# =============================================================================

# Included by the top-level Makefile and run from the project root. Each
# stage's stamp holds the hash of its scripts and sources, and changes only
# when their content does.

TOP_BUILD    ?= build/ring_fabric
TOP_THREADS  := 6
TOP_SDC      ?= constraints/ring_fabric_func.sdc
TOP_REPORTS  ?= $(TOP_BUILD)/reports
TOP_LOGS     ?= $(TOP_BUILD)/logs

TOP_RTL ?= rtl/sync_2ff.sv rtl/age_timebase.sv rtl/inject_pause.sv \
           rtl/clear_handshake.sv rtl/apb_regs.sv rtl/turnaround.sv \
           rtl/ring_fabric.sv

# Stop views, written from the routed stop database once it exists and from
# the placed one until then
STOP_SOURCE  ?= $(firstword $(wildcard build/ring_stop/7_final.odb) build/ring_stop/4_place.odb)
STOP_SPEF    ?= $(if $(findstring 7_final,$(STOP_SOURCE)),$(STOP_SOURCE:.odb=.spef))
TOP_ABSTRACT ?= $(TOP_BUILD)/abstract
STOP_LEF     ?= $(TOP_ABSTRACT)/ring_stop.lef
STOP_LIB_SS  ?= $(TOP_ABSTRACT)/ring_stop_SS.lib

TOP_OPENROAD = TOP_NETLIST=$(TOP_BUILD)/1_synth.v \
               TOP_FLOORPLAN_DB=$(TOP_BUILD)/2_floorplan.odb \
               TOP_PDN_DB=$(TOP_BUILD)/3_pdn.odb \
               TOP_PLACE_DB=$(TOP_BUILD)/4_place.odb \
               TOP_POWER_SOURCES=$(TOP_REPORTS)/power_sources.toml \
               TOP_REPORTS=$(TOP_REPORTS) TOP_SDC=$(TOP_SDC) \
               STOP_LEF=$(STOP_LEF) STOP_LIB_SS=$(STOP_LIB_SS) \
               THREADS=$(TOP_THREADS) QT_QPA_PLATFORM=offscreen \
               openroad -threads $(TOP_THREADS) -exit -no_init

TOP_COMMON := flow/common.tcl flow/ring_fabric.mk

# VIEW_OCV = 1 writes the stop's own derates into the checks of its timing
# views (flow/view_ocv.tcl) and has the top choose its stop-pin delay cells
# by trial (pad_stop_inputs_trial), so that the top's flow and sign-off judge
# a stop input as flat timing does. With VIEW_OCV = 0 the top reads those
# checks without the stop's derates, and its hold repair sees setup slack at
# the stop inputs that flat timing does not.
VIEW_OCV ?= 1

.PHONY: top-synth top-floorplan top-pdn top-place stop-abstract FORCE
FORCE:

top-synth:     $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn:       $(TOP_BUILD)/3_pdn.odb
top-place:     $(TOP_BUILD)/4_place.odb
stop-abstract: $(STOP_LEF) $(STOP_LIB_SS)

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------

$(TOP_BUILD)/stamps/synth: FORCE
	@scripts/content_stamp.sh $@ $(TOP_RTL) $(STOP_RTL) flow/synth.tcl $(TOP_COMMON)

$(TOP_BUILD)/stamps/floorplan: FORCE
	@scripts/content_stamp.sh $@ flow/top_floorplan.tcl flow/top_align.tcl $(STOP_LEF) $(TOP_COMMON)

$(TOP_BUILD)/stamps/pdn: FORCE
	@scripts/content_stamp.sh $@ flow/top_pdn.tcl $(TOP_COMMON)

$(TOP_BUILD)/stamps/place: FORCE
	@scripts/content_stamp.sh $@ flow/top_place.tcl flow/top_scan_swap.tcl flow/top_scan_stitch.tcl \
	    flow/top_common.tcl $(TOP_SDC) $(STOP_LIB_SS) $(TOP_ABSTRACT)/ring_stop_SS.latency $(TOP_COMMON)

$(TOP_BUILD)/stamps/abstract: FORCE
	@scripts/content_stamp.sh $@ --value=VIEW_OCV=$(VIEW_OCV) flow/stop_abstract.tcl flow/view_ocv.tcl $(STOP_SOURCE) $(STOP_SPEF) $(TOP_COMMON)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# The stop is read for its ports only. Yosys writes the stop's default
# parameters on each black-box instance, which the netlist readers of
# OpenROAD and OpenSTA reject, so that override is removed again.
$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_LOGS) $(TOP_REPORTS)
	SYNTH_TOP=ring_fabric SYNTH_FILES="$(STOP_RTL) $(TOP_RTL)" SYNTH_BLACKBOXES=ring_stop \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(TOP_REPORTS) \
	yosys -q -l $(TOP_LOGS)/1_synth.log -c flow/synth.tcl
	perl -0pi -e 's/\bring_stop\s+#\((?:\s*\.\w+\([^()]*\)\s*,?)*\s*\)/ring_stop/g' $@

# The stops are then moved onto the top's routing tracks.
$(TOP_BUILD)/2_floorplan.odb: $(TOP_BUILD)/1_synth.v $(STOP_LEF) $(TOP_BUILD)/stamps/floorplan
	@mkdir -p $(TOP_LOGS)
	$(TOP_OPENROAD) flow/top_floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 \
	    || (tail -20 $(TOP_LOGS)/2_floorplan.log; exit 1)
	$(TOP_OPENROAD) flow/top_align.tcl > $(TOP_LOGS)/2_align.log 2>&1 \
	    || (tail -20 $(TOP_LOGS)/2_align.log; exit 1)

$(TOP_BUILD)/3_pdn.odb: $(TOP_BUILD)/2_floorplan.odb $(TOP_BUILD)/stamps/pdn
	$(TOP_OPENROAD) flow/top_pdn.tcl > $(TOP_LOGS)/3_pdn.log 2>&1 \
	    || (tail -20 $(TOP_LOGS)/3_pdn.log; exit 1)

$(TOP_BUILD)/4_place.odb: $(TOP_BUILD)/3_pdn.odb $(STOP_LIB_SS) $(TOP_BUILD)/stamps/place
	$(TOP_OPENROAD) flow/top_place.tcl > $(TOP_LOGS)/4_place.log 2>&1 \
	    || (tail -20 $(TOP_LOGS)/4_place.log; exit 1)

# One openroad session for each corner, so that each view keeps its own
# clock-to-output.
$(TOP_ABSTRACT)/ring_stop.lef $(TOP_ABSTRACT)/ring_stop_SS.lib $(TOP_ABSTRACT)/ring_stop_TT.lib $(TOP_ABSTRACT)/ring_stop_FF.lib \
$(TOP_ABSTRACT)/ring_stop_SS.latency $(TOP_ABSTRACT)/ring_stop_FF.latency &: $(STOP_SOURCE) $(TOP_BUILD)/stamps/abstract
	@mkdir -p $(TOP_LOGS) $(TOP_ABSTRACT)
	for corner in ss tt ff; do \
	    STOP_SOURCE=$(STOP_SOURCE) STOP_SPEF=$(STOP_SPEF) TOP_ABSTRACT=$(TOP_ABSTRACT) ABSTRACT_CORNER=$$corner VIEW_OCV=$(VIEW_OCV) \
	    openroad -threads $(TOP_THREADS) -exit -no_init flow/stop_abstract.tcl \
	        > $(TOP_LOGS)/stop_abstract_$$corner.log 2>&1 \
	        || { tail -20 $(TOP_LOGS)/stop_abstract_$$corner.log; exit 1; }; \
	done

# -----------------------------------------------------------------------------
# Clock tree to GDS
# -----------------------------------------------------------------------------

include flow/ring_fabric_backend.mk
