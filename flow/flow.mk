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
