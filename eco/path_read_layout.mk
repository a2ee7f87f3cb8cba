# ==============================================================================
# path_read_layout.mk : revision B netlist and layout patch
# ==============================================================================

PATH_READ_VARIANT  ?= path_read
PATH_READ_FROM     ?= $(KIT_ECO_RESULTS)
PATH_READ_BASE     ?= $(FLOW_RESULTS)
PATH_READ_RESULTS  := $(FLOW_WORK)/results/asap7/hoolock_pse/$(PATH_READ_VARIANT)
PATH_READ_LOGS     := $(FLOW_WORK)/logs/asap7/hoolock_pse/$(PATH_READ_VARIANT)
PATH_READ_STAMPS   := $(PATH_READ_WORK)/stamps
PATH_READ_THREADS  ?= 4

# ------------------------------------------------------------------------------
# Resynthesis
# ------------------------------------------------------------------------------

# The patched RTL goes through the frozen synthesis settings, in the file
# order of config.mk, and only the source files differ. The netlist is the
# level's synthesised netlist, so it is redone when the copy's RTL changes.
PATH_READ_RTL = $(PATH_READ_SRC)/rtl/hoolock_pkg.sv \
                $$(ls $(PATH_READ_SRC)/rtl/*.sv | grep -v '/hoolock_pkg\.sv$$' | LC_ALL=C sort | tr '\n' ' ')

.PHONY: path-read-synth
path-read-synth: path-read-source
	@mkdir -p $(PATH_READ_STAMPS)
	@hash=$$({ echo '$(PATH_READ_VARIANT) $(FLOW_DONT_USE)'; $(call config_sections,$(STAGE_SECTIONS_synth)); \
	          cat constraints/hoolock_pse_func.sdc $(PATH_READ_RTL); } | sha1sum | cut -d' ' -f1); \
	if [ "$$(cat $(PATH_READ_STAMPS)/synth_$(PATH_READ_VARIANT) 2>/dev/null)" = "$$hash" ] && [ -r $(PATH_READ_RESULTS)/1_2_yosys.v ]; then \
	  echo "path-read-synth: inputs unchanged"; \
	else \
	  rm -f $(PATH_READ_STAMPS)/synth_$(PATH_READ_VARIANT); \
	  $(ORFS) FLOW_VARIANT=$(PATH_READ_VARIANT) NUM_CORES=$(PATH_READ_THREADS) clean_synth && \
	  $(ORFS) FLOW_VARIANT=$(PATH_READ_VARIANT) NUM_CORES=$(PATH_READ_THREADS) \
	    VERILOG_FILES="$(PATH_READ_RTL)" do-yosys-canonicalize do-yosys && \
	  echo "$$hash" > $(PATH_READ_STAMPS)/synth_$(PATH_READ_VARIANT); \
	fi

# ------------------------------------------------------------------------------
# Changed endpoints
# ------------------------------------------------------------------------------

PATH_READ_ECO_WORK := $(PATH_READ_WORK)/eco
PATH_READ_CONES    := $(PATH_READ_RESULTS)/path_read_cones.txt

# Revision A's netlist from the frozen flow, revision B's from path-read-synth,
# both from the same script. The endpoints are compared on the cell
# functions of the updated kit.
path_read_cones = mkdir -p $(PATH_READ_ECO_WORK) && \
  HOOLOCK_PATH_READ_FROM=$(PATH_READ_FROM) HOOLOCK_DATABASE_NETS=$(PATH_READ_ECO_WORK)/database_nets.txt \
    openroad -no_init -exit -threads $(PATH_READ_THREADS) eco/path_read_nets.tcl > $(PATH_READ_ECO_WORK)/nets.log 2>&1 && \
  set -o pipefail && HOOLOCK_NETLIST_A=$(PATH_READ_BASE)/1_2_yosys.v HOOLOCK_NETLIST_B=$(PATH_READ_RESULTS)/1_2_yosys.v \
    HOOLOCK_LEFS="$$($(call KIT_QUERY,SC_LEF)) $$($(call KIT_QUERY,ADDITIONAL_LEFS))" \
    HOOLOCK_LIBERTY="$$(grep -v '^\#' $(KIT)/slow.libs)" \
    HOOLOCK_DATABASE_NETS=$(PATH_READ_ECO_WORK)/database_nets.txt \
    HOOLOCK_CONES=$(PATH_READ_CONES) HOOLOCK_CONES_WORK=$(PATH_READ_ECO_WORK) \
    python3 eco/path_read_cones.py | tee $(PATH_READ_ECO_WORK)/cones.log

# ------------------------------------------------------------------------------
# Patch, placement, clock and scan
# ------------------------------------------------------------------------------

# The held result goes beside stage U, in the band north of the bank row,
# and the ring copy and handle beside the ring registers.
export HOOLOCK_PATH_READ_PLACE        = u_ring.u_path_read_cdc.hold*          u_core.u_state_unit.u_* \
                                        u_ring.u_path_read_cdc.ring_result*   u_ring.u_regs.* \
                                        u_ring.u_path_read_cdc.handle*        u_ring.u_regs.* \
                                        u_ring.u_path_read_cdc.path_read_handle* u_ring.u_regs.*
# A new register takes an existing leaf of its own branch within this reach
# (um) while the leaf drives fewer registers than the limit, as the tree's
# own leaves do; the rest get new leaf buffers.
export HOOLOCK_PATH_READ_LEAF_REACH   = 20
export HOOLOCK_PATH_READ_LEAF_SINKS   = 12
export HOOLOCK_PATH_READ_CLOCK_BUFFER = BUFx8_ASAP7_75t_L

PATH_READ_ORFS = $(ORFS) FLOW_VARIANT=$(PATH_READ_VARIANT) NUM_CORES=$(PATH_READ_THREADS) \
                   CORNERS='slow typical fast' \
                   SLOW_LIB_FILES="$$(grep -v '^\#' $(KIT)/slow.libs)" \
                   TYPICAL_LIB_FILES="$$(grep -v '^\#' $(KIT)/typical.libs)" \
                   FAST_LIB_FILES="$$(grep -v '^\#' $(KIT)/fast.libs)" \
                   LAYER_PARASITICS_FILE=$(KIT)/set_rc.tcl \
                   RCX_RULES=$(KIT)/rcx_patterns.rules \
                   SDC_FILE=$(PATH_READ_SRC)/constraints/hoolock_pse_func.sdc

# ------------------------------------------------------------------------------
# Held-wire route of the changed nets
# ------------------------------------------------------------------------------

# New cells are moved, within the reach (um), off sites whose pins would lie
# under held M1 or M2 wires; held nets that still meet one are released and
# routed with the changed nets. The first attempt routes them all and stops
# early, since a violation against a held wire does not clear however long
# the router runs. Each later attempt starts from the one before it and
# routes again only the nets that its violations name or touch, with the
# held nets among them released, and holds every other net's wires; the
# splice takes each net from the last attempt that routed it. In run
# path-read-1, where every attempt routed all the nets again, the first
# attempt still fell by about 20% an iteration when it stopped at ten (457,
# 343, 283), and the second reached 22 at its fifteenth and then stayed
# between 8 and 27.
export HOOLOCK_PATH_READ_REACH    = 10
PATH_READ_ROUTE_ATTEMPTS          = 6
PATH_READ_ROUTE_ITERATIONS        = 10
PATH_READ_ROUTE_LATER_ITERATIONS  = 20
PATH_READ_ROUTE_WORK             := $(PATH_READ_WORK)/route

# One route round: the database HOOLOCK_PATH_READ_ODB, its changed nets
# HOOLOCK_PATH_READ_NETS, and the output HOOLOCK_PATH_READ_OUT; $(1) names
# the logs, and $(2) is the round's start: the kit-update block for the
# patch's round, the routed patch for the repair's round. The clear step
# checks the cells that differ from the start, and the whole-block check
# leaves out the start's own violations.
path_read_route_round = rm -rf $(PATH_READ_ROUTE_WORK) && mkdir -p $(PATH_READ_ROUTE_WORK) && \
  HOOLOCK_PATH_READ_START=$(2) HOOLOCK_PATH_READ_WORK=$(PATH_READ_ROUTE_WORK) \
    $(PATH_READ_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/path_read_clear.tcl RUN_LOG_NAME_STEM=$(1)_clear && \
  HOOLOCK_PATH_READ_START=$(2) HOOLOCK_PATH_READ_WORK=$(PATH_READ_ROUTE_WORK) \
    $(PATH_READ_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/path_read_start_check.tcl RUN_LOG_NAME_STEM=$(1)_start_check && \
  for attempt in $$(seq 1 $(PATH_READ_ROUTE_ATTEMPTS)); do \
    iterations=$(PATH_READ_ROUTE_LATER_ITERATIONS); [ $$attempt -gt 1 ] || iterations=$(PATH_READ_ROUTE_ITERATIONS); \
    HOOLOCK_PATH_READ_WORK=$(PATH_READ_ROUTE_WORK) HOOLOCK_PATH_READ_ATTEMPT=$$attempt DETAILED_ROUTE_END_ITERATION=$$iterations \
      $(PATH_READ_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/path_read_route.tcl RUN_LOG_NAME_STEM=$(1)_route_$$attempt \
      && break; \
    grep -q 'nets to route again' $(PATH_READ_LOGS)/$(1)_route_$$attempt.log && test -s $(PATH_READ_ROUTE_WORK)/path_read_retry.txt \
      || { echo "$(1): route attempt $$attempt failed without a net to route again"; exit 1; }; \
  done && \
  test -r $(PATH_READ_ROUTE_WORK)/path_read_route_done.txt || { echo "$(1): no route in $(PATH_READ_ROUTE_ATTEMPTS) attempts"; exit 1; }; \
  HOOLOCK_PATH_READ_WORK=$(PATH_READ_ROUTE_WORK) \
    $(PATH_READ_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/path_read_splice.tcl RUN_LOG_NAME_STEM=$(1)_splice && \
  cp $(PATH_READ_ROUTE_WORK)/path_read_nets.txt $(PATH_READ_RESULTS)/$(1)_nets.txt && \
  cp $(PATH_READ_ROUTE_WORK)/path_read_released.txt $(PATH_READ_RESULTS)/$(1)_released.txt

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# Each stage is redone when the content of its inputs changes, never by date,
# as in flow.mk and kit_eco.mk: its stamp hashes the stage's files, its
# sections of config.mk, the settings above, the stamp of the stage before
# it and the kit-update block's final database.
PATH_READ_STAGE_FILES_pr-patch  = eco/path_read_nets.tcl eco/path_read_cones.py eco/path_read_patch.tcl \
                                  eco/path_read_clock.tcl eco/path_read_scan.tcl $(PATH_READ_BASE)/1_2_yosys.v \
                                  $(PATH_READ_RESULTS)/1_2_yosys.v $(PATH_READ_SRC)/constraints/hoolock_pse_func.sdc
PATH_READ_STAGE_FILES_pr-route  = eco/path_read_clear.tcl eco/path_read_start_check.tcl eco/path_read_hold.py \
                                  eco/path_read_route.tcl eco/path_read_splice.tcl flow/route_layers.tcl
PATH_READ_STAGE_FILES_pr-repair = eco/kit_extract.tcl eco/path_read_repair.tcl flow/scan_enable.tcl \
                                  eco/path_read_clear.tcl eco/path_read_start_check.tcl eco/path_read_hold.py \
                                  eco/path_read_route.tcl eco/path_read_splice.tcl
PATH_READ_STAGE_FILES_pr-final  = eco/kit_extract.tcl flow/final_corners.tcl eco/path_read_frozen.py

PATH_READ_STAGE_SECTIONS_pr-patch  = Design Clock_tree
PATH_READ_STAGE_SECTIONS_pr-route  = Routing ECO
PATH_READ_STAGE_SECTIONS_pr-repair = Design Routing ECO
PATH_READ_STAGE_SECTIONS_pr-final  = Finish

PATH_READ_STAGE_BEFORE_pr-patch  = synth_$(PATH_READ_VARIANT)
PATH_READ_STAGE_BEFORE_pr-route  = pr-patch
PATH_READ_STAGE_BEFORE_pr-repair = pr-route
PATH_READ_STAGE_BEFORE_pr-final  = pr-repair

PATH_READ_STAGE_LATER_pr-patch  = pr-route pr-repair pr-final
PATH_READ_STAGE_LATER_pr-route  = pr-repair pr-final
PATH_READ_STAGE_LATER_pr-repair = pr-final
PATH_READ_STAGE_LATER_pr-final  =

PATH_READ_STAGE_OUTPUTS_pr-patch  = 6_path_read_patch.odb 6_path_read_nets.txt 6_path_read_added.txt \
                                    6_path_read_removed.txt
PATH_READ_STAGE_OUTPUTS_pr-route  = 6_path_read_route.odb 6_path_read_route_nets.txt 6_path_read_route_released.txt
PATH_READ_STAGE_OUTPUTS_pr-repair = 6_path_read_route.spef 6_path_read_repair.odb 6_path_read_repair.sdc \
                                    6_path_read_repair_nets.txt 6_1_fill.odb 6_1_fill.sdc
PATH_READ_STAGE_OUTPUTS_pr-final  = 6_final.odb 6_final.sdc 6_final.def 6_final.v 6_final.spef 6_final.gds \
                                    6_1_merged.gds 6_path_read_final.spef frozen.toml

PATH_READ_STAGE_RUN_pr-patch  = $(path_read_cones) && \
                                HOOLOCK_PATH_READ_FROM=$(PATH_READ_FROM) HOOLOCK_CONES=$(PATH_READ_CONES) \
                                $(PATH_READ_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/path_read_patch.tcl \
                                  RUN_LOG_NAME_STEM=6_path_read_patch
PATH_READ_STAGE_RUN_pr-route  = export HOOLOCK_PATH_READ_ODB=$(PATH_READ_RESULTS)/6_path_read_patch.odb \
                                       HOOLOCK_PATH_READ_NETS=$(PATH_READ_RESULTS)/6_path_read_nets.txt \
                                       HOOLOCK_PATH_READ_OUT=$(PATH_READ_RESULTS)/6_path_read_route.odb && \
                                $(call path_read_route_round,6_path_read_route,$(PATH_READ_FROM)/6_final.odb)
PATH_READ_STAGE_RUN_pr-repair = HOOLOCK_EXTRACT_ODB=$(PATH_READ_RESULTS)/6_path_read_route.odb \
                                HOOLOCK_EXTRACT_NAME=6_path_read_route \
                                $(PATH_READ_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/kit_extract.tcl \
                                  RUN_LOG_NAME_STEM=6_path_read_route_extract && \
                                $(PATH_READ_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/path_read_repair.tcl \
                                  RUN_LOG_NAME_STEM=6_path_read_repair && \
                                cp $(PATH_READ_RESULTS)/6_path_read_repair.sdc $(PATH_READ_RESULTS)/6_1_fill.sdc && \
                                if [ -s $(PATH_READ_RESULTS)/6_path_read_repair_nets.txt ]; then \
                                  export HOOLOCK_PATH_READ_ODB=$(PATH_READ_RESULTS)/6_path_read_repair.odb \
                                         HOOLOCK_PATH_READ_NETS=$(PATH_READ_RESULTS)/6_path_read_repair_nets.txt \
                                         HOOLOCK_PATH_READ_OUT=$(PATH_READ_RESULTS)/6_1_fill.odb && \
                                  $(call path_read_route_round,6_path_read_repair_route,$(PATH_READ_RESULTS)/6_path_read_route.odb); \
                                else \
                                  cp $(PATH_READ_RESULTS)/6_path_read_repair.odb $(PATH_READ_RESULTS)/6_1_fill.odb; \
                                fi
PATH_READ_STAGE_RUN_pr-final  = HOOLOCK_EXTRACT_ODB=$(PATH_READ_RESULTS)/6_1_fill.odb \
                                HOOLOCK_EXTRACT_NAME=6_path_read_final \
                                $(PATH_READ_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/kit_extract.tcl \
                                  RUN_LOG_NAME_STEM=6_path_read_final_extract && \
                                cp $(PATH_READ_RESULTS)/6_1_fill.sdc $(PATH_READ_RESULTS)/6_final.sdc && \
                                $(PATH_READ_ORFS) do-6_report do-gds && \
                                python3 eco/path_read_frozen.py $(PATH_READ_RESULTS) > $(PATH_READ_RESULTS)/frozen.toml

define path_read_stage
.PHONY: stage-$(1)
stage-$(1):
	@mkdir -p $(PATH_READ_STAMPS) $(PATH_READ_RESULTS)
	@test -r $(PATH_READ_FROM)/6_final.odb || { echo "Stage $(1): no kit-update block $(PATH_READ_FROM)/6_final.odb"; exit 1; }
	@hash=$$$$({ cat $(PATH_READ_STAMPS)/$(PATH_READ_STAGE_BEFORE_$(1)) $(KIT_ECO_STAMPS)/kit; \
	            $$(call config_sections,$(PATH_READ_STAGE_SECTIONS_$(1))); \
	            cat $(PATH_READ_STAGE_FILES_$(1)); echo '$$(FLOW_DONT_USE) $(PATH_READ_SETTINGS)'; \
	            cat $(PATH_READ_FROM)/6_final.odb; } | sha1sum | cut -d' ' -f1); \
	if [ "$$$$(cat $(PATH_READ_STAMPS)/$(1) 2>/dev/null)" = "$$$$hash" ]; then \
	  echo "Stage $(1): inputs unchanged"; \
	else \
	  echo "Stage $(1): inputs changed, redoing $(1) $(PATH_READ_STAGE_LATER_$(1))"; \
	  rm -f $(addprefix $(PATH_READ_STAMPS)/,$(1) $(PATH_READ_STAGE_LATER_$(1))); \
	  rm -f $(addprefix $(PATH_READ_RESULTS)/,$(foreach stage,$(1) $(PATH_READ_STAGE_LATER_$(1)),$(PATH_READ_STAGE_OUTPUTS_$(stage)))); \
	  $$(PATH_READ_STAGE_RUN_$(1)) && \
	  echo "$$$$hash" > $(PATH_READ_STAMPS)/$(1); \
	fi
endef

PATH_READ_SETTINGS = $(HOOLOCK_PATH_READ_PLACE) $(HOOLOCK_PATH_READ_LEAF_REACH) $(HOOLOCK_PATH_READ_LEAF_SINKS) \
                     $(HOOLOCK_PATH_READ_CLOCK_BUFFER) $(HOOLOCK_PATH_READ_REACH) $(PATH_READ_ROUTE_ATTEMPTS) \
                     $(PATH_READ_ROUTE_ITERATIONS) $(PATH_READ_ROUTE_LATER_ITERATIONS)

# The kit-update block is brought up to date first, unless another one is
# named.
PATH_READ_KIT_STAGE = $(if $(filter $(KIT_ECO_RESULTS),$(PATH_READ_FROM)),stage-kit-final)

$(eval $(call path_read_stage,pr-patch))
$(eval $(call path_read_stage,pr-route))
$(eval $(call path_read_stage,pr-repair))
$(eval $(call path_read_stage,pr-final))

stage-pr-patch: path-read-synth kit-update $(PATH_READ_KIT_STAGE)
stage-pr-route: stage-pr-patch
stage-pr-repair: stage-pr-route
stage-pr-final: stage-pr-repair

.PHONY: path-read-eco path-read-patch path-read-route
path-read-eco: stage-pr-final
path-read-patch: stage-pr-patch
path-read-route: stage-pr-route

# ------------------------------------------------------------------------------
# Hand-off views and checks of revision B
# ------------------------------------------------------------------------------

PATH_READ_REPORTS := $(FLOW_WORK)/reports/asap7/hoolock_pse/$(PATH_READ_VARIANT)

.PHONY: path-read-handoff path-read-clocks path-read-checks path-read-signoff
path-read-handoff:
	$(MAKE) --no-print-directory handoff NUM_CORES=$(PATH_READ_THREADS) HANDOFF_FROM=$(PATH_READ_RESULTS) \
	  HANDOFF_KIT=$(KIT) HANDOFF_SDC_DIR=$(PATH_READ_SRC)/constraints

# Tree figures and clock-pin slew on the final extraction, at every corner of
# the updated kit.
path-read-clocks:
	HOOLOCK_REPORT_ODB=6_final.odb HOOLOCK_REPORT_SPEF=$(PATH_READ_RESULTS)/6_final.spef \
	  HOOLOCK_REPORT=$(PATH_READ_REPORTS)/6_clocks.rpt \
	  $(PATH_READ_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl RUN_LOG_NAME_STEM=6_clocks

# The project's checks on the revision B layout: scan shift along its chains,
# the four-state reset simulation of the patched RTL, the threshold-voltage
# share, the floorplan, the kit update's bans, macros and grid against the
# frozen block, and the clock report. Every check runs to the end.
path-read-checks: kit-update
	@failed=; \
	$(MAKE) --no-print-directory checks CHECKS_ODB=$(PATH_READ_RESULTS)/6_final.odb \
	  CHECKS_CHAINS=$(PATH_READ_RESULTS)/scan_chains.csv CHECKS_SOURCES=$(PATH_READ_SRC) || failed="$$failed checks"; \
	$(MAKE) --no-print-directory kit-eco-checks KIT_ECO_CHECK_ODB=$(PATH_READ_RESULTS)/6_final.odb \
	  || failed="$$failed kit-eco-checks"; \
	$(MAKE) --no-print-directory path-read-clocks > $(PATH_READ_WORK)/clocks.log 2>&1 || failed="$$failed clocks"; \
	if [ -n "$$failed" ]; then echo "path-read-checks failed:$$failed"; exit 1; fi; \
	echo "path-read-checks: all passed"

path-read-signoff: kit-update path-read-source
	signoff run $(PATH_READ_SIGNOFF) -j $(PATH_READ_THREADS) --out $(BUILD)/signoff/hoolock_pse_path_read

# The level's frozen exceptions and its goal on rerouted nets follow from the
# ECO's own lists. The committed copy is compared with the built one by the
# sign-off command ([[rebuilt]]); after a change to the ECO, renew it here.
.PHONY: path-read-frozen
path-read-frozen:
	cp $(PATH_READ_RESULTS)/frozen.toml signoff/hoolock_pse_path_read.frozen.toml
