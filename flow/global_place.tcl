# ============================================================================
# global_place.tcl : timing-driven global placement of khadi_qm
# ============================================================================
source flow/open.tcl
set scan_chains_open 1
open_stage 3_pdn.odb

# Synthesis buffers go, and repair buffers again by distance once placed.
# Port buffers come first so that the placer spreads them with the rest.
remove_buffers
buffer_ports

# The placer sees the free sites that legalization keeps beside each cell
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left $::env(CELL_PAD_SITES) -pad_right $::env(CELL_PAD_SITES)

# The output stage fence steers global placement only. Repair and clock
# buffers join no group and would be pushed out of it, so it is lifted here.
set region [[ord::get_db_block] findRegion egress_output]
foreach group [$region getGroups] {
  odb::dbGroup_destroy $group
}
odb::dbRegion_destroy $region

write_stage 4_1_global.odb
