# ============================================================================
# khadi_qm.toml : sign-off configuration of the base revision
# ============================================================================
include = ["signoff/khadi_qm.limits.toml", "signoff/khadi_qm.power.toml"]
design = "design.json"

# A variant's flow output, for example -D variant=dev -D flow=build/flowdev
[vars]
flow    = "build/flow"
variant = "base"

[files]
synth = "$flow/$variant/1_synth.v"
odb   = "$flow/$variant/6_final.odb"
gds   = "$flow/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and are stitched after global placement, so the synthesized netlist has no chains"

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
# Clock domain crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_core_reset_sync.stage[*]_reg"]
reason = "core reset pin into its three-flop qm_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset_sync.stage[*]_reg"]
reason = "ring reset pin into its three-flop qm_reset_sync"

[[crossing]]
scheme = "reset"
from   = ["u_core_reset_sync.stage[2]_reg", "u_ring_reset_sync.stage[2]_reg"]
reason = "each domain's synchronized reset enters the other domain through a two-flop qm_sync in the ring node"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.ring_request_reg", "u_ring_node.acknowledge_reg"]
reason = "request and acknowledge lines of the four-phase ring handshake, each through a two-flop qm_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write_reg", "u_ring_node.request_address[*]_reg", "u_ring_node.request_data[*]_reg"]
reason = "request fields are held while the request line is high and taken on the synchronized request line"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.held_tag_reg", "u_ring_node.held_status[*]_reg", "u_ring_node.held_data[*]_reg"]
reason = "response fields are held while the acknowledge line is high and taken on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Power sources
# ----------------------------------------------------------------------------
# The bump feed points on the M9 straps are generated from the power grid by
# flow/power_sources.tcl, and the committed copy must equal the one built.
[[rebuilt]]
committed = "signoff/khadi_qm.power.toml"
built     = "$flow/$variant/power_sources.toml"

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
