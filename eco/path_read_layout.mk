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
.PHONY: path-read-cones
path-read-cones: path-read-synth kit-update
	@mkdir -p $(PATH_READ_ECO_WORK)
	@test -r $(PATH_READ_FROM)/6_final.odb || { echo "path-read-cones: no kit-update block $(PATH_READ_FROM)/6_final.odb"; exit 1; }
	HOOLOCK_PATH_READ_FROM=$(PATH_READ_FROM) HOOLOCK_DATABASE_NETS=$(PATH_READ_ECO_WORK)/database_nets.txt \
	  openroad -no_init -exit -threads $(PATH_READ_THREADS) eco/path_read_nets.tcl > $(PATH_READ_ECO_WORK)/nets.log 2>&1
	set -o pipefail; HOOLOCK_NETLIST_A=$(PATH_READ_BASE)/1_2_yosys.v HOOLOCK_NETLIST_B=$(PATH_READ_RESULTS)/1_2_yosys.v \
	  HOOLOCK_LEFS="$$($(call KIT_QUERY,SC_LEF)) $$($(call KIT_QUERY,ADDITIONAL_LEFS))" \
	  HOOLOCK_LIBERTY="$$(grep -v '^#' $(KIT)/slow.libs)" \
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
                   RCX_RULES=$(KIT)/rcx_patterns.rules

.PHONY: path-read-patch
path-read-patch: path-read-cones
	HOOLOCK_PATH_READ_FROM=$(PATH_READ_FROM) HOOLOCK_CONES=$(PATH_READ_CONES) \
	  $(PATH_READ_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/path_read_patch.tcl RUN_LOG_NAME_STEM=6_path_read_patch
