# ============================================================================
# hoolock_pse.toml : sign-off configuration of the path selector
# ============================================================================

include = "signoff/hoolock_pse.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/hoolock_pse/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/hoolock_pse/base/6_final.odb"
gds   = "build/flow/results/asap7/hoolock_pse/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/hoolock_pse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/hoolock_pse_shift.sdc"]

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
