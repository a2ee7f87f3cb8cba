# ==============================================================================
# flow.mk : place-and-route targets of hoolock_pse
# ==============================================================================

FLOW_HOME     ?= /opt/orfs/flow
NUM_CORES     ?= 4
FLOW_WORK     := $(CURDIR)/build/flow
FLOW_RESULTS  := $(FLOW_WORK)/results/asap7/hoolock_pse/base
FLOW_LOGS     := $(FLOW_WORK)/logs/asap7/hoolock_pse/base
FLOW_FAULTS   := $(FLOW_WORK)/faults
FLOW_PLACED   := $(FLOW_RESULTS)/3_place.odb
FLOW_SIGNOFF  ?= signoff/hoolock_pse.toml
FLOW_CASES    := $(sort $(wildcard $(CURDIR)/tests/cases/floorplan/*.tcl)) \
                 $(sort $(wildcard $(CURDIR)/tests/cases/gates/*.tcl $(CURDIR)/tests/cases/gates/*.sdc))

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin and would escape the scan-flop swap.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
         WORK_HOME=$(FLOW_WORK) \
         NUM_CORES=$(NUM_CORES) \
         DONT_USE_CELLS='$(FLOW_DONT_USE)'

ORFS_RUN = $(ORFS) run RUN_SCRIPT=$(1) RUN_LOG_NAME_STEM=$(2)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

.PHONY: synth floorplan place flow-clean
synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

place:
	$(ORFS) place

flow-clean:
	rm -rf $(FLOW_WORK)/results $(FLOW_WORK)/logs $(FLOW_WORK)/reports $(FLOW_WORK)/objects $(FLOW_FAULTS)

# ------------------------------------------------------------------------------
# Reports and checks of the placed block
# ------------------------------------------------------------------------------

.PHONY: flow-timing flow-gates flow-check flow-check-faults flow-early flow-ci

flow-timing: place
	HOOLOCK_MODE=func $(call ORFS_RUN,$(CURDIR)/flow/report_placed.tcl,placed_timing_func)

flow-gates: place
	HOOLOCK_MODE=func  $(call ORFS_RUN,$(CURDIR)/flow/check_placed.tcl,check_placed_func)
	HOOLOCK_MODE=shift $(call ORFS_RUN,$(CURDIR)/flow/check_placed.tcl,check_placed_shift)

flow-check: place
	$(call ORFS_RUN,$(CURDIR)/scripts/check_floorplan.tcl,check_floorplan)

# Each case damages a copy of the placed database, or the constraints, in one
# way. Its name is the rule that must then fail: floorplan cases are held to
# check_floorplan.tcl and gate cases to check_placed.tcl.
flow-check-faults: place
	@mkdir -p $(FLOW_FAULTS)
	@for case in $(FLOW_CASES); do \
	  rule=$$(basename $${case%.*}); \
	  group=$$(basename $$(dirname $$case)); \
	  checker=$(CURDIR)/flow/check_placed.tcl; \
	  [ $$group = floorplan ] && checker=$(CURDIR)/scripts/check_floorplan.tcl; \
	  odb=$(FLOW_PLACED); sdc=; \
	  if [ $${case##*.} = tcl ]; then \
	    odb=$(FLOW_FAULTS)/$$group-$$rule.odb; \
	    HOOLOCK_FAULT=$$case HOOLOCK_FAULT_ODB=$$odb \
	      $(call ORFS_RUN,$(CURDIR)/flow/apply_fault.tcl,fault_apply_$$group-$$rule) \
	      > $(FLOW_FAULTS)/$$group-$$rule.apply.log 2>&1 \
	      || { echo "fault $$group/$$rule: could not be applied"; exit 1; }; \
	  else \
	    sdc=$$case; \
	  fi; \
	  log=$(FLOW_FAULTS)/$$group-$$rule.check.log; \
	  if HOOLOCK_MODE=func HOOLOCK_CHECK_ODB=$$odb HOOLOCK_CHECK_SDC=$$sdc \
	    $(call ORFS_RUN,$$checker,fault_check_$$group-$$rule) > $$log 2>&1; then \
	    echo "fault $$group/$$rule: not detected"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$rule:" $$log \
	    || { echo "fault $$group/$$rule: the check stopped without FAIL $$rule"; exit 1; }; \
	  echo "fault $$group/$$rule: detected, $$(grep -c '^FAIL' $$log) failing items"; \
	done

flow-early: place
	signoff run $(FLOW_SIGNOFF) --early $(FLOW_PLACED)

flow-ci:
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) place
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-gates flow-check flow-timing
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) flow-early

# ------------------------------------------------------------------------------
# Layout picture
# ------------------------------------------------------------------------------

# The committed picture is generated: 'make picture PICTURE_ODB=... PICTURE=...'.
PICTURE_ODB ?= $(FLOW_PLACED)
PICTURE     ?= runs/hoolock_pse_placed.png

.PHONY: picture
picture:
	@mkdir -p $(FLOW_WORK)/picture
	HOOLOCK_ODB=$(PICTURE_ODB) HOOLOCK_PICTURE=$(FLOW_WORK)/picture/full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -exit scripts/layout_picture.tcl > $(FLOW_WORK)/picture/picture.log 2>&1
	convert $(FLOW_WORK)/picture/full.png -resize 640x -colors 32 -strip $(PICTURE)

# ------------------------------------------------------------------------------
# Stage stamps
# ------------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, never by date,
# because the checkout is laid anew under a build folder that survives it.
# Each stamp hashes the stage's files, its sections of config.mk and the
# stamp of the stage before it.
FLOW_STAMPS := $(FLOW_WORK)/stamps
FLOW_STAGES := synth floorplan place cts route finish eco

STAGE_FILES_synth     = $(sort $(wildcard rtl/*.sv)) constraints/hoolock_pse_func.sdc
STAGE_FILES_floorplan = flow/floorplan_size.tcl flow/scan_swap.tcl flow/macro_place.tcl flow/pin_place.tcl \
                        flow/pin_order.tcl flow/pdn.tcl flow/set_rc.tcl constraints/pin_order.csv
STAGE_FILES_place     = flow/place_hook.tcl flow/sync_place.tcl flow/scan_stitch.tcl flow/global_connect.tcl
STAGE_FILES_cts       = flow/clock_detach.tcl flow/clock_leaves.tcl flow/clock_macros.tcl flow/cts_repair.tcl \
                        flow/scan_leaves.tcl \
                        flow/scan_enable.tcl flow/scan_sizes.tcl flow/scan_links.tcl
STAGE_FILES_route     = flow/route_layers.tcl flow/route_repair.tcl flow/scan_sizes.tcl
STAGE_FILES_finish    = flow/final_corners.tcl

# Section titles of config.mk, with an underscore for a space
STAGE_SECTIONS_synth     = Design Corners Synthesis
STAGE_SECTIONS_floorplan = Floorplan
STAGE_SECTIONS_place     = Placement
STAGE_SECTIONS_cts       = Clock_tree
STAGE_SECTIONS_route     = Routing
STAGE_SECTIONS_finish    = Finish

STAGE_STEPS_synth     = do-yosys-canonicalize do-yosys do-1_synth
STAGE_STEPS_floorplan = do-floorplan
STAGE_STEPS_place     = do-place
STAGE_STEPS_cts       = do-cts
STAGE_STEPS_route     = do-route
STAGE_STEPS_finish    = do-finish do-gds

config_sections = awk -v titles='$(1)' \
  'BEGIN { count = split(titles, list, " "); for (i = 1; i <= count; i++) { gsub("_", " ", list[i]); wanted[list[i]] = 1 } } \
   previous ~ /^\# -/ && /^\# / { inside = (substr($$0, 3) in wanted) } { previous = $$0 } inside' flow/config.mk

stage_hash = $(firstword $(shell { echo '$(2) $(FLOW_DONT_USE)'; $(call config_sections,$(STAGE_SECTIONS_$(1))); \
                                   cat $(STAGE_FILES_$(1)); } | sha1sum))

HASH_synth     = $(call stage_hash,synth,)
HASH_floorplan = $(call stage_hash,floorplan,$(HASH_synth))
HASH_place     = $(call stage_hash,place,$(HASH_floorplan))
HASH_cts       = $(call stage_hash,cts,$(HASH_place))
HASH_route     = $(call stage_hash,route,$(HASH_cts))
HASH_finish    = $(call stage_hash,finish,$(HASH_route))

# stage-NAME runs the stage unless its stamp matches. A stage that is redone
# first loses its own and every later stage's results and stamps, and a new
# placement the tree stage's copy of the placed chain order.
define stage_rule
.PHONY: stage-$(1)
stage-$(1): $(if $(2),stage-$(2))
	@mkdir -p $(FLOW_STAMPS)
	@if [ "$$$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" = "$$(HASH_$(1))" ]; then \
	  echo "Stage $(1): inputs unchanged"; \
	else \
	  echo "Stage $(1): inputs changed, redoing $(3)"; \
	  rm -f $(addprefix $(FLOW_STAMPS)/,$(3)); \
	  $(if $(filter place,$(3)),rm -f $(FLOW_RESULTS)/scan_chains_place.csv;) \
	  $$(ORFS) $(addprefix clean_,$(3)) && \
	  $$(ORFS) $$(STAGE_STEPS_$(1)) && \
	  echo "$$(HASH_$(1))" > $(FLOW_STAMPS)/$(1); \
	fi
endef

$(eval $(call stage_rule,synth,,synth floorplan place cts route finish))
$(eval $(call stage_rule,floorplan,synth,floorplan place cts route finish))
$(eval $(call stage_rule,place,floorplan,place cts route finish))
$(eval $(call stage_rule,cts,place,cts route finish))
$(eval $(call stage_rule,route,cts,route finish))
$(eval $(call stage_rule,finish,route,finish))

# Lists each stage's stamp against its inputs, and runs nothing.
.PHONY: flow-stamps
flow-stamps:
	@for stage in $(FLOW_STAGES); do \
	  case $$stage in \
	    synth) hash=$(HASH_synth) ;; floorplan) hash=$(HASH_floorplan) ;; place) hash=$(HASH_place) ;; \
	    cts) hash=$(HASH_cts) ;; route) hash=$(HASH_route) ;; finish) hash=$(HASH_finish) ;; \
	    eco) hash=$(HASH_eco) ;; \
	  esac; \
	  if [ "$$(cat $(FLOW_STAMPS)/$$stage 2>/dev/null)" = "$$hash" ]; then state=current; else state=stale; fi; \
	  printf '%-10s %-8s %s\n' $$stage $$state $$hash; \
	done

# ------------------------------------------------------------------------------
# Clock tree, routing and finish
# ------------------------------------------------------------------------------

FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/hoolock_pse/base

.PHONY: cts route finish flow-clocks flow-clocks-final
cts: stage-cts
route: stage-route
finish: stage-finish

# Tree figures, the SRAM clock offset and hold at every SRAM input, with
# placement parasitics after the tree and extracted ones when finished.
flow-clocks:
	HOOLOCK_REPORT_ODB=4_cts.odb HOOLOCK_REPORT=$(FLOW_REPORTS)/4_clocks.rpt \
	  $(call ORFS_RUN,$(CURDIR)/flow/report_clocks.tcl,4_clocks)

flow-clocks-final:
	HOOLOCK_REPORT_ODB=6_final.odb HOOLOCK_REPORT_SPEF=$(FLOW_SIGNED)/6_final.spef \
	  HOOLOCK_REPORT=$(FLOW_WORK)/reports/asap7/hoolock_pse/$(ECO_VARIANT)/6_clocks.rpt \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/report_clocks.tcl RUN_LOG_NAME_STEM=6_clocks

# ------------------------------------------------------------------------------
# ECO on the routed block
# ------------------------------------------------------------------------------

# The repair is a variant of its own, so the finished block stays as it is,
# and the variant's database is the one that is signed off.
ECO_VARIANT    ?= eco
ECO_RESULTS    := $(FLOW_WORK)/results/asap7/hoolock_pse/$(ECO_VARIANT)
FLOW_SIGNED    := $(ECO_RESULTS)

# The ECO also times the typical corner, where the clock slew limit applies.
ECO_CORNERS        = CORNERS='slow typical fast' TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)'
STAGE_FILES_eco    = flow/eco.tcl flow/eco_route.tcl flow/scan_enable.tcl flow/scan_sizes.tcl flow/route_layers.tcl
STAGE_SECTIONS_eco = ECO
HASH_eco           = $(call stage_hash,eco,$(HASH_finish))

.PHONY: eco stage-eco
eco: stage-eco

stage-eco: stage-finish
	@mkdir -p $(FLOW_STAMPS)
	@if [ "$$(cat $(FLOW_STAMPS)/eco 2>/dev/null)" = "$(HASH_eco)" ]; then \
	  echo "Stage eco: inputs unchanged"; \
	else \
	  echo "Stage eco: inputs changed, redoing eco"; \
	  rm -f $(FLOW_STAMPS)/eco; \
	  rm -rf $(ECO_RESULTS) $(FLOW_WORK)/logs/asap7/hoolock_pse/$(ECO_VARIANT) \
	         $(FLOW_WORK)/reports/asap7/hoolock_pse/$(ECO_VARIANT); \
	  HOOLOCK_ECO_FROM=$(FLOW_RESULTS) \
	    $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) $(ECO_CORNERS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/eco_route.tcl RUN_LOG_NAME_STEM=6_eco_route && \
	  cp $(ECO_RESULTS)/6_eco_repair.sdc $(ECO_RESULTS)/6_1_fill.sdc && \
	  cp $(ECO_RESULTS)/6_eco_repair.sdc $(ECO_RESULTS)/6_final.sdc && \
	  $(ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report do-gds && \
	  echo "$(HASH_eco)" > $(FLOW_STAMPS)/eco; \
	fi

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views are those of the signed-off block unless HANDOFF_FROM names the
# results of another finished block. HANDOFF_KIT names the folder of an
# updated kit that such a block was built on (slow.libs, typical.libs,
# fast.libs and set_rc.tcl, as make kit-update writes them), and the views
# then take its Liberty. HANDOFF_SDC_DIR names the folder of the block's
# constraints, where they are not revision A's. Each set of views goes to
# handoff/HANDOFF_NAME.
HANDOFF_FROM    ?= $(FLOW_SIGNED)
HANDOFF_NAME    ?= $(notdir $(abspath $(HANDOFF_FROM)))
HANDOFF_KIT     ?=
HANDOFF_SDC_DIR ?= $(CURDIR)/constraints
HANDOFF          = $(FLOW_WORK)/handoff/$(HANDOFF_NAME)
HANDOFF_WORK     = $(FLOW_WORK)/logs/asap7/hoolock_pse/handoff_$(HANDOFF_NAME)
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func shift

# The flow itself times no typical corner, so its Liberty is named here.
# The kit update's file lists begin with a comment line.
HANDOFF_LIBS = $(if $(HANDOFF_KIT), \
                 SLOW_LIB_FILES="$$(grep -v '^\#' $(abspath $(HANDOFF_KIT))/slow.libs)" \
                 TYPICAL_LIB_FILES="$$(grep -v '^\#' $(abspath $(HANDOFF_KIT))/typical.libs)" \
                 FAST_LIB_FILES="$$(grep -v '^\#' $(abspath $(HANDOFF_KIT))/fast.libs)" \
                 LAYER_PARASITICS_FILE=$(abspath $(HANDOFF_KIT))/set_rc.tcl, \
                 TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)')

HANDOFF_RUN = HOOLOCK_VIEWS=$(HANDOFF) HOOLOCK_VIEW_WORK=$(HANDOFF_WORK) HOOLOCK_VIEW_SDC_DIR=$(HANDOFF_SDC_DIR) \
                $(ORFS) RESULTS_DIR=$(abspath $(HANDOFF_FROM)) LOG_DIR=$(HANDOFF_WORK) \
                CORNERS='$(HANDOFF_CORNERS)' $(HANDOFF_LIBS) \
                run RUN_SCRIPT=$(CURDIR)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(2)

# The kit gives one set of extraction rules, so the block has one SPEF for
# every corner, and the Liberty views carry the corner. The flow's final
# report extracts it with those rules and the cut resistances of the layer
# RC file, as sign-off does.
.PHONY: handoff
handoff:
	@test -n "$(HANDOFF_NAME)" || { echo "handoff: HANDOFF_NAME is empty"; exit 1; }
	@for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do \
	  test -r $(HANDOFF_FROM)/$$file || { echo "handoff: no $$file in $(HANDOFF_FROM)"; exit 1; }; \
	done
	rm -rf $(HANDOFF) $(HANDOFF_WORK)
	mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	cp $(HANDOFF_FROM)/6_final.gds $(HANDOFF)/hoolock_pse.gds
	cp $(HANDOFF_FROM)/6_final.v $(HANDOFF)/hoolock_pse.v
	cp $(HANDOFF_FROM)/6_final.spef $(HANDOFF)/hoolock_pse.spef
	grep -v '^set_driving_cell' $(HANDOFF_SDC_DIR)/hoolock_pse_func.sdc > $(HANDOFF_WORK)/views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	  HOOLOCK_VIEW_CORNER=$$corner $(call HANDOFF_RUN,handoff_views,handoff_$$corner) \
	    > /dev/null || { tail -20 $(HANDOFF_WORK)/handoff_$$corner.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  HOOLOCK_VIEW_MODE=$$mode $(call HANDOFF_RUN,handoff_sdc,handoff_$$mode) \
	    > /dev/null || { tail -20 $(HANDOFF_WORK)/handoff_$$mode.log; exit 1; }; \
	done
	@HOOLOCK_VIEWS=$(HANDOFF) HOOLOCK_VIEW_CORNERS='$(HANDOFF_CORNERS)' \
	  openroad -no_init -no_splash -exit -threads 1 flow/handoff_check.tcl > $(HANDOFF_WORK)/handoff_check.log 2>&1; \
	status=$$?; \
	grep -v '^\[WARNING' $(HANDOFF_WORK)/handoff_check.log; \
	exit $$status
	@ls -l $(HANDOFF)
