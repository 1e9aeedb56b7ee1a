# ============================================================================
# khadi_qm_eco.toml : sign-off configuration of the ECO revision
# ============================================================================
# The first entry that matches a port binds, and included limits files are
# read in this order before anything here, so the ECO's 555 ps budgets come
# ahead of the locked 444 ps ones.
include = ["signoff/khadi_qm_eco.limits.toml", "signoff/khadi_qm.limits.toml", "signoff/khadi_qm.power.toml"]
design = "design.json"

[vars]
flow    = "build/flow"
variant = "eco"
base    = "base"

[files]
synth = "$flow/$variant/1_synth.v"
odb   = "$flow/$variant/6_final.odb"
gds   = "$flow/$variant/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------
# The grid's M5 straps, rails and the lower parts of its stacks share layers
# with signal wires, so only V7 to M9 are held here. The macros' places, the
# grid below V7 and the clock nets' wires need own checks.
[frozen]
start  = "$flow/$base/6_final.odb"
keep   = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["out_*", "cr_valid"]
reason = "the egress stream's 275 pins move from the east edge to the south edge, and cr_valid keeps its place but loses out_data[255] as its neighbour on the east edge"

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
sdc  = ["constraints/khadi_qm_eco_func.sdc"]

[[mode]]
name = "scan"
sdc  = ["constraints/khadi_qm_eco_scan.sdc"]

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
# The grid is the base's, so the committed bump feed points must equal those
# that the base revision built.
[[rebuilt]]
committed = "signoff/khadi_qm.power.toml"
built     = "$flow/$base/power_sources.toml"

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
# mode, which the limits files do not name.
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

# ----------------------------------------------------------------------------
# ECO size
# ----------------------------------------------------------------------------
# Cells added and moved against 3% of the base's standard cells, which are
# the final count less the ECO's additions plus its removals
[[goal]]
figure = "eco_cells_touched"
value  = "cells_added + cells_moved"

[[goal]]
figure = "eco_cells_touched_pct"
value  = "100 * (cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max    = 3.0
