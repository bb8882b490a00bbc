# =============================================================================
# checks.mk : project checks beside sign-off, with their bad inputs
# =============================================================================

# Included by the top-level Makefile and run from the project root. The
# database checks measure the file as it stands and never rebuild it, so
# they can be pointed at any stage (make check-vt CHECK_VT_DB=...). Each
# *-bad target passes only when its check fails on the bad input in the
# expected way.

CHECKS_BUILD   ?= build/checks
CHECKS_THREADS ?= 4
CHECK_STOP_DB  ?= build/ring_stop/4_place.odb
CHECK_SCAN_DB  ?= $(CHECK_STOP_DB)
CHECK_VT_DB    ?= $(CHECK_STOP_DB)
CHECK_HOLD_DB  ?= $(CHECK_STOP_DB)
STOP_CHAINS    ?= 4

CHECK_SCAN_TOP_NETLIST  ?= $(firstword $(wildcard build/ring_fabric/7_final.v) build/ring_fabric/5_cts.odb)
CHECK_SCAN_STOP_NETLIST ?= build/ring_stop/7_final.v
SCAN_TOP_BUILD          ?= $(CHECKS_BUILD)/scan_top
SCAN_TOP_TIME_LIMIT     ?= 1800
TOP_CHAINS              ?= 34

CHECKS_OPENROAD = openroad -threads $(CHECKS_THREADS) -exit -no_init

.PHONY: check-xstate check-xstate-bad check-scan check-scan-bad \
        check-scan-top check-scan-top-bad \
        check-vt check-vt-bad check-hold-area check-hold-area-bad

# -----------------------------------------------------------------------------
# Unknown values on the RTL
# -----------------------------------------------------------------------------

check-xstate:
	@mkdir -p $(CHECKS_BUILD)
	scripts/xstate_sim.sh 2>&1 | tee $(CHECKS_BUILD)/xstate.txt
	@grep -q "^xstate: [0-9]* passed, 0 failed$$" $(CHECKS_BUILD)/xstate.txt

# The drain's output count without its reset must show up on the client ports.
check-xstate-bad:
	@mkdir -p $(CHECKS_BUILD)
	! XSTATE_BUILD=$(CHECKS_BUILD)/xstate_bad scripts/xstate_sim.sh tests/cases/xstate_bug.patch \
	    > $(CHECKS_BUILD)/xstate_bad.txt 2>&1
	grep -E "^(patched|FAIL|xstate)" $(CHECKS_BUILD)/xstate_bad.txt
	@grep -q "^FAIL  client_valid " $(CHECKS_BUILD)/xstate_bad.txt
	@grep -q "^PASS  apb_pready " $(CHECKS_BUILD)/xstate_bad.txt

# -----------------------------------------------------------------------------
# Scan shift through every chain of the placed stop
# -----------------------------------------------------------------------------

check-scan:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_THREADS=$(CHECKS_THREADS) scripts/scan_shift_sim.sh $(CHECK_SCAN_DB) $(STOP_CHAINS) \
	    2>&1 | tee $(CHECKS_BUILD)/scan.txt
	@grep -q "^scan shift: [0-9]* passed, 0 failed$$" $(CHECKS_BUILD)/scan.txt

# Chain 1 is cut, which the trace finds, and one flop of chain 2 cannot
# shift, which only the simulation finds.
check-scan-bad:
	@mkdir -p $(CHECKS_BUILD)
	DAMAGE_IN=$(CHECK_SCAN_DB) DAMAGE_OUT=$(CHECKS_BUILD)/broken_chain.v \
	    $(CHECKS_OPENROAD) tests/cases/break_scan_chain.tcl > $(CHECKS_BUILD)/broken_chain.log 2>&1
	! SCAN_BUILD=$(CHECKS_BUILD)/scan_bad CHECK_THREADS=$(CHECKS_THREADS) \
	    scripts/scan_shift_sim.sh $(CHECKS_BUILD)/broken_chain.v $(STOP_CHAINS) > $(CHECKS_BUILD)/scan_bad.txt 2>&1
	grep -E "^(FAIL|scan shift)" $(CHECKS_BUILD)/scan_bad.txt
	@grep -q "^FAIL  chain_1_trace .*ends after 99 flops" $(CHECKS_BUILD)/scan_bad.txt
	@grep -q "^PASS  chain_2_trace " $(CHECKS_BUILD)/scan_bad.txt
	@grep -q "^FAIL  chain_2_shift " $(CHECKS_BUILD)/scan_bad.txt
	@grep -q "^PASS  chain_0_shift " $(CHECKS_BUILD)/scan_bad.txt

