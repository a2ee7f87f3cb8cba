# ==============================================================================
# checks.mk : the project's own sign-off checks
# ==============================================================================

FLOW_HOME          ?= /opt/orfs/flow
CHECKS_WORK        := $(CURDIR)/build/checks
CHECKS_RESULTS     ?= $(CURDIR)/build/flow/results/asap7/hoolock_pse/base
CHECKS_ODB         ?= $(CURDIR)/build/flow/results/asap7/hoolock_pse/eco/6_final.odb
CHECKS_FAULT_ODB   ?= $(CHECKS_RESULTS)/3_place.odb
CHECKS_CHAINS      ?= $(CHECKS_RESULTS)/scan_chains.csv
CHECKS_NETLIST     ?=
CHECKS_SOURCES     ?= $(CURDIR)
CHECKS_SLVT_LIMIT  ?= 32
CHECKS_THREADS     ?= 2
CHECKS_NAME         = $(basename $(notdir $(CHECKS_ODB)))

CHECKS_OPENROAD = openroad -no_init -exit -threads $(CHECKS_THREADS)

# The floorplan check runs inside the flow's environment, with its logs kept
# here and its results read from the flow.
CHECKS_FLOORPLAN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                     DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                     WORK_HOME=$(CHECKS_WORK)/floorplan \
                     RESULTS_DIR=$(CHECKS_RESULTS) \
                     NUM_CORES=$(CHECKS_THREADS) \
                     run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

.PHONY: checks checks-faults exception-counts
.PHONY: checks-scan checks-reset checks-vt checks-floorplan
.PHONY: checks-scan-faults checks-reset-faults checks-vt-faults checks-floorplan-faults

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

# Every check runs, and the target fails if any of them failed.
checks:
	@failed=; \
	for check in scan reset vt floorplan; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks failed:$$failed"; exit 1; fi; \
	echo "checks: all passed"

checks-scan:
	@mkdir -p $(CHECKS_WORK)/netlist
	@netlist=$(CHECKS_NETLIST); \
	if [ -z "$$netlist" ]; then \
	  netlist=$(CHECKS_WORK)/netlist/$(CHECKS_NAME).v; \
	  [ -r $(CHECKS_ODB) ] || { echo "FAIL scan_inputs: $(CHECKS_ODB) is missing"; exit 1; }; \
	  HOOLOCK_ODB=$(CHECKS_ODB) HOOLOCK_NETLIST=$$netlist \
	    $(CHECKS_OPENROAD) scripts/copy_database.tcl > $(CHECKS_WORK)/netlist/$(CHECKS_NAME).log 2>&1 \
	    || { echo "FAIL scan_inputs: no netlist written from $(CHECKS_ODB)"; exit 1; }; \
	fi; \
	THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh $$netlist $(CHECKS_CHAINS) \
	  $(CHECKS_WORK)/scan_shift/$$(basename $${netlist%.*})

checks-reset:
	@scripts/reset_x.sh $(CHECKS_SOURCES) $(CHECKS_WORK)/reset_x/$(if $(filter $(CURDIR),$(CHECKS_SOURCES)),rtl,$(notdir $(CHECKS_SOURCES)))

checks-vt:
	@mkdir -p $(CHECKS_WORK)/vt
	@HOOLOCK_ODB=$(CHECKS_ODB) HOOLOCK_SLVT_LIMIT=$(CHECKS_SLVT_LIMIT) \
	  $(CHECKS_OPENROAD) scripts/check_vt.tcl > $(CHECKS_WORK)/vt/$(CHECKS_NAME).log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|vt_share)' $(CHECKS_WORK)/vt/$(CHECKS_NAME).log \
	  || echo "FAIL vt_share: no verdict in $(CHECKS_WORK)/vt/$(CHECKS_NAME).log"; \
	[ $$status -eq 0 ] && grep -q '^PASS vt_share:' $(CHECKS_WORK)/vt/$(CHECKS_NAME).log

