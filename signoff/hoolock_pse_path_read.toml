# ============================================================================
# hoolock_pse_path_read.toml : sign-off configuration of revision B
# ============================================================================

# The second file holds the ECO's changes to the frozen block (the gates that
# it removes, its new clock cells and registers) and the number of nets that
# it changes. The ECO writes it, and [[rebuilt]] below holds the committed
# copy to the one just built.
include = ["signoff/hoolock_pse.limits.toml", "signoff/hoolock_pse_path_read.frozen.toml"]
design  = "build/path_read/design.json"

# The block has about 70,000 cells after the tree and repair, so every
# tool's time-out is tripled.
patience = 3

# The start is the kit-update block, and the signed-off layout revision B's
# ECO on it.
[vars]
kit_odb = "build/flow/results/asap7/hoolock_pse/kit_eco/6_final.odb"
synth   = "build/flow/results/asap7/hoolock_pse/path_read/1_2_yosys.v"
layout  = "build/flow/results/asap7/hoolock_pse/path_read"

[files]
synth = "$synth"
odb   = "$layout/6_final.odb"
gds   = "$layout/6_final.gds"

# ----------------------------------------------------------------------------
# Corners on the updated kit
# ----------------------------------------------------------------------------

# make kit-update writes these copies of the installed Liberty and
# extraction rules.
[[corner]]
name = "SS"
role = "slow"
lib  = ["build/kit_eco/kit/lib/asap7sc7p5t_*_SS_*"]
rcx  = "build/kit_eco/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib  = ["build/kit_eco/kit/lib/asap7sc7p5t_*_TT_*"]
rcx  = "build/kit_eco/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib  = ["build/kit_eco/kit/lib/asap7sc7p5t_*_FF_*"]
rcx  = "build/kit_eco/kit/rcx_patterns.rules"

# ----------------------------------------------------------------------------
# Frozen block
# ----------------------------------------------------------------------------

# Every cell that the patch keeps stays where it is, on the same clock tree,
# under the same power straps. The function changes, so logic is not kept.
[frozen]
start  = "$kit_odb"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the path read is a functional ECO: the gates that it leaves dead are removed, and its new registers take their clock from new leaf buffers or clock gates on ungated branches, or from added pins on ungated leaves"

[[goal]]
figure = "cells_moved"
max    = 0

[[rebuilt]]
committed = "signoff/hoolock_pse_path_read.frozen.toml"
built     = "$layout/frozen.toml"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["build/path_read/src/constraints/hoolock_pse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/path_read/src/constraints/hoolock_pse_shift.sdc"]

# ----------------------------------------------------------------------------
# Ports outside the specification's budgets
# ----------------------------------------------------------------------------

# Scan ports in functional operation keep the tightest budget of their
# direction, since the shift budget does not fit in a core period.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.555]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# In scan shift every port has the scan ports' 2.0 ns.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# Clocks and resets take the same driver and load as every other port.
[[timing.port]]
name      = "*"
modes     = ["func"]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["desc_data[92]", "desc_data[93]", "desc_data[94]", "desc_data[95]",
          "fb_data[60]", "fb_data[61]", "fb_data[62]", "fb_data[63]"]
reason = "reserved descriptor bits 95:92 and value bits 19:16 of feedback are ignored by the specification"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.meta"]
reason = "raw core reset, synchronised in core_clk by two stages"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.meta"]
reason = "raw ring reset, synchronised in ring_clk by two stages"

[[crossing]]
scheme = "synchroniser"
from   = ["u_core.u_arbiter.core_running",
          "u_ring.u_config_cdc.want",
          "u_ring.u_config_cdc.u_source.req", "u_ring.u_config_cdc.u_sink.ack",
          "u_ring.u_catalog_cdc.u_source.req", "u_ring.u_catalog_cdc.u_sink.ack",
          "u_ring.u_snapshot_cdc.u_source.req", "u_ring.u_snapshot_cdc.u_sink.ack",
          "u_ring.u_path_read_cdc.u_source.req", "u_ring.u_path_read_cdc.u_sink.ack"]
reason = "level signals of the core-running flag, the copy request and the four four-phase handshakes"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_config_cdc.hold"]
to     = ["u_ring.u_config_cdc.cfg_def_srtt", "u_ring.u_config_cdc.cfg_def_weight",
          "u_ring.u_config_cdc.cfg_def_window", "u_ring.u_config_cdc.cfg_max_weight",
          "u_ring.u_config_cdc.cfg_max_window", "u_ring.u_config_cdc.cfg_probe_gap"]
reason = "held configuration, loaded only while its handshake is idle and taken by the core on the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_catalog_cdc.cat_wr_data", "u_ring.u_catalog_cdc.cat_wr_index"]
to     = ["u_core.u_catalog_unit.u_catalog.u_macro.wd_in", "u_core.u_catalog_unit.u_catalog.u_macro.addr_in"]
reason = "held catalog entry, loaded only while its handshake is idle and written by the core after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_snapshot_cdc.hold"]
to     = ["u_ring.u_snapshot_cdc.ring_counters"]
reason = "counters held by the core on the synchronised request and copied by the ring on the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_path_read_cdc.handle"]
reason = "held handle, loaded only while its handshake is idle and read by the core after the synchronised request"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.u_path_read_cdc.hold"]
to     = ["u_ring.u_path_read_cdc.ring_result"]
reason = "path read result held by the core before its acknowledge rises and copied by the ring on the synchronised acknowledge"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into nine chains after placement"

# ----------------------------------------------------------------------------
# Faults of the path read
# ----------------------------------------------------------------------------

# Each mutant is applied to the patched copy of the RTL, and the bench must
# fail on it.
[[fault]]
patch = "tests/cases/path_read/capture_no_bypass.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/path_read/slot_steal.patch"
fails = "bench"
