# =============================================================================
# ring_stop.mk : make rules for the ring stop partition
# =============================================================================

# Included by the top-level Makefile and run from the project root. Each
# stage's stamp holds the hash of its scripts and sources, and changes only
# when their content does.

STOP_BUILD   ?= build/ring_stop
STOP_THREADS ?= 4
STOP_SDC     ?= constraints/ring_stop_func.sdc
STOP_KEEP    ?= ring_slot stop_injector eject_queue bank_arbiter reorder_buffer stop_drain

# RTL file list of the design description
ifndef STOP_RTL
STOP_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/ring_stop.json"))["files"]))')
endif

STOP_OPENROAD = STOP_BUILD=$(STOP_BUILD) STOP_SDC=$(STOP_SDC) THREADS=$(STOP_THREADS) \
                openroad -threads $(STOP_THREADS) -exit -no_init

STOP_COMMON := flow/common.tcl flow/ring_stop.mk

.PHONY: stop-synth stop-floorplan stop-pdn stop-place FORCE
FORCE:

stop-synth:     $(STOP_BUILD)/1_synth.v
stop-floorplan: $(STOP_BUILD)/2_floorplan.odb
stop-pdn:       $(STOP_BUILD)/3_pdn.odb
stop-place:     $(STOP_BUILD)/4_place.odb

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------

$(STOP_BUILD)/stamps/synth: FORCE
	@scripts/content_stamp.sh $@ $(STOP_RTL) flow/synth.tcl $(STOP_COMMON)

$(STOP_BUILD)/stamps/floorplan: FORCE
	@scripts/content_stamp.sh $@ flow/stop_floorplan.tcl flow/scan_swap.tcl $(STOP_COMMON)

$(STOP_BUILD)/stamps/pdn: FORCE
	@scripts/content_stamp.sh $@ flow/stop_pdn.tcl $(STOP_COMMON)

$(STOP_BUILD)/stamps/place: FORCE
	@scripts/content_stamp.sh $@ flow/stop_place.tcl flow/scan_stitch.tcl flow/stop_picture.py \
	    $(STOP_SDC) $(STOP_COMMON)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

$(STOP_BUILD)/1_synth.v: $(STOP_BUILD)/stamps/synth
	@test -n "$(STOP_RTL)" || (echo "designs/ring_stop.json lists no RTL files"; exit 1)
	@mkdir -p $(STOP_BUILD)/logs $(STOP_BUILD)/reports
	SYNTH_TOP=ring_stop SYNTH_FILES="$(STOP_RTL)" SYNTH_KEEP="$(STOP_KEEP)" \
	SYNTH_NETLIST=$@ SYNTH_REPORTS=$(STOP_BUILD)/reports \
	yosys -q -l $(STOP_BUILD)/logs/1_synth.log -c flow/synth.tcl

$(STOP_BUILD)/2_floorplan.odb: $(STOP_BUILD)/1_synth.v $(STOP_BUILD)/stamps/floorplan
	@mkdir -p $(STOP_BUILD)/logs
	$(STOP_OPENROAD) flow/stop_floorplan.tcl > $(STOP_BUILD)/logs/2_floorplan.log 2>&1 \
	    || (tail -20 $(STOP_BUILD)/logs/2_floorplan.log; exit 1)

$(STOP_BUILD)/3_pdn.odb: $(STOP_BUILD)/2_floorplan.odb $(STOP_BUILD)/stamps/pdn
	$(STOP_OPENROAD) flow/stop_pdn.tcl > $(STOP_BUILD)/logs/3_pdn.log 2>&1 \
	    || (tail -20 $(STOP_BUILD)/logs/3_pdn.log; exit 1)

$(STOP_BUILD)/4_place.odb: $(STOP_BUILD)/3_pdn.odb $(STOP_BUILD)/stamps/place
	$(STOP_OPENROAD) flow/stop_place.tcl > $(STOP_BUILD)/logs/4_place.log 2>&1 \
	    || (tail -20 $(STOP_BUILD)/logs/4_place.log; exit 1)
	klayout -zz -rd def=$(STOP_BUILD)/4_place.def -rd image=$(STOP_BUILD)/reports/4_place.png \
	    -r flow/stop_picture.py > $(STOP_BUILD)/logs/4_place_picture.log 2>&1
