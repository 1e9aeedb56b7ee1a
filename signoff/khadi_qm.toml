# ============================================================================
# khadi_qm.toml : sign-off configuration of the base revision
# ============================================================================
include = "signoff/khadi_qm.limits.toml"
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
# Flip-chip bumps over the block in a staggered array: rows 21.6 um apart
# that alternate VDD and VSS, bumps 43.2 um apart in a row, every other row
# offset by 21.6 um. Neighbouring bumps are 30.5 um apart and each rail has
# a bump every 43.2 um both ways, which is twice the M8 and M9 strap pitch,
# so every bump sits over an M9 strap of its own net. A bump is fed through
# a 16 um pad, taken as three points along its strap, 6 um apart.
[power]
sources.VDD = [
  ["M9", 7.360, 6.900], ["M9", 7.360, 12.900], ["M9", 7.360, 18.900],
  ["M9", 50.560, 6.900], ["M9", 50.560, 12.900], ["M9", 50.560, 18.900],
  ["M9", 93.760, 6.900], ["M9", 93.760, 12.900], ["M9", 93.760, 18.900],
  ["M9", 136.960, 6.900], ["M9", 136.960, 12.900], ["M9", 136.960, 18.900],
  ["M9", 180.160, 6.900], ["M9", 180.160, 12.900], ["M9", 180.160, 18.900],
  ["M9", 223.360, 6.900], ["M9", 223.360, 12.900], ["M9", 223.360, 18.900],
  ["M9", 7.360, 50.100], ["M9", 7.360, 56.100], ["M9", 7.360, 62.100],
  ["M9", 50.560, 50.100], ["M9", 50.560, 56.100], ["M9", 50.560, 62.100],
  ["M9", 93.760, 50.100], ["M9", 93.760, 56.100], ["M9", 93.760, 62.100],
  ["M9", 136.960, 50.100], ["M9", 136.960, 56.100], ["M9", 136.960, 62.100],
  ["M9", 180.160, 50.100], ["M9", 180.160, 56.100], ["M9", 180.160, 62.100],
  ["M9", 223.360, 50.100], ["M9", 223.360, 56.100], ["M9", 223.360, 62.100],
  ["M9", 7.360, 93.300], ["M9", 7.360, 99.300], ["M9", 7.360, 105.300],
  ["M9", 50.560, 93.300], ["M9", 50.560, 99.300], ["M9", 50.560, 105.300],
  ["M9", 93.760, 93.300], ["M9", 93.760, 99.300], ["M9", 93.760, 105.300],
  ["M9", 136.960, 93.300], ["M9", 136.960, 99.300], ["M9", 136.960, 105.300],
  ["M9", 180.160, 93.300], ["M9", 180.160, 99.300], ["M9", 180.160, 105.300],
  ["M9", 223.360, 93.300], ["M9", 223.360, 99.300], ["M9", 223.360, 105.300],
  ["M9", 7.360, 136.500], ["M9", 7.360, 142.500], ["M9", 7.360, 148.500],
  ["M9", 50.560, 136.500], ["M9", 50.560, 142.500], ["M9", 50.560, 148.500],
  ["M9", 93.760, 136.500], ["M9", 93.760, 142.500], ["M9", 93.760, 148.500],
  ["M9", 136.960, 136.500], ["M9", 136.960, 142.500], ["M9", 136.960, 148.500],
  ["M9", 180.160, 136.500], ["M9", 180.160, 142.500], ["M9", 180.160, 148.500],
  ["M9", 223.360, 136.500], ["M9", 223.360, 142.500], ["M9", 223.360, 148.500],
  ["M9", 7.360, 179.700], ["M9", 7.360, 185.700], ["M9", 7.360, 191.700],
  ["M9", 50.560, 179.700], ["M9", 50.560, 185.700], ["M9", 50.560, 191.700],
  ["M9", 93.760, 179.700], ["M9", 93.760, 185.700], ["M9", 93.760, 191.700],
  ["M9", 136.960, 179.700], ["M9", 136.960, 185.700], ["M9", 136.960, 191.700],
  ["M9", 180.160, 179.700], ["M9", 180.160, 185.700], ["M9", 180.160, 191.700],
  ["M9", 223.360, 179.700], ["M9", 223.360, 185.700], ["M9", 223.360, 191.700],
]
sources.VSS = [
  ["M9", 25.760, 28.500], ["M9", 25.760, 34.500], ["M9", 25.760, 40.500],
  ["M9", 68.960, 28.500], ["M9", 68.960, 34.500], ["M9", 68.960, 40.500],
  ["M9", 112.160, 28.500], ["M9", 112.160, 34.500], ["M9", 112.160, 40.500],
  ["M9", 155.360, 28.500], ["M9", 155.360, 34.500], ["M9", 155.360, 40.500],
  ["M9", 198.560, 28.500], ["M9", 198.560, 34.500], ["M9", 198.560, 40.500],
  ["M9", 241.760, 28.500], ["M9", 241.760, 34.500], ["M9", 241.760, 40.500],
  ["M9", 25.760, 71.700], ["M9", 25.760, 77.700], ["M9", 25.760, 83.700],
  ["M9", 68.960, 71.700], ["M9", 68.960, 77.700], ["M9", 68.960, 83.700],
  ["M9", 112.160, 71.700], ["M9", 112.160, 77.700], ["M9", 112.160, 83.700],
  ["M9", 155.360, 71.700], ["M9", 155.360, 77.700], ["M9", 155.360, 83.700],
  ["M9", 198.560, 71.700], ["M9", 198.560, 77.700], ["M9", 198.560, 83.700],
  ["M9", 241.760, 71.700], ["M9", 241.760, 77.700], ["M9", 241.760, 83.700],
  ["M9", 25.760, 114.900], ["M9", 25.760, 120.900], ["M9", 25.760, 126.900],
  ["M9", 68.960, 114.900], ["M9", 68.960, 120.900], ["M9", 68.960, 126.900],
  ["M9", 112.160, 114.900], ["M9", 112.160, 120.900], ["M9", 112.160, 126.900],
  ["M9", 155.360, 114.900], ["M9", 155.360, 120.900], ["M9", 155.360, 126.900],
  ["M9", 198.560, 114.900], ["M9", 198.560, 120.900], ["M9", 198.560, 126.900],
  ["M9", 241.760, 114.900], ["M9", 241.760, 120.900], ["M9", 241.760, 126.900],
  ["M9", 25.760, 158.100], ["M9", 25.760, 164.100], ["M9", 25.760, 170.100],
  ["M9", 68.960, 158.100], ["M9", 68.960, 164.100], ["M9", 68.960, 170.100],
  ["M9", 112.160, 158.100], ["M9", 112.160, 164.100], ["M9", 112.160, 170.100],
  ["M9", 155.360, 158.100], ["M9", 155.360, 164.100], ["M9", 155.360, 170.100],
  ["M9", 198.560, 158.100], ["M9", 198.560, 164.100], ["M9", 198.560, 170.100],
  ["M9", 241.760, 158.100], ["M9", 241.760, 164.100], ["M9", 241.760, 170.100],
  ["M9", 25.760, 201.300], ["M9", 25.760, 207.300], ["M9", 25.760, 213.300],
  ["M9", 68.960, 201.300], ["M9", 68.960, 207.300], ["M9", 68.960, 213.300],
  ["M9", 112.160, 201.300], ["M9", 112.160, 207.300], ["M9", 112.160, 213.300],
  ["M9", 155.360, 201.300], ["M9", 155.360, 207.300], ["M9", 155.360, 213.300],
  ["M9", 198.560, 201.300], ["M9", 198.560, 207.300], ["M9", 198.560, 213.300],
  ["M9", 241.760, 201.300], ["M9", 241.760, 207.300], ["M9", 241.760, 213.300],
]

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