checks-floorplan:
	@mkdir -p $(CHECKS_WORK)/floorplan
	@HOOLOCK_CHECK_ODB=$(CHECKS_ODB) \
	  $(CHECKS_FLOORPLAN) RUN_LOG_NAME_STEM=check_floorplan_$(CHECKS_NAME) \
	  > $(CHECKS_WORK)/floorplan/$(CHECKS_NAME).log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|check_floorplan)' $(CHECKS_WORK)/floorplan/$(CHECKS_NAME).log \
	  || echo "FAIL floorplan: no verdict in $(CHECKS_WORK)/floorplan/$(CHECKS_NAME).log"; \
	[ $$status -eq 0 ] && grep -q '^check_floorplan: all passed' $(CHECKS_WORK)/floorplan/$(CHECKS_NAME).log

# ------------------------------------------------------------------------------
# Exception counts
# ------------------------------------------------------------------------------

EXCEPTION_ODB      ?= $(CHECKS_ODB)
EXCEPTION_SPEF     ?= $(dir $(EXCEPTION_ODB))6_final.spef
EXCEPTION_SDC_DIR  ?= $(CURDIR)/constraints
EXCEPTION_MODES    ?= func shift
EXCEPTION_NAME     ?= $(notdir $(patsubst %/,%,$(dir $(abspath $(EXCEPTION_ODB)))))
EXCEPTION_WORK     := $(CURDIR)/build/exception_counts/$(EXCEPTION_NAME)

# Each mode is read in a session of its own on the extracted block. The
# table adds up the path exceptions' endpoints once for each exception, and
# the endpoints that the modes time once for each mode.
exception-counts:
	@rm -rf $(EXCEPTION_WORK)
	@mkdir -p $(EXCEPTION_WORK)
	@status=0; \
	for mode in $(EXCEPTION_MODES); do \
	  HOOLOCK_MODE=$$mode \
	  HOOLOCK_EXCEPTION_ODB=$(abspath $(EXCEPTION_ODB)) \
	  HOOLOCK_EXCEPTION_SPEF=$(abspath $(EXCEPTION_SPEF)) \
	  HOOLOCK_EXCEPTION_SDC=$(abspath $(EXCEPTION_SDC_DIR))/hoolock_pse_$$mode.sdc \
	  HOOLOCK_EXCEPTION_COUNTS=$(EXCEPTION_WORK)/$$mode.counts \
	    $(ORFS) NUM_CORES=$(CHECKS_THREADS) WORK_HOME=$(EXCEPTION_WORK)/flow LOG_DIR=$(EXCEPTION_WORK) \
	    run RUN_SCRIPT=$(CURDIR)/scripts/exception_counts.tcl RUN_LOG_NAME_STEM=$$mode \
	    > /dev/null 2>&1 || status=1; \
	  grep -E '^(FAIL|exception_counts:)' $(EXCEPTION_WORK)/$$mode.log \
	    || { echo "FAIL exception_counts: no verdict in $(EXCEPTION_WORK)/$$mode.log"; status=1; }; \
	done; \
	awk -v modes='$(EXCEPTION_MODES)' -v block='$(abspath $(EXCEPTION_ODB))' ' \
	  FNR == 1 { files++ } \
	  $$1 == "timed" && NF == 3 && $$3 ~ /^[0-9]+$$/ { timed[$$2] = $$3; total_timed += $$3; next } \
	  ($$1 == "path" || $$1 == "case") && NF >= 5 && $$4 == "0" { \
	    print "FAIL exception_counts: " $$3 " matches no endpoint"; bad = 1; next } \
	  ($$1 == "path" || $$1 == "case") && NF >= 5 && $$4 ~ /^[1-9][0-9]*$$/ { \
	    row[++rows] = sprintf("%-6s %-26s %9d  %s", $$2, $$3, $$4, substr($$0, index($$0, $$5))); \
	    count[$$1]++; covered[$$1] += $$4; next } \
	  { print "FAIL exception_counts: unparsed line in " FILENAME ": " $$0; bad = 1 } \
	  END { \
	    modes_count = split(modes, list, " "); \
	    for (i = 1; i <= modes_count; i++) if (!(list[i] in timed)) { print "FAIL exception_counts: no timed endpoints for mode " list[i]; bad = 1 } \
	    if (bad || files != modes_count) exit 1; \
	    print "Block " block "\n"; \
	    printf "%-6s %-26s %9s  %s\n", "Mode", "Line", "Endpoints", "Exception"; \
	    for (i = 1; i <= rows; i++) print row[i]; \
	    printf "\nExceptions           %d (%d on paths, %d case analysis)\n", count["path"] + count["case"], count["path"], count["case"]; \
	    printf "Excepted endpoints   %d (path exceptions)\n", covered["path"]; \
	    printf "Timed endpoints      %d (", total_timed; \
	    for (i = 1; i <= modes_count; i++) printf "%s%s %d", (i > 1 ? ", " : ""), list[i], timed[list[i]]; \
	    print ")" }' \
	  $(foreach mode,$(EXCEPTION_MODES),$(EXCEPTION_WORK)/$(mode).counts) > $(EXCEPTION_WORK)/table.txt \
	  || { cat $(EXCEPTION_WORK)/table.txt; echo "FAIL exception_counts: no table"; exit 1; }; \
	cat $(EXCEPTION_WORK)/table.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Faults
