# =============================================================================
# ring_stop_fix.mk : repairs of the routed stop with its wires kept
# =============================================================================

# Included by the top-level Makefile after ring_stop_backend.mk, whose
# variables and stage macro it uses. The stage repairs the threshold-swapped
# stop (6_eco) on its extracted wires and routes only the nets that changed,
# with every other wire held (flow/held_route.py, flow/splice_wires.py). It
# keeps the swapped database when the router leaves markers or the result is
# worse. It is not part of the chain to the finish: on run 36's stop the
# router left 678 markers after 30 iterations (16,915 after the first) on
# the 1,877 nets around 189 changed cells (run 42).

.PHONY: stop-fix
stop-fix: $(STOP_BUILD)/6_fix.odb

$(STOP_BUILD)/stamps/fix: FORCE
	@scripts/content_stamp.sh $@ flow/stop_fix.tcl flow/held_passes.tcl flow/held_route.py \
	    flow/splice_wires.py flow/ring_stop_fix.mk $(STOP_SDC) $(BACKEND_COMMON)

$(STOP_BUILD)/6_fix.odb: $(STOP_BUILD)/6_eco.odb $(STOP_BUILD)/stamps/fix
	$(call backend_stage,flow/stop_fix.tcl,6_fix)

# Supply straps added where the static drop is highest, also outside the
# chain: the flow's power at TT puts the worst drop in the reorder buffer
# (0.54% at x = 36 um), where sign-off's workload reads the ring slot near
# the east edge (0.558% at x = 178 um, run 36) and the flow reads 0.22%
# (run 43).
.PHONY: stop-straps
stop-straps: $(STOP_BUILD)/6_straps.odb

$(STOP_BUILD)/stamps/straps: FORCE
	@scripts/content_stamp.sh $@ flow/stop_straps.tcl flow/add_straps.py flow/held_passes.tcl \
	    flow/held_route.py flow/splice_wires.py flow/ring_stop_fix.mk $(STOP_SDC) $(BACKEND_COMMON)

$(STOP_BUILD)/6_straps.odb: $(STOP_BUILD)/6_eco.odb $(STOP_BUILD)/stamps/straps
	$(call backend_stage,flow/stop_straps.tcl,6_straps)
