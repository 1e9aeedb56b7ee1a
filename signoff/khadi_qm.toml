# ============================================================================
# khadi_qm.toml : sign-off configuration of the base revision
# ============================================================================
include = "signoff/khadi_qm.limits.toml"
design = "design.json"

[files]
synth = "build/flow/base/1_synth.v"
odb   = "build/flow/base/6_final.odb"
gds   = "build/flow/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/khadi_qm_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/khadi_qm_scan.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Ports the specification leaves open
# ----------------------------------------------------------------------------
# Clocks, resets and scan_en in func, and every port in the 10 ns scan shift
# mode, which the locked entries do not name.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5