# ------------------------------------------------------------------------------

# Each fault damages a copy of the placed database, or of the RTL, in one way,
# and the check must then fail with the rule given for it.
checks-faults:
	@failed=; \
	for check in scan reset vt floorplan; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-$$check-faults || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks-faults failed:$$failed"; exit 1; fi; \
	echo "checks-faults: every fault detected"

# A broken link shows at the ports, two swapped elements only in the order.
checks-scan-faults:
	@mkdir -p $(CHECKS_WORK)/faults
	@clean=$(CHECKS_WORK)/faults/scan-clean.v; \
	HOOLOCK_ODB=$(CHECKS_FAULT_ODB) HOOLOCK_NETLIST=$$clean \
	  $(CHECKS_OPENROAD) scripts/copy_database.tcl > $$clean.log 2>&1 \
	  || { echo "fault scan: no netlist written from $(CHECKS_FAULT_ODB)"; exit 1; }; \
	for case in broken_link:scan_shift swapped_elements:scan_order; do \
	  name=$${case%%:*}; rule=$${case##*:}; \
	  netlist=$(CHECKS_WORK)/faults/scan-$$name.v; \
	  HOOLOCK_ODB=$(CHECKS_FAULT_ODB) HOOLOCK_FAULT=$(CURDIR)/tests/cases/scan/$$name.tcl HOOLOCK_NETLIST=$$netlist \
	    $(CHECKS_OPENROAD) scripts/copy_database.tcl > $$netlist.log 2>&1 \
	    || { echo "fault scan/$$name: could not be applied"; exit 1; }; \
	  ! cmp -s $$clean $$netlist || { echo "fault scan/$$name: the netlist did not change"; exit 1; }; \
	  log=$(CHECKS_WORK)/faults/scan-$$name.check.log; \
	  if THREADS=$(CHECKS_THREADS) scripts/scan_shift.sh $$netlist $(CHECKS_CHAINS) \
	      $(CHECKS_WORK)/faults/scan-$$name > $$log 2>&1; then \
	    echo "fault scan/$$name: not detected"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$rule:" $$log || { echo "fault scan/$$name: the check stopped without FAIL $$rule"; exit 1; }; \
	  grep '^FAIL' $$log | sed "s|^|fault scan/$$name: |"; \
	done

checks-reset-faults:
	@for case in $(sort $(wildcard tests/cases/reset/*.sed)); do \
	  name=$$(basename $${case%.sed}); \
	  copy=$(CHECKS_WORK)/faults/reset-$$name; \
	  rm -rf $$copy; mkdir -p $$copy/src; \
	  cp -r rtl models design.json $$copy/src/; \
	  sed -i -f $$case $$copy/src/rtl/$$name.sv; \
	  ! cmp -s rtl/$$name.sv $$copy/src/rtl/$$name.sv || { echo "fault reset/$$name: the RTL did not change"; exit 1; }; \
	  if scripts/reset_x.sh $$copy/src $$copy/run > $$copy/check.log 2>&1; then \
	    echo "fault reset/$$name: not detected"; exit 1; \
	  fi; \
	  grep -q '^FAIL reset_control:' $$copy/check.log || { echo "fault reset/$$name: the check stopped without FAIL reset_control"; exit 1; }; \
	  grep '^FAIL' $$copy/check.log | sed "s|^|fault reset/$$name: |"; \
	done

# The limit is set just under the share measured on the placed database.
checks-vt-faults:
	@mkdir -p $(CHECKS_WORK)/faults
	@log=$(CHECKS_WORK)/faults/vt-measure.log; \
	HOOLOCK_ODB=$(CHECKS_FAULT_ODB) $(CHECKS_OPENROAD) scripts/check_vt.tcl > $$log 2>&1 \
	  || { echo "fault vt: the placed database does not pass"; exit 1; }; \
	share=$$(sed -n 's/^PASS vt_share: SLVT \([0-9.]*\)%.*/\1/p' $$log); \
	[ -n "$$share" ] || { echo "fault vt: no share in $$log"; exit 1; }; \
	limit=$$(echo "$$share - 0.01" | bc); \
	log=$(CHECKS_WORK)/faults/vt-limit.log; \
	if HOOLOCK_ODB=$(CHECKS_FAULT_ODB) HOOLOCK_SLVT_LIMIT=$$limit \
	    $(CHECKS_OPENROAD) scripts/check_vt.tcl > $$log 2>&1; then \
	  echo "fault vt/limit: not detected"; exit 1; \
	fi; \
	grep -q '^FAIL vt_share:' $$log || { echo "fault vt/limit: the check stopped without FAIL vt_share"; exit 1; }; \
	grep '^FAIL' $$log | sed 's|^|fault vt/limit: |'; \
	for case in $(sort $(wildcard $(CURDIR)/tests/cases/vt/*.tcl)); do \
	  name=$$(basename $${case%.tcl}); \
	  odb=$(CHECKS_WORK)/faults/vt-$$name.odb; \
	  HOOLOCK_ODB=$(CHECKS_FAULT_ODB) HOOLOCK_FAULT=$$case HOOLOCK_COPY_ODB=$$odb \
	    $(CHECKS_OPENROAD) scripts/copy_database.tcl > $$odb.log 2>&1 \
	    || { echo "fault vt/$$name: could not be applied"; exit 1; }; \
	  log=$(CHECKS_WORK)/faults/vt-$$name.check.log; \
	  if HOOLOCK_ODB=$$odb $(CHECKS_OPENROAD) scripts/check_vt.tcl > $$log 2>&1; then \
	    echo "fault vt/$$name: not detected"; exit 1; \
	  fi; \
	  grep -q '^FAIL vt_share:' $$log || { echo "fault vt/$$name: the check stopped without FAIL vt_share"; exit 1; }; \
	  grep '^FAIL' $$log | sed "s|^|fault vt/$$name: |"; \
	done

# The runner must check the database it is given, so a damaged copy fails
# on the damaged rule, and a database that is not there fails too.
checks-floorplan-faults:
	@mkdir -p $(CHECKS_WORK)/faults
	@odb=$(CHECKS_WORK)/faults/floorplan-macro_orientation.odb; \
	HOOLOCK_ODB=$(CHECKS_FAULT_ODB) HOOLOCK_FAULT=$(CURDIR)/tests/cases/floorplan/macro_orientation.tcl HOOLOCK_COPY_ODB=$$odb \
	  $(CHECKS_OPENROAD) scripts/copy_database.tcl > $$odb.log 2>&1 \
	  || { echo "fault floorplan/macro_orientation: could not be applied"; exit 1; }; \
	for case in $$odb:macro_orientation $(CHECKS_WORK)/faults/absent.odb:inputs; do \
	  target=$${case%%:*}; rule=$${case##*:}; \
	  log=$(CHECKS_WORK)/faults/floorplan-$$rule.check.log; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) checks-floorplan CHECKS_ODB=$$target > $$log 2>&1; then \
	    echo "fault floorplan/$$rule: not detected"; exit 1; \
	  fi; \
	  grep -q "^FAIL $$rule:" $$log || { echo "fault floorplan/$$rule: the check stopped without FAIL $$rule"; exit 1; }; \
	  grep '^FAIL' $$log | sed "s|^|fault floorplan/$$rule: |"; \
	done
