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
SEEDS   ?= 1 2 3 4 5 6 7 8
LAP_SEEDS ?= $(shell seq 1 100)

MODELS  = ring_messages rob_pipeline

.PHONY: all murphi figures laps scenarios clean
.SECONDARY:

all: murphi figures laps scenarios

$(BUILD) $(BUILD)/runs:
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

# Uniform returns, both orders, one file per run so that make -j spreads them
RETURNS     = --ready-delay 20 --warmup 2000 --cycles 22000
run_files   = $(foreach depth,$(1),$(foreach order,request random,\
              $(foreach seed,$(2),$(BUILD)/runs/returns_$(depth)_$(order)_$(seed).txt)))
RETURN_RUNS = $(call run_files,1 2 3 4,$(SEEDS))
LAP_RUNS    = $(call run_files,2 3 4,$(LAP_SEEDS))

$(BUILD)/runs/returns_%.txt: ring_model.py | $(BUILD)/runs
	$(PYTHON) ring_model.py --depth $(word 1,$(subst _, ,$*)) \
	  --order $(word 2,$(subst _, ,$*)) --seed $(word 3,$(subst _, ,$*)) \
	  $(RETURNS) > $@.part
	mv $@.part $@

# Uniform returns over SEEDS at EJECT_DEPTH 1 to 4, then every beat ready at
# once in request order: depths 1 to 4, the hot spot at depth 2, and
# injection depths 2 and 3
$(BUILD)/figures.txt: ring_model.py $(RETURN_RUNS) | $(BUILD)
	rm -f $@.part
	$(PYTHON) ring_model.py --summarize $(RETURN_RUNS) >> $@.part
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
	grep -E "^(uniform|depth|inject_depth|pattern|slowest_client_rate|most_laps) " $@

laps: $(BUILD)/laps.txt

# Uniform returns over LAP_SEEDS at EJECT_DEPTH 2 to 4, for the lap bound
$(BUILD)/laps.txt: ring_model.py $(LAP_RUNS) | $(BUILD)
	$(PYTHON) ring_model.py --summarize $(LAP_RUNS) > $@.part
	mv $@.part $@
	cat $@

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
	rm -f $(BUILD)/laps.txt $(BUILD)/laps.txt.part
	rm -rf $(BUILD)/runs
	rm -f $(BUILD)/scenarios.txt $(BUILD)/scenarios.txt.part
