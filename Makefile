# =============================================================================
# Makefile : Skomer-NOC build, flow and sign-off targets
# =============================================================================

SHELL       := /bin/bash
BUILD       := build
THREADS     ?= 8
SIGNOFF     := signoff

export TMPDIR := /tmp

.PHONY: all help ci model bench signoff-early clean FORCE
.DEFAULT_GOAL := help

help:
	@echo "make ci            checks run by continuous integration"
	@echo "make bench         testbench on the RTL through signoff"
	@echo "make model         Murphi models and reference-model figures"
	@echo "make stop-place    ring_stop through placement"
	@echo "make top-place     ring_fabric through placement"
	@echo "make signoff       every level rebuilt and signed off"

FORCE:

# -----------------------------------------------------------------------------
# Flow fragments
# -----------------------------------------------------------------------------

include flow/ring_stop.mk
include flow/ring_fabric.mk

# -----------------------------------------------------------------------------
# Models
# -----------------------------------------------------------------------------

model:
	$(MAKE) -C model all

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------

bench:
	$(SIGNOFF) run signoff/ring_fabric.toml --only lock,design,bench

clean:
	rm -rf $(BUILD)/*
