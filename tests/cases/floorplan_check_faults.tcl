# ============================================================================
# floorplan_check_faults.tcl : faults that the floorplan check must catch
# ============================================================================

# Signals allowed on M8
set ::env(MAX_ROUTING_LAYER) M8

# One cell buffer macro turned on its side
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

# The ingress valid pin moved to the north edge
set pin [lindex [[[ord::get_db_block] findBTerm in_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set die [[ord::get_db_block] getDieArea]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer 10000 [expr {[$die yMax] - 192}] 10024 [$die yMax]

# Chain 3 cut after its tenth flop
lassign [trace_scan_chain [ord::get_db_block] 3] end flops
[[lindex $flops 10] findITerm SI] disconnect