# -----------------------------------------------------------------------------
# Scan shift through every chain of the top
# -----------------------------------------------------------------------------

# The top and stop netlists are flattened into one, and both clocks take the
# shift clock. The flat design compiles for several minutes, hence the
# longer time limit.
SCAN_TOP_SIM = SCAN_CLOCKS="fclk pclk" SCAN_TIME_LIMIT=$(SCAN_TOP_TIME_LIMIT) \
               CHECK_THREADS=$(CHECKS_THREADS) scripts/scan_shift_sim.sh

check-scan-top:
	@mkdir -p $(SCAN_TOP_BUILD)
	CHECK_THREADS=$(CHECKS_THREADS) scripts/scan_top_netlist.sh $(CHECK_SCAN_TOP_NETLIST) \
	    $(CHECK_SCAN_STOP_NETLIST) $(SCAN_TOP_BUILD)/flat.v 2>&1 | tee $(SCAN_TOP_BUILD)/scan_top.txt
	SCAN_BUILD=$(SCAN_TOP_BUILD)/sim $(SCAN_TOP_SIM) $(SCAN_TOP_BUILD)/flat.v $(TOP_CHAINS) \
	    2>&1 | tee -a $(SCAN_TOP_BUILD)/scan_top.txt
	@grep -q "^scan shift: [0-9]* passed, 0 failed$$" $(SCAN_TOP_BUILD)/scan_top.txt

# Chain 13 is cut between its input retiming flops, which the trace finds,
# and one flop of chain 32 cannot shift, which only the simulation finds.
check-scan-top-bad:
	@mkdir -p $(SCAN_TOP_BUILD)/bad
	python3 tests/cases/break_top_scan_chain.py $(CHECK_SCAN_TOP_NETLIST) $(SCAN_TOP_BUILD)/bad/broken_top.v \
	    > $(SCAN_TOP_BUILD)/bad/broken_top.log 2>&1
	CHECK_THREADS=$(CHECKS_THREADS) scripts/scan_top_netlist.sh $(SCAN_TOP_BUILD)/bad/broken_top.v \
	    $(CHECK_SCAN_STOP_NETLIST) $(SCAN_TOP_BUILD)/bad/flat.v > $(SCAN_TOP_BUILD)/bad/flatten.txt 2>&1
	! SCAN_BUILD=$(SCAN_TOP_BUILD)/bad/sim $(SCAN_TOP_SIM) $(SCAN_TOP_BUILD)/bad/flat.v $(TOP_CHAINS) \
	    > $(SCAN_TOP_BUILD)/scan_top_bad.txt 2>&1
	grep -E "^(FAIL|scan shift)" $(SCAN_TOP_BUILD)/scan_top_bad.txt
	@grep -q "^FAIL  chain_13_trace .*ends after 1 flops" $(SCAN_TOP_BUILD)/scan_top_bad.txt
	@grep -q "^PASS  chain_32_trace " $(SCAN_TOP_BUILD)/scan_top_bad.txt
	@grep -q "^FAIL  chain_32_shift " $(SCAN_TOP_BUILD)/scan_top_bad.txt
	@grep -q "^PASS  chain_12_shift " $(SCAN_TOP_BUILD)/scan_top_bad.txt
	@grep -q "^PASS  chain_33_shift " $(SCAN_TOP_BUILD)/scan_top_bad.txt

