# ==============================================================================
# kit_eco.mk : kit update by ECO on the frozen block
# ==============================================================================

KIT_ECO_VARIANT  ?= kit_eco
KIT_ECO_FROM     ?= $(ECO_RESULTS)
KIT_ECO_WORK     := $(CURDIR)/build/kit_eco
KIT_ECO_STAMPS   := $(KIT_ECO_WORK)/stamps
KIT              := $(KIT_ECO_WORK)/kit
KIT_ECO_RESULTS  := $(FLOW_WORK)/results/asap7/hoolock_pse/$(KIT_ECO_VARIANT)
KIT_ECO_LOGS     := $(FLOW_WORK)/logs/asap7/hoolock_pse/$(KIT_ECO_VARIANT)
KIT_ECO_REPORTS  := $(FLOW_WORK)/reports/asap7/hoolock_pse/$(KIT_ECO_VARIANT)
KIT_ECO_SIGNOFF  := signoff/hoolock_pse_eco.toml
KIT_ECO_THREADS  ?= 4

# ------------------------------------------------------------------------------
# Kit update
# ------------------------------------------------------------------------------

export HOOLOCK_KIT                 = $(KIT)
export HOOLOCK_KIT_BAN_VT          = SLVT
export HOOLOCK_KIT_BAN_DRIVE_BELOW = 1
export HOOLOCK_KIT_BAN_CLASSES     = AOI333 OAI333
export HOOLOCK_KIT_CAP_RAISE       = M1 1.10 M2 1.10 M3 1.10 M4 1.10 M5 1.06 M6 1.06 M7 1.06
export HOOLOCK_KIT_WIRE_CAP_RAISE  = 1.10
export HOOLOCK_KIT_CLOCK_SLEW      = 57
# Threshold-voltage swaps judged on an extraction (eco/kit_vt_swap.tcl), after
# the repair's passes and again on the routed block: the setup slack that
# they aim at (ps), the hold slack (ps) below which a cell keeps its flavour,
# and at most how many rounds.
export HOOLOCK_KIT_VT_MARGIN       = 5
export HOOLOCK_KIT_VT_HOLD         = 15
export HOOLOCK_KIT_VT_ROUNDS       = 6

# The installed files are those that the flow reads, asked of ORFS itself.
KIT_QUERY = $(ORFS) print-$(1) | sed -n 's/^$(1): //p'

KIT_SETTINGS = $(HOOLOCK_KIT_BAN_VT) $(HOOLOCK_KIT_BAN_DRIVE_BELOW) $(HOOLOCK_KIT_BAN_CLASSES) \
               $(HOOLOCK_KIT_CAP_RAISE) $(HOOLOCK_KIT_WIRE_CAP_RAISE)

.PHONY: kit-update
kit-update:
	@mkdir -p $(KIT_ECO_STAMPS) $(KIT)
	@export HOOLOCK_KIT_SLOW_LIBS="$$($(call KIT_QUERY,SLOW_LIB_FILES))"; \
	export HOOLOCK_KIT_TYPICAL_LIBS="$$($(call KIT_QUERY,TC_NLDM_LIB_FILES)) $$($(call KIT_QUERY,ADDITIONAL_LIBS))"; \
	export HOOLOCK_KIT_FAST_LIBS="$$($(call KIT_QUERY,FAST_LIB_FILES))"; \
	export HOOLOCK_KIT_LAYER_RC="$$($(call KIT_QUERY,LAYER_PARASITICS_FILE))"; \
	export HOOLOCK_KIT_RCX="$$($(call KIT_QUERY,RCX_RULES))"; \
	export PLATFORM_DIR="$$($(call KIT_QUERY,PLATFORM_DIR))"; \
	hash=$$({ echo '$(KIT_SETTINGS)'; cat eco/kit_update.tcl $$HOOLOCK_KIT_LAYER_RC $$PLATFORM_DIR/setRC.tcl $$HOOLOCK_KIT_RCX \
	          $$HOOLOCK_KIT_SLOW_LIBS $$HOOLOCK_KIT_TYPICAL_LIBS $$HOOLOCK_KIT_FAST_LIBS; } | sha1sum | cut -d' ' -f1); \
	if [ "$$(cat $(KIT_ECO_STAMPS)/kit 2>/dev/null)" = "$$hash" ]; then \
	  echo "Kit update: inputs unchanged"; \
	else \
	  echo "Kit update: inputs changed, writing $(KIT)"; \
	  rm -rf $(KIT_ECO_STAMPS)/kit $(KIT) && mkdir -p $(KIT) && \
	  tclsh eco/kit_update.tcl > $(KIT_ECO_WORK)/kit_update.log 2>&1 && \
	  cat $(KIT)/kit_update.rpt && \
	  echo "$$hash" > $(KIT_ECO_STAMPS)/kit \
	  || { tail -20 $(KIT_ECO_WORK)/kit_update.log; exit 1; }; \
	fi

