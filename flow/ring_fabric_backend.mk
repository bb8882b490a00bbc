# =============================================================================
# ring_fabric_backend.mk : ring_fabric from placement to GDS
# =============================================================================

# Included by ring_fabric.mk and run from the project root. As there, each
# stage's stamp changes only when the content of its inputs does.

FLOW_HOME       ?= /opt/orfs/flow
TOP_LIB_TT      ?= $(TOP_ABSTRACT)/ring_stop_TT.lib
TOP_LIB_FF      ?= $(TOP_ABSTRACT)/ring_stop_FF.lib
TOP_SHIFT_SDC   ?= constraints/ring_fabric_shift.sdc
TOP_STOP_GDS    ?= $(wildcard build/ring_stop/final.gds)

TOP_BACKEND_OPENROAD = TOP_BUILD=$(TOP_BUILD) TOP_REPORTS=$(TOP_REPORTS) TOP_SDC=$(TOP_SDC) VIEW_OCV=$(VIEW_OCV) \
                       TOP_SHIFT_SDC=$(TOP_SHIFT_SDC) STOP_VIEWS=$(TOP_ABSTRACT)/ring_stop_@.lib \
                       STOP_LEF=$(STOP_LEF) \
                       THREADS=$(TOP_THREADS) QT_QPA_PLATFORM=offscreen \
                       openroad -threads $(TOP_THREADS) -exit -no_init

TOP_BACKEND_COMMON := flow/common.tcl flow/top_common.tcl flow/ring_fabric_backend.mk \
                      $(TOP_SDC) $(TOP_SHIFT_SDC) $(STOP_LIB_SS) $(TOP_LIB_FF) \
                      $(TOP_ABSTRACT)/ring_stop_SS.latency $(TOP_ABSTRACT)/ring_stop_FF.latency

# Kit files of the GDS
TOP_ASAP7   := $(FLOW_HOME)/platforms/asap7
TOP_LEFS    := $(TOP_ASAP7)/lef/asap7_tech_1x_201209.lef \
               $(TOP_ASAP7)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
               $(TOP_ASAP7)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $(TOP_ASAP7)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(STOP_LEF)
TOP_GDS_IN  := $(TOP_ASAP7)/gds/asap7sc7p5t_28_L_220121a.gds \
               $(TOP_ASAP7)/gds/asap7sc7p5t_28_R_220121a.gds \
               $(TOP_ASAP7)/gds/asap7sc7p5t_28_SL_220121a.gds \
               $(TOP_STOP_GDS)

.PHONY: top-cts top-route top-reroute top-final top-gds

top-cts:   $(TOP_BUILD)/5_cts.odb
top-route: $(TOP_BUILD)/6_route.odb
top-reroute: $(TOP_BUILD)/6_reroute.odb
top-final: $(TOP_BUILD)/7_final.odb
top-gds:   $(TOP_BUILD)/final.gds

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------

$(TOP_BUILD)/stamps/cts: FORCE
	@scripts/content_stamp.sh $@ flow/top_cts.tcl flow/clock_first_route.tcl $(TOP_BACKEND_COMMON)

$(TOP_BUILD)/stamps/route: FORCE
	@scripts/content_stamp.sh $@ --value=VIEW_OCV=$(VIEW_OCV) flow/top_route.tcl flow/clock_first_route.tcl flow/held_passes.tcl flow/held_route.py \
	    flow/splice_wires.py $(TOP_BACKEND_COMMON)

$(TOP_BUILD)/stamps/reroute: FORCE
	@scripts/content_stamp.sh $@ --value=VIEW_OCV=$(VIEW_OCV) flow/top_reroute.tcl flow/top_retrim.tcl $(TOP_BACKEND_COMMON)

$(TOP_BUILD)/stamps/final: FORCE
	@scripts/content_stamp.sh $@ flow/top_finish.tcl $(TOP_BACKEND_COMMON)

$(TOP_BUILD)/stamps/gds: FORCE
	@scripts/content_stamp.sh $@ flow/ring_fabric_backend.mk $(TOP_STOP_GDS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

# Each stage appends its run time to backend_times.txt.
define top_stage
	@mkdir -p $(TOP_LOGS)
	@start=$$(date +%s); \
	$(TOP_BACKEND_OPENROAD) $(1) > $(TOP_LOGS)/$(2).log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/$(2).log; exit 1; }; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(TOP_LOGS)/backend_times.txt
endef

$(TOP_BUILD)/5_cts.odb: $(TOP_BUILD)/4_place.odb $(TOP_BUILD)/stamps/cts
	$(call top_stage,flow/top_cts.tcl,5_cts)

$(TOP_BUILD)/6_route.odb: $(TOP_BUILD)/5_cts.odb $(TOP_BUILD)/stamps/route
	$(call top_stage,flow/top_route.tcl,6_route)

# Hold of the routed top on its extracted wires (flow/top_reroute.tcl), on
# eight threads
$(TOP_BUILD)/6_reroute.odb: private TOP_THREADS = 8
$(TOP_BUILD)/6_reroute.odb: $(TOP_BUILD)/6_route.odb $(TOP_BUILD)/stamps/reroute
	$(call top_stage,flow/top_reroute.tcl,6_reroute)

$(TOP_BUILD)/7_final.odb: $(TOP_BUILD)/6_reroute.odb $(TOP_BUILD)/stamps/final
	$(call top_stage,flow/top_finish.tcl,7_final)

# The technology file carries the platform's LEF and DEF layer map and lists
# the LEFs relative to the DEF's folder, as KLayout reads them from there.
# Cells are instances of the kit's GDS and each stop an instance of the
# stop's GDS, whose SRAMs have no layout in the kit and stay empty. Until the
# stop has a GDS, the stops stay empty too.
TOP_GDS_EMPTY := fakeram7_.*$(if $(TOP_STOP_GDS),,|ring_stop)

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/7_final.odb $(TOP_BUILD)/stamps/gds
	@mkdir -p $(TOP_LOGS)
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(TOP_ASAP7)/KLayout/asap7.lyt --output $(TOP_BUILD)/ring_fabric.lyt \
	    --lef-files $(TOP_LEFS) --reference-dir $(TOP_BUILD)
	GDS_ALLOW_EMPTY='$(TOP_GDS_EMPTY)' klayout -zz -rd design_name=ring_fabric \
	    -rd in_def=$(TOP_BUILD)/7_final.def -rd in_files="$(TOP_GDS_IN)" \
	    -rd seal_file= -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/ring_fabric.lyt \
	    -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py > $(TOP_LOGS)/8_gds.log 2>&1 \
	    || { tail -20 $(TOP_LOGS)/8_gds.log; exit 1; }
