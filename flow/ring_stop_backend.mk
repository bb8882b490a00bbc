# =============================================================================
# ring_stop_backend.mk : ring stop from placement to GDS and views
# =============================================================================

# Included by the top-level Makefile after ring_stop.mk and run from the
# project root. As there, each stage's stamp changes only when the content of
# its scripts does.

STOP_BUILD      ?= build/ring_stop
STOP_SDC        ?= constraints/ring_stop_func.sdc
FLOW_HOME       ?= /opt/orfs/flow
# Clock tree and global route run on three threads, as in run 59, so that
# several placements can be judged side by side, the detailed route on
# twelve, as in run 59, and the repair stages after it on eight, as in runs
# 65 to 67. Each count is fixed, so that a run repeats exactly; the counts
# are private to their stages, so that the inputs keep theirs.
BACKEND_THREADS := 3
ROUTE_THREADS   := 12
REPAIR_THREADS  := 8
BACKEND_LOGS    := $(STOP_BUILD)/logs
BACKEND_VIEWS   := $(STOP_BUILD)/views

BACKEND_OPENROAD = STOP_BUILD=$(STOP_BUILD) STOP_SDC=$(STOP_SDC) THREADS=$(BACKEND_THREADS) \
                   openroad -threads $(BACKEND_THREADS) -exit -no_init

BACKEND_COMMON := flow/common.tcl flow/stop_repair.tcl flow/ring_stop_backend.mk
STOP_SHIFT_SDC ?= constraints/ring_stop_shift.sdc

# The stop's own derates in its views' checks (flow/ring_fabric.mk)
VIEW_OCV ?= 1