# -----------------------------------------------------------------------------
# SLVT share
# -----------------------------------------------------------------------------

check-vt:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(CHECK_VT_DB) $(CHECKS_OPENROAD) scripts/vt_share.tcl 2>&1 \
	    | grep -v '^\[INFO' | tee $(CHECKS_BUILD)/vt_share.txt
	@grep -q "^vt share: [0-9]* passed, 0 failed$$" $(CHECKS_BUILD)/vt_share.txt

# Every second logic cell swapped to SLVT
check-vt-bad:
	@mkdir -p $(CHECKS_BUILD)
	DAMAGE_IN=$(CHECK_VT_DB) DAMAGE_OUT=$(CHECKS_BUILD)/vt_damaged.odb \
	    $(CHECKS_OPENROAD) tests/cases/damage_vt.tcl > $(CHECKS_BUILD)/vt_damage.log 2>&1
	! CHECK_DB=$(CHECKS_BUILD)/vt_damaged.odb $(CHECKS_OPENROAD) scripts/vt_share.tcl \
	    > $(CHECKS_BUILD)/vt_share_bad.txt 2>&1
	grep -E "^FAIL|^vt share" $(CHECKS_BUILD)/vt_share_bad.txt
	@grep -q "^FAIL  slvt_share " $(CHECKS_BUILD)/vt_share_bad.txt
	@grep -q "^PASS  flavours_known " $(CHECKS_BUILD)/vt_share_bad.txt

# -----------------------------------------------------------------------------
# Hold-buffer area
# -----------------------------------------------------------------------------

check-hold-area:
	@mkdir -p $(CHECKS_BUILD)
	CHECK_DB=$(CHECK_HOLD_DB) $(CHECKS_OPENROAD) scripts/hold_buffer_share.tcl 2>&1 \
	    | grep -v '^\[INFO' | tee $(CHECKS_BUILD)/hold_share.txt
	@grep -q "^hold buffers: [0-9]* passed, 0 failed$$" $(CHECKS_BUILD)/hold_share.txt

# A delay cell in front of every scan flop, named for each hold-repair step
# in turn, and a database that is not there
check-hold-area-bad:
	@mkdir -p $(CHECKS_BUILD)
	DAMAGE_IN=$(CHECK_HOLD_DB) DAMAGE_OUT=$(CHECKS_BUILD)/hold_damaged.odb \
	    $(CHECKS_OPENROAD) tests/cases/damage_hold.tcl > $(CHECKS_BUILD)/hold_damage.log 2>&1
	! CHECK_DB=$(CHECKS_BUILD)/hold_damaged.odb $(CHECKS_OPENROAD) scripts/hold_buffer_share.tcl \
	    > $(CHECKS_BUILD)/hold_share_bad.txt 2>&1
	grep -E "^FAIL|^hold buffers|^      [a-z_]+N " $(CHECKS_BUILD)/hold_share_bad.txt
	@grep -q "^FAIL  hold_share " $(CHECKS_BUILD)/hold_share_bad.txt
	@grep -q "^PASS  hold_cell_kinds " $(CHECKS_BUILD)/hold_share_bad.txt
	@grep -q "^PASS  hold_names " $(CHECKS_BUILD)/hold_share_bad.txt
	@for source in holdN mend_hold_N fix_hold_N stop_hold_N scan_hold_N; do \
	    grep -Eq "^      $$source .* [1-9][0-9]* cells " $(CHECKS_BUILD)/hold_share_bad.txt || exit 1; \
	done
	rm -f $(CHECKS_BUILD)/hold_missing.odb
	! CHECK_DB=$(CHECKS_BUILD)/hold_missing.odb $(CHECKS_OPENROAD) scripts/hold_buffer_share.tcl \
	    > $(CHECKS_BUILD)/hold_share_missing.txt 2>&1
	grep "^FAIL" $(CHECKS_BUILD)/hold_share_missing.txt
	@grep -q "^FAIL  database " $(CHECKS_BUILD)/hold_share_missing.txt