# ------------------------------------------------------------------------------
# ECO on the frozen database
# ------------------------------------------------------------------------------

# The variant reads the updated kit in place of the installed one, at all
# three corners.
KIT_ECO_ORFS = $(ORFS) FLOW_VARIANT=$(KIT_ECO_VARIANT) NUM_CORES=$(KIT_ECO_THREADS) \
                 CORNERS='slow typical fast' \
                 SLOW_LIB_FILES="$$(grep -v '^\#' $(KIT)/slow.libs)" \
                 TYPICAL_LIB_FILES="$$(grep -v '^\#' $(KIT)/typical.libs)" \
                 FAST_LIB_FILES="$$(grep -v '^\#' $(KIT)/fast.libs)" \
                 LAYER_PARASITICS_FILE=$(KIT)/set_rc.tcl \
                 RCX_RULES=$(KIT)/rcx_patterns.rules

# Each stage is redone when the content of its inputs changes, never by date,
# as in flow.mk: its stamp hashes the stage's files, its sections of
# config.mk and the stamp of the stage before it. The frozen database counts
# by its content.
KIT_STAGE_FILES_kit-start  = eco/kit_extract.tcl flow/scan_enable.tcl
KIT_STAGE_FILES_kit-repair = eco/kit_eco.tcl eco/kit_vt_swap.tcl eco/kit_eco.mk eco/replace_banned.tcl flow/scan_enable.tcl flow/scan_sizes.tcl \
                             flow/route_layers.tcl
KIT_STAGE_FILES_kit-route  = eco/kit_route.tcl flow/route_layers.tcl
KIT_STAGE_FILES_kit-swap   = eco/kit_extract.tcl eco/kit_swap.tcl eco/kit_vt_swap.tcl eco/kit_eco.mk flow/scan_enable.tcl
KIT_STAGE_FILES_kit-final  = flow/final_corners.tcl

KIT_STAGE_SECTIONS_kit-start  = Design
KIT_STAGE_SECTIONS_kit-repair = Design Clock_tree Routing ECO
KIT_STAGE_SECTIONS_kit-route  = Routing ECO
KIT_STAGE_SECTIONS_kit-swap   = Design ECO
KIT_STAGE_SECTIONS_kit-final  = Finish

KIT_STAGE_BEFORE_kit-start  = kit
KIT_STAGE_BEFORE_kit-repair = kit-start
KIT_STAGE_BEFORE_kit-route  = kit-repair
KIT_STAGE_BEFORE_kit-swap   = kit-route
KIT_STAGE_BEFORE_kit-final  = kit-swap

KIT_STAGE_LATER_kit-start  = kit-repair kit-route kit-swap kit-final
KIT_STAGE_LATER_kit-repair = kit-route kit-swap kit-final
KIT_STAGE_LATER_kit-route  = kit-swap kit-final
KIT_STAGE_LATER_kit-swap   = kit-final
KIT_STAGE_LATER_kit-final  =

KIT_STAGE_OUTPUTS_kit-start  = 6_kit_start.spef
KIT_STAGE_OUTPUTS_kit-repair = 6_kit_repair.odb 6_kit_repair.sdc
KIT_STAGE_OUTPUTS_kit-route  = 6_kit_route.odb 6_kit_route.sdc
KIT_STAGE_OUTPUTS_kit-swap   = 6_kit_route.spef 6_1_fill.odb 6_1_fill.sdc
KIT_STAGE_OUTPUTS_kit-final  = 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef 6_final.gds 6_1_merged.gds

