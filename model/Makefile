# =============================================================================
# Makefile : Murphi checks and Python figures of the ring fabric
# =============================================================================

BUILD   ?= ../build/model
RUMUR   ?= rumur
CC      ?= gcc
CFLAGS  ?= -O2 -mcx16
THREADS ?= 2
PYTHON  ?= python3
CYCLES  ?= 20000
SEED    ?= 1

MODELS  = ring_messages rob_pipeline

.PHONY: all murphi figures scenarios clean
.SECONDARY:

all: murphi figures scenarios

$(BUILD):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Murphi models
# -----------------------------------------------------------------------------

murphi: $(MODELS:%=$(BUILD)/%.pass)

$(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run over five minutes counts as a failure. The log is kept either way.
$(BUILD)/%.pass: $(BUILD)/%.verifier
	rm -f $@
	start=$$(date +%s); \
	timeout 300 $< > $(BUILD)/$*.log 2>&1; \
	status=$$?; \
	echo "$* finished in $$(( $$(date +%s) - start )) s with exit status $$status"; \
	test $$status -eq 0
	grep -h "No error found" $(BUILD)/$*.log
	grep -h "states, " $(BUILD)/$*.log
	touch $@

# -----------------------------------------------------------------------------
# Python figures and directed scenarios
# -----------------------------------------------------------------------------

figures: $(BUILD)/figures.txt

# EJECT_DEPTH 1 to 4 at the default injection depth, the hot spot at depth
# 2, and injection depths 2 and 3 for comparison
$(BUILD)/figures.txt: ring_model.py | $(BUILD)
	rm -f $@.part
	for depth in 1 2 3 4; do \
	  $(PYTHON) ring_model.py --depth $$depth --cycles $(CYCLES) \
	    --pattern uniform --seed $(SEED) >> $@.part || exit 1; \
	done
	$(PYTHON) ring_model.py --depth 2 --cycles $(CYCLES) \
	  --pattern hotspot --seed $(SEED) >> $@.part
	for inject in 2 3; do \
	  for depth in 1 2 3 4; do \
	    $(PYTHON) ring_model.py --depth $$depth --inject-depth $$inject \
	      --cycles $(CYCLES) --pattern uniform --seed $(SEED) >> $@.part \
	      || exit 1; \
	  done; \
	done
	mv $@.part $@
	grep -E "^(depth|inject_depth|pattern|slowest_client_rate|most_laps) " $@

scenarios: $(BUILD)/scenarios.txt

$(BUILD)/scenarios.txt: ring_model.py | $(BUILD)
	rm -f $@.part
	for name in lap starve drain hotspots bypass_ccw bypass_cw; do \
	  $(PYTHON) ring_model.py --scenario $$name >> $@.part || exit 1; \
	done
	mv $@.part $@
	grep -E "^(scenario|most_laps|expect)" $@

clean:
	rm -f $(MODELS:%=$(BUILD)/%.c) $(MODELS:%=$(BUILD)/%.verifier)
	rm -f $(MODELS:%=$(BUILD)/%.log) $(MODELS:%=$(BUILD)/%.pass)
	rm -f $(BUILD)/figures.txt $(BUILD)/figures.txt.part
	rm -f $(BUILD)/scenarios.txt $(BUILD)/scenarios.txt.part
