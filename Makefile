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

# Rebuilds the frozen block to GDS from the sources, the kit-update ECO
# block from it and revision B's ECO block from that, writes each block's
# hand-off views, and runs the sign-off command and the project's own checks
# on all three levels. A level's sign-off and checks run beside the next
# level's ECO, each with its output in a log of its own under
# build/signoff/logs. Every check runs to the end, and the target fails if
# any of them failed.
SIGNOFF_LOGS    = $(BUILD)/signoff/logs
SIGNOFF_THREADS = 4

signoff:
	$(MAKE) eco NUM_CORES=$(THREADS)
	$(MAKE) flow-clocks-final NUM_CORES=$(THREADS)
	$(MAKE) handoff NUM_CORES=$(THREADS)
	@rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	@{ status=0; \
	   signoff run $(CONFIG) -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/full || status=1; \
	   $(MAKE) --no-print-directory checks || status=1; \
	   echo $$status > $(SIGNOFF_LOGS)/hoolock_pse.status; } > $(SIGNOFF_LOGS)/hoolock_pse.log 2>&1 & \
	 status=0; \
	 $(MAKE) kit-eco KIT_ECO_THREADS=$(THREADS) \
	   && $(MAKE) handoff NUM_CORES=$(THREADS) HANDOFF_FROM=$(KIT_ECO_RESULTS) HANDOFF_KIT=$(KIT) || status=1; \
	 { kit_status=0; \
	   $(MAKE) --no-print-directory kit-eco-signoff KIT_ECO_THREADS=$(SIGNOFF_THREADS) || kit_status=1; \
	   $(MAKE) --no-print-directory kit-eco-checks || kit_status=1; \
	   $(MAKE) --no-print-directory checks CHECKS_ODB=$(KIT_ECO_RESULTS)/6_final.odb || kit_status=1; \
	   echo $$kit_status > $(SIGNOFF_LOGS)/hoolock_pse_eco.status; } > $(SIGNOFF_LOGS)/hoolock_pse_eco.log 2>&1 & \
	 $(MAKE) path-read-eco PATH_READ_THREADS=$(THREADS) \
	   && $(MAKE) path-read-handoff PATH_READ_THREADS=$(THREADS) || status=1; \
	 { read_status=0; \
	   $(MAKE) --no-print-directory path-read-signoff PATH_READ_THREADS=$(THREADS) || read_status=1; \
	   $(MAKE) --no-print-directory path-read-checks || read_status=1; \
	   echo $$read_status > $(SIGNOFF_LOGS)/hoolock_pse_path_read.status; } > $(SIGNOFF_LOGS)/hoolock_pse_path_read.log 2>&1; \
	 wait; \
	 for level in hoolock_pse hoolock_pse_eco hoolock_pse_path_read; do \
	   echo "=== $$level"; \
	   cat $(SIGNOFF_LOGS)/$$level.log; \
	   [ "$$(cat $(SIGNOFF_LOGS)/$$level.status 2>/dev/null)" = 0 ] || { echo "=== $$level: failed"; status=1; }; \
	 done; \
	 exit $$status

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test:
	bash scripts/ci_checks.sh

clean:
	rm -rf $(BUILD)/*