KIT_STAGE_RUN_kit-start  = HOOLOCK_EXTRACT_ODB=$(KIT_ECO_FROM)/6_final.odb HOOLOCK_EXTRACT_NAME=6_kit_start \
                           $(KIT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/kit_extract.tcl RUN_LOG_NAME_STEM=6_kit_start
KIT_STAGE_RUN_kit-repair = $(KIT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/kit_eco.tcl RUN_LOG_NAME_STEM=6_kit_eco
KIT_STAGE_RUN_kit-route  = $(KIT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/kit_route.tcl RUN_LOG_NAME_STEM=6_kit_route && \
                           cp $(KIT_ECO_RESULTS)/6_kit_repair.sdc $(KIT_ECO_RESULTS)/6_kit_route.sdc
KIT_STAGE_RUN_kit-swap   = HOOLOCK_EXTRACT_ODB=$(KIT_ECO_RESULTS)/6_kit_route.odb HOOLOCK_EXTRACT_NAME=6_kit_route \
                           $(KIT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/kit_extract.tcl RUN_LOG_NAME_STEM=6_kit_route_extract && \
                           $(KIT_ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/kit_swap.tcl RUN_LOG_NAME_STEM=6_kit_swap
KIT_STAGE_RUN_kit-final  = cp $(KIT_ECO_RESULTS)/6_1_fill.sdc $(KIT_ECO_RESULTS)/6_final.sdc && \
                           $(KIT_ECO_ORFS) do-6_report do-gds

define kit_stage
.PHONY: stage-$(1)
stage-$(1):
	@mkdir -p $(KIT_ECO_STAMPS) $(KIT_ECO_RESULTS)
	@test -r $(KIT_ECO_FROM)/6_final.odb || { echo "Stage $(1): no frozen database $(KIT_ECO_FROM)/6_final.odb"; exit 1; }
	@hash=$$$$({ cat $(KIT_ECO_STAMPS)/$(KIT_STAGE_BEFORE_$(1)); $$(call config_sections,$(KIT_STAGE_SECTIONS_$(1))); \
	            cat $(KIT_STAGE_FILES_$(1)); echo '$$(FLOW_DONT_USE)'; cat $(KIT_ECO_FROM)/6_final.odb; } | sha1sum | cut -d' ' -f1); \
	if [ "$$$$(cat $(KIT_ECO_STAMPS)/$(1) 2>/dev/null)" = "$$$$hash" ]; then \
	  echo "Stage $(1): inputs unchanged"; \
	else \
	  echo "Stage $(1): inputs changed, redoing $(1) $(KIT_STAGE_LATER_$(1))"; \
	  rm -f $(addprefix $(KIT_ECO_STAMPS)/,$(1) $(KIT_STAGE_LATER_$(1))); \
	  rm -f $(addprefix $(KIT_ECO_RESULTS)/,$(foreach stage,$(1) $(KIT_STAGE_LATER_$(1)),$(KIT_STAGE_OUTPUTS_$(stage)))); \
	  HOOLOCK_ECO_FROM=$(KIT_ECO_FROM) $$(KIT_STAGE_RUN_$(1)) && \
	  echo "$$$$hash" > $(KIT_ECO_STAMPS)/$(1); \
	fi
endef

$(eval $(call kit_stage,kit-start))
$(eval $(call kit_stage,kit-repair))
$(eval $(call kit_stage,kit-route))
$(eval $(call kit_stage,kit-swap))
$(eval $(call kit_stage,kit-final))

# The frozen block is brought up to date first, unless another one is named.
KIT_ECO_FROZEN_STAGE = $(if $(filter $(ECO_RESULTS),$(KIT_ECO_FROM)),stage-eco)

stage-kit-start: kit-update $(KIT_ECO_FROZEN_STAGE)
stage-kit-repair: stage-kit-start
stage-kit-route: stage-kit-repair
stage-kit-swap: stage-kit-route
stage-kit-final: stage-kit-swap

.PHONY: kit-eco kit-eco-start kit-eco-repair
kit-eco: stage-kit-final
kit-eco-start: stage-kit-start
kit-eco-repair: stage-kit-repair

# ------------------------------------------------------------------------------
# Checks of the ECO
# ------------------------------------------------------------------------------

KIT_ECO_CHECK_ODB   ?= $(KIT_ECO_RESULTS)/6_final.odb
KIT_ECO_CHECK_START ?= $(KIT_ECO_FROM)/6_final.odb
KIT_ECO_OPENROAD     = openroad -no_init -exit -threads $(CHECKS_THREADS)

.PHONY: kit-eco-checks kit-eco-banned kit-eco-frozen kit-eco-faults kit-eco-signoff kit-eco-capacitance

kit-eco-checks: kit-update
	@failed=; \
	for check in banned frozen; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) kit-eco-$$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-vt CHECKS_ODB=$(KIT_ECO_CHECK_ODB) || failed="$$failed vt"; \
	if [ -n "$$failed" ]; then echo "kit-eco-checks failed:$$failed"; exit 1; fi; \
	echo "kit-eco-checks: all passed"

kit-eco-banned:
	@mkdir -p $(KIT_ECO_WORK)/checks
	@log=$(KIT_ECO_WORK)/checks/banned_$$(basename $$(dirname $(KIT_ECO_CHECK_ODB))).log; \
	HOOLOCK_ODB=$(KIT_ECO_CHECK_ODB) HOOLOCK_BANNED=$(KIT)/banned_cells.txt \
	  $(KIT_ECO_OPENROAD) eco/check_banned.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|banned_cells)' $$log || echo "FAIL banned_cells: no verdict in $$log"; \
	[ $$status -eq 0 ] && grep -q '^PASS banned_cells:' $$log

kit-eco-frozen:
	@mkdir -p $(KIT_ECO_WORK)/checks
	@log=$(KIT_ECO_WORK)/checks/frozen_$$(basename $$(dirname $(KIT_ECO_CHECK_ODB))).log; \
	HOOLOCK_ODB=$(KIT_ECO_CHECK_ODB) HOOLOCK_START_ODB=$(KIT_ECO_CHECK_START) \
	  $(KIT_ECO_OPENROAD) eco/check_frozen.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|frozen)' $$log || echo "FAIL frozen: no verdict in $$log"; \
	[ $$status -eq 0 ] && ! grep -q '^FAIL' $$log && grep -q '^frozen: all passed' $$log

# Each case damages a copy of a database in one way. Its folder names the
# check and its name the rule that must then fail. A database that is not
# there must fail each check too. The placed database serves, as for the
# project's other checks, so CI needs no routed block for these.
KIT_ECO_CASES     = $(sort $(wildcard tests/cases/kit_eco/*/*.tcl))
KIT_ECO_FAULT_ODB ?= $(CHECKS_FAULT_ODB)

kit-eco-faults: kit-update
	@mkdir -p $(KIT_ECO_WORK)/faults
	@test -n "$(KIT_ECO_CASES)" || { echo "fault kit_eco: no cases"; exit 1; }; \
	test -r $(KIT_ECO_FAULT_ODB) || { echo "fault kit_eco: no database $(KIT_ECO_FAULT_ODB)"; exit 1; }; \
	for case in $(KIT_ECO_CASES) banned/absent frozen/absent; do \
	  rule=$$(basename $${case%.tcl}); \
	  check=$$(basename $$(dirname $$case)); \
	  odb=$(KIT_ECO_WORK)/faults/$$check-$$rule.odb; \
	  rm -f $$odb; \
	  if [ $$rule = absent ]; then \
	    rule=inputs; \
	  else \
	    HOOLOCK_ODB=$(KIT_ECO_FAULT_ODB) HOOLOCK_FAULT=$(CURDIR)/$$case HOOLOCK_COPY_ODB=$$odb \
	      HOOLOCK_BANNED=$(KIT)/banned_cells.txt \
	      $(KIT_ECO_OPENROAD) scripts/copy_database.tcl > $$odb.log 2>&1 \
	      || { echo "fault kit_eco/$$check/$$rule: could not be applied"; exit 1; }; \
	  fi; \
	  log=$(KIT_ECO_WORK)/faults/$$check-$$rule.check.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) kit-eco-$$check \
	      KIT_ECO_CHECK_ODB=$$odb KIT_ECO_CHECK_START=$(KIT_ECO_FAULT_ODB) > $$log 2>&1; then \
	    echo "fault kit_eco/$$check/$$rule: not detected"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$rule:" $$log || { echo "fault kit_eco/$$check/$$rule: the check stopped without FAIL $$rule"; exit 1; }; \
	  grep '^FAIL' $$log | sed "s|^|fault kit_eco/$$check/$$rule: |"; \
	done

# Extracted capacitance of the frozen block under the installed and the
# updated rules, for one net on each layer.
kit-eco-capacitance: kit-update
	@mkdir -p $(KIT_ECO_WORK)/capacitance
	@log=$(KIT_ECO_WORK)/capacitance/capacitance.log; \
	HOOLOCK_ODB=$(KIT_ECO_CHECK_START) HOOLOCK_RULES="$$($(call KIT_QUERY,RCX_RULES)) $(KIT)/rcx_patterns.rules" \
	  HOOLOCK_CAPACITANCE=$(KIT_ECO_WORK)/capacitance \
	  $(KIT_ECO_OPENROAD) eco/capacitance.tcl > $$log 2>&1; \
	status=$$?; \
	grep -E '^(layer|total|FAIL)' $$log || echo "FAIL capacitance: no figures in $$log"; \
	[ $$status -eq 0 ] && grep -q '^total' $$log

KIT_ECO_SIGNOFF_ARGS ?=

kit-eco-signoff: kit-update
	signoff run $(KIT_ECO_SIGNOFF) -j $(KIT_ECO_THREADS) --out $(BUILD)/signoff/hoolock_pse_eco $(KIT_ECO_SIGNOFF_ARGS)