# Kit files of the GDS
ASAP7_DIR   := $(FLOW_HOME)/platforms/asap7
STOP_LEFS   := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
               $(ASAP7_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(ASAP7_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(ASAP7_DIR)/lef/fakeram7_64x256.lef
STOP_GDS_IN := $(ASAP7_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(ASAP7_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

STOP_VIEW_FILES := $(BACKEND_VIEWS)/ring_stop.lef $(BACKEND_VIEWS)/ring_stop.v \
                   $(BACKEND_VIEWS)/ring_stop.spef $(BACKEND_VIEWS)/ring_stop_SS.lib \
                   $(BACKEND_VIEWS)/ring_stop_TT.lib $(BACKEND_VIEWS)/ring_stop_FF.lib

.PHONY: stop-cts stop-grt stop-route stop-route-clean stop-reroute stop-eco stop-reroute2 stop-eco2 stop-final stop-gds \
        stop-views FORCE
FORCE:

stop-cts:   $(STOP_BUILD)/5_cts.odb
stop-grt:   $(STOP_BUILD)/6_grt.odb
stop-route: $(STOP_BUILD)/6_route.odb
stop-reroute: $(STOP_BUILD)/6_reroute.odb
stop-eco:   $(STOP_BUILD)/6_eco.odb
stop-reroute2: $(STOP_BUILD)/6_reroute2.odb
stop-eco2:  $(STOP_BUILD)/6_eco2.odb
stop-route-clean: $(STOP_BUILD)/6_route_clean1.odb
stop-final: $(STOP_BUILD)/7_final.odb
stop-gds:   $(STOP_BUILD)/final.gds
stop-views: $(STOP_VIEW_FILES)

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------

$(STOP_BUILD)/stamps/cts: FORCE
	@scripts/content_stamp.sh $@ flow/stop_cts.tcl flow/stop_clock.tcl $(STOP_SDC) $(BACKEND_COMMON)

$(STOP_BUILD)/stamps/grt: FORCE
	@scripts/content_stamp.sh $@ flow/stop_grt.tcl flow/clock_first_route.tcl $(STOP_SDC) $(BACKEND_COMMON)

$(STOP_BUILD)/stamps/route: FORCE
	@scripts/content_stamp.sh $@ flow/stop_route.tcl flow/route_clean.tcl $(BACKEND_COMMON)

$(STOP_BUILD)/stamps/reroute: FORCE
	@scripts/content_stamp.sh $@ flow/stop_reroute.tcl $(STOP_SDC) $(BACKEND_COMMON)

$(STOP_BUILD)/stamps/eco: FORCE
	@scripts/content_stamp.sh $@ flow/stop_eco.tcl $(STOP_SDC) $(BACKEND_COMMON)

$(STOP_BUILD)/stamps/reroute2: FORCE
	@scripts/content_stamp.sh $@ flow/stop_reroute.tcl $(STOP_SDC) $(STOP_SHIFT_SDC) $(BACKEND_COMMON)

$(STOP_BUILD)/stamps/eco2: FORCE
	@scripts/content_stamp.sh $@ flow/stop_eco.tcl $(STOP_SDC) $(BACKEND_COMMON)

$(STOP_BUILD)/stamps/final: FORCE
	@scripts/content_stamp.sh $@ flow/stop_finish.tcl $(STOP_SDC) $(BACKEND_COMMON)

$(STOP_BUILD)/stamps/gds: FORCE
	@scripts/content_stamp.sh $@ flow/stop_layout_picture.py flow/ring_stop_backend.mk

$(STOP_BUILD)/stamps/views: FORCE
	@scripts/content_stamp.sh $@ --value=VIEW_OCV=$(VIEW_OCV) flow/stop_views.tcl flow/view_ocv.tcl $(BACKEND_COMMON)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Each stage appends its run time to backend_times.txt.
define backend_stage
	@mkdir -p $(BACKEND_LOGS)
	@start=$$(date +%s); \
	$(BACKEND_OPENROAD) $(1) > $(BACKEND_LOGS)/$(2).log 2>&1 \
	    || { tail -20 $(BACKEND_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BACKEND_LOGS)/backend_times.txt
endef

# One pass on the router's markers: database in, report in, database out,
# report out, log name.
define route_clean
	@start=$$(date +%s); \
	ROUTE_IN=$(STOP_BUILD)/$(1) ROUTE_DRC_IN=$(STOP_BUILD)/reports/$(2) \
	ROUTE_OUT=$(STOP_BUILD)/$(3) ROUTE_DRC_OUT=$(STOP_BUILD)/reports/$(4) \
	$(BACKEND_OPENROAD) flow/route_clean.tcl > $(BACKEND_LOGS)/$(5).log 2>&1 \
	    || { tail -20 $(BACKEND_LOGS)/$(5).log; exit 1; }; \
	grep '^route_clean:' $(BACKEND_LOGS)/$(5).log; \
	echo "$(5) $$(( $$(date +%s) - start )) s" >> $(BACKEND_LOGS)/backend_times.txt
endef

$(STOP_BUILD)/5_cts.odb: $(STOP_BUILD)/4_place.odb $(STOP_BUILD)/stamps/cts
	$(call backend_stage,flow/stop_cts.tcl,5_cts)

# The detailed route is bounded at 40 iterations. flow/route_clean.tcl, which
# routes the nets of the markers left again in a session of its own, is not
# part of the chain: on runs 27 and 59 its pass stopped with DRT-1231 (a
# scan-enable pin without access point on a net it had not touched). It is
# kept as a target of its own on the bounded route; the repair stage below
# routes the markers' nets in the chain, and retries past DRT-1231.
# Global route and repair on its parasitics, then the detailed route from the
# saved global route in a session of its own.
$(STOP_BUILD)/6_grt.odb: $(STOP_BUILD)/5_cts.odb $(STOP_BUILD)/stamps/grt
	$(call backend_stage,flow/stop_grt.tcl,6_grt)

$(STOP_BUILD)/6_route.odb $(STOP_BUILD)/6_route_clean1.odb: private BACKEND_THREADS = $(ROUTE_THREADS)
$(STOP_BUILD)/6_reroute.odb $(STOP_BUILD)/6_eco.odb $(STOP_BUILD)/6_reroute2.odb $(STOP_BUILD)/6_eco2.odb \
$(STOP_BUILD)/7_final.odb: private BACKEND_THREADS = $(REPAIR_THREADS)

$(STOP_BUILD)/6_route.odb: $(STOP_BUILD)/6_grt.odb $(STOP_BUILD)/stamps/route
	$(call backend_stage,flow/stop_route.tcl,6_route)

$(STOP_BUILD)/6_route_clean1.odb: $(STOP_BUILD)/6_route.odb
	$(call route_clean,6_route.odb,6_route_drc.rpt,6_route_clean1.odb,6_route_drc_clean1.rpt,6_route_clean1)

# The repair stage of the routed stop mends slew, capacitance and hold on
# its extracted wires and routes the changed nets and the nets of the
# router's markers again (flow/stop_reroute.tcl). It keeps the routed
# database when the router leaves markers or the misses grow.
$(STOP_BUILD)/6_reroute.odb: $(STOP_BUILD)/6_route.odb $(STOP_BUILD)/stamps/reroute
	$(call backend_stage,flow/stop_reroute.tcl,6_reroute)

# The ECO stage swaps LVT cells for their SLVT twins, which keep every wire:
# the clock buffers above port registers that lie late against the mean,
# then the cells of failing setup paths. It keeps its input when the result
# is worse.
$(STOP_BUILD)/6_eco.odb: $(STOP_BUILD)/6_reroute.odb $(STOP_BUILD)/stamps/eco
	$(call backend_stage,flow/stop_eco.tcl,6_eco)

# A second round of the repair stage on the ECO's block mends the slews that
# the first round's new wires left (run 66: 2 pins at SS, the input of
# u_reorder/wire11667 at 366 ps, and 10 scan-enable pins of u_ccw_slot at
# FF, up to 338 ps, against 320 ps), and adds no hold margin of its own to a
# block whose hold is met. It also pads the scan_en tree for hold at FF in
# the shift mode, which the functional repair cannot see (5 ps margin). The
# setup that its new wires take is left to a second pass of the ECO stage,
# so it keeps its input only on router markers or more slew or capacitance
# misses: a round kept on setup alone would keep the shift-mode hold miss.
$(STOP_BUILD)/6_reroute2.odb: $(STOP_BUILD)/6_eco.odb $(STOP_BUILD)/stamps/reroute2
	@mkdir -p $(BACKEND_LOGS)
	@start=$$(date +%s); \
	REROUTE_INPUT=$(STOP_BUILD)/6_eco.odb REROUTE_DRC_IN=$(STOP_BUILD)/reports/6_reroute_output_drc.rpt \
	REROUTE_OUTPUT=$@ REROUTE_TAG=6_reroute2 REROUTE_HOLD_MARGIN=0 REROUTE_SLACK_GUARD=0 \
	REROUTE_SCAN_MARGIN=5 REROUTE_SCAN_SDC=$(STOP_SHIFT_SDC) \
	$(BACKEND_OPENROAD) flow/stop_reroute.tcl > $(BACKEND_LOGS)/6_reroute2.log 2>&1 \
	    || { tail -20 $(BACKEND_LOGS)/6_reroute2.log; exit 1; }; \
	echo "6_reroute2 $$(( $$(date +%s) - start )) s" >> $(BACKEND_LOGS)/backend_times.txt

# The second pass of the ECO stage on the second round's routed block
$(STOP_BUILD)/6_eco2.odb: $(STOP_BUILD)/6_reroute2.odb $(STOP_BUILD)/stamps/eco2
	@mkdir -p $(BACKEND_LOGS)
	@start=$$(date +%s); \
	ECO_INPUT=$(STOP_BUILD)/6_reroute2.odb ECO_OUTPUT=$@ ECO_TAG=6_eco2 \
	$(BACKEND_OPENROAD) flow/stop_eco.tcl > $(BACKEND_LOGS)/6_eco2.log 2>&1 \
	    || { tail -20 $(BACKEND_LOGS)/6_eco2.log; exit 1; }; \
	echo "6_eco2 $$(( $$(date +%s) - start )) s" >> $(BACKEND_LOGS)/backend_times.txt

$(STOP_BUILD)/7_final.odb: $(STOP_BUILD)/6_eco2.odb $(STOP_BUILD)/stamps/final
	$(call backend_stage,flow/stop_finish.tcl,7_final)

# The technology file lists the LEFs relative to the DEF's folder, as KLayout
# reads them from there. Cells stay instances of the kit's GDS, and the
# SRAMs, which have no layout in the kit, stay empty. A picture of the signal
# wiring goes to the reports.
$(STOP_BUILD)/final.gds: $(STOP_BUILD)/7_final.odb $(STOP_BUILD)/stamps/gds
	@mkdir -p $(BACKEND_LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(ASAP7_DIR)/KLayout/asap7.lyt --output $(STOP_BUILD)/ring_stop.lyt \
	    --lef-files $(STOP_LEFS) --reference-dir $(STOP_BUILD)
	GDS_ALLOW_EMPTY='fakeram7_.*' klayout -zz -rd design_name=ring_stop \
	    -rd in_def=$(STOP_BUILD)/7_final.def -rd in_files="$(STOP_GDS_IN)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(STOP_BUILD)/ring_stop.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(BACKEND_LOGS)/8_gds.log 2>&1 \
	    || { tail -20 $(BACKEND_LOGS)/8_gds.log; exit 1; }
	klayout -zz -rd def=$(STOP_BUILD)/7_final.def -rd tech=$(STOP_BUILD)/ring_stop.lyt \
	    -rd image=$(STOP_BUILD)/reports/final.png -r flow/stop_layout_picture.py \
	    > $(BACKEND_LOGS)/8_gds_picture.log 2>&1

# One openroad run for each corner, so that each view keeps its own
# clock-to-output. The first also writes the abstract, netlist and SPEF.
$(STOP_VIEW_FILES) &: $(STOP_BUILD)/7_final.odb $(STOP_BUILD)/stamps/views
	@mkdir -p $(BACKEND_LOGS) $(BACKEND_VIEWS)
	for corner in ss tt ff; do \
	    VIEW_CORNER=$$corner VIEW_OCV=$(VIEW_OCV) $(BACKEND_OPENROAD) flow/stop_views.tcl \
	        > $(BACKEND_LOGS)/9_views_$$corner.log 2>&1 \
	        || { tail -20 $(BACKEND_LOGS)/9_views_$$corner.log; exit 1; }; \
	done
