# ============================================================================
# Makefile : build, test and sign-off targets of hoolock_pse
# ============================================================================

SHELL        := /bin/bash
BUILD        := build
CONFIG       := signoff/hoolock_pse.toml
THREADS      ?= 8

.PHONY: all test bench mutants coverage function early signoff clean help

all: test

help:
	@grep -E '^[a-z-]+:.*' Makefile flow/flow.mk model/model.mk 2>/dev/null | sed 's/:.*//' | sort -u

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/mutants

coverage:
	signoff run $(CONFIG) --only lock,design,bench,coverage -j $(THREADS) --out $(BUILD)/signoff/coverage

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff/function

# ----------------------------------------------------------------------------
# Flow, models and project checks
# ----------------------------------------------------------------------------

-include flow/flow.mk
-include model/model.mk
-include scripts/checks.mk
-include eco/kit_eco.mk
-include eco/path_read.mk
-include eco/path_read_layout.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Rebuilds the frozen block to GDS from the sources and the kit-update ECO
# block from it, writes both blocks' hand-off views, then runs the sign-off
# command on both levels and the project's own checks on both databases.
# Every check runs to the end, and the target fails if any of them failed.
signoff:
	$(MAKE) eco NUM_CORES=$(THREADS)
	$(MAKE) flow-clocks-final NUM_CORES=$(THREADS)
	$(MAKE) handoff NUM_CORES=$(THREADS)
	$(MAKE) kit-eco KIT_ECO_THREADS=$(THREADS)
	$(MAKE) handoff NUM_CORES=$(THREADS) HANDOFF_FROM=$(KIT_ECO_RESULTS) HANDOFF_KIT=$(KIT)
	@status=0; \
	signoff run $(CONFIG) -j $(THREADS) --out $(BUILD)/signoff/full || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	$(MAKE) --no-print-directory kit-eco-signoff KIT_ECO_THREADS=$(THREADS) || status=1; \
	$(MAKE) --no-print-directory kit-eco-checks || status=1; \
	$(MAKE) --no-print-directory checks CHECKS_ODB=$(KIT_ECO_RESULTS)/6_final.odb || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
