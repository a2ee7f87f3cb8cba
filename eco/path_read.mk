# ==============================================================================
# path_read.mk : revision B sources, patched onto a copy
# ==============================================================================

PATH_READ_WORK    := $(CURDIR)/build/path_read
PATH_READ_SRC     := $(PATH_READ_WORK)/src
PATH_READ_DESIGN  := $(PATH_READ_WORK)/design.json
PATH_READ_COPY    := rtl tb model models constraints tests design.json
PATH_READ_PATCHES ?= eco/path_read/rtl.patch eco/path_read/constraints.patch \
                     eco/path_read/model.patch eco/path_read/bench.patch

# ------------------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------------------

# The copy is laid again when the content of revision A's sources or of a
# patch changes, never by date. Its design file names the copy's files from
# the project's root, so the sign-off command reads it like design.json.
.PHONY: path-read-source
path-read-source:
	@mkdir -p $(PATH_READ_WORK)
	@for patch in $(PATH_READ_PATCHES); do \
	  test -s $$patch || { echo "path-read-source: no patch $$patch"; exit 1; }; \
	done
	@hash=$$({ echo '$(PATH_READ_PATCHES)'; find $(PATH_READ_COPY) eco/path_read_design.py -type f | sort | xargs cat; \
	          cat $(PATH_READ_PATCHES); } | sha1sum | cut -d' ' -f1); \
	if [ "$$(cat $(PATH_READ_WORK)/source.stamp 2>/dev/null)" = "$$hash" ] && [ -r $(PATH_READ_DESIGN) ]; then \
	  echo "path-read-source: inputs unchanged"; \
	else \
	  rm -rf $(PATH_READ_SRC) $(PATH_READ_DESIGN) $(PATH_READ_WORK)/source.stamp && mkdir -p $(PATH_READ_SRC) && \
	  cp -r $(PATH_READ_COPY) $(PATH_READ_SRC)/ && \
	  for patch in $(PATH_READ_PATCHES); do \
	    patch -p1 -s --no-backup-if-mismatch -d $(PATH_READ_SRC) < $$patch \
	      || { echo "path-read-source: $$patch does not apply"; exit 1; }; \
	  done && \
	  python3 eco/path_read_design.py $(PATH_READ_SRC)/design.json build/path_read/src > $(PATH_READ_DESIGN) && \
	  echo "$$hash" > $(PATH_READ_WORK)/source.stamp && \
	  echo "path-read-source: $(PATH_READ_SRC) patched with $(words $(PATH_READ_PATCHES)) patches"; \
	fi

# ------------------------------------------------------------------------------
# Function of revision B
# ------------------------------------------------------------------------------

PATH_READ_SIGNOFF := signoff/hoolock_pse_path_read.toml
PATH_READ_THREADS ?= 4

.PHONY: path-read-function path-read-state-bench
path-read-function: path-read-source kit-update
	signoff run $(PATH_READ_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(PATH_READ_THREADS) \
	  --out $(BUILD)/signoff/path_read_function

# The bank-word comparison, with the bench's taps, on the patched copy, which
# holds revision B's bench.mk beside its sources.
path-read-state-bench: path-read-source
	$(MAKE) --no-print-directory -C $(PATH_READ_SRC) -f tb/bench.mk bench state-fault THREADS=$(PATH_READ_THREADS) \
	  BENCH_DIR=$(PATH_READ_WORK)/bench

# ------------------------------------------------------------------------------
# Models
# ------------------------------------------------------------------------------

# Revision B's models run from the copy into a build folder of their own, so
# that make model keeps revision A's results in build/model.
PATH_READ_MODEL := $(PATH_READ_WORK)/model

.PHONY: path-read-model path-read-model-faults
path-read-model: path-read-source
	$(MAKE) -C $(PATH_READ_SRC) -f model/model.mk model MODEL_BUILD=$(PATH_READ_MODEL)

path-read-model-faults: path-read-source
	$(MAKE) -C $(PATH_READ_SRC) -f model/model.mk model-faults MODEL_BUILD=$(PATH_READ_MODEL)

# ------------------------------------------------------------------------------
# Early constraint checks of both ECO levels
# ------------------------------------------------------------------------------

# Neither ECO level is placed in CI, so each is held to its limits on its
# synthesised netlist: the kit update on the frozen netlist, revision B on
# the resynthesised one.
.PHONY: eco-levels-early
eco-levels-early: kit-update path-read-synth
	$(MAKE) --no-print-directory synth
	signoff run $(KIT_ECO_SIGNOFF) --early $(FLOW_RESULTS)/1_2_yosys.v -j $(PATH_READ_THREADS)
	signoff run $(PATH_READ_SIGNOFF) --early $(PATH_READ_RESULTS)/1_2_yosys.v -j $(PATH_READ_THREADS)
