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
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"
