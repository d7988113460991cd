# ============================================================================
# Makefile
# Build, check and hand-off targets of Hexastyle-STLB
# ============================================================================

SHELL   := /bin/bash
BUILD   := build
THREADS ?= 4

export THREADS

.PHONY: all ci model bench signoff clean

all: bank-place top-place

# ---------------------------------------------------------------- flow fragments

include flow/lib/flow.mk
include flow/stlb_bank/stlb_bank.mk
include flow/stlb/stlb.mk
include model/murphi/model.mk
include scripts/checks.mk
include scripts/handoff.mk
include formal/formal.mk

# ---------------------------------------------------------------- checks

ci:
	bash scripts/ci.sh

# Every level from its sources to GDS, then the sign-off runs and the own
# checks. It takes hours, so it stays out of CI.
signoff:
	bash scripts/signoff.sh

clean:
	rm -rf $(BUILD)/*
