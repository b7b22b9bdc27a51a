# Deliberate faults for the floorplan check on the placed slice: it must report each of them.

# SRAM turned, so its pins face its pair's back
set ram [lindex [flow_find_macros fakeregfile_128x64 [lindex $bank_patterns 0]] 1]
$ram setPlacementStatus PLACED
$ram setOrient R0

# chain cut at one flop's scan input
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    [$inst findITerm SI] disconnect
    break
  }
}

# cell moved into an SRAM's halo
set box [[lindex [flow_find_macros fakeregfile_128x64] 0] getBBox]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$box xMax] + [ord::microns_to_dbu 0.54]}] [$box yMin]
    break
  }
}

# front-end pin moved to the north edge
set pin [lindex [[[ord::get_db_block] findBTerm {fe_op_valid[0]}] getBPins] 0]
set pin_box [lindex [$pin getBoxes] 0]
set layer [$pin_box getTechLayer]
set x_min [$pin_box xMin]
set x_max [$pin_box xMax]
set top [[[ord::get_db_block] getDieArea] yMax]
odb::dbBox_destroy $pin_box
odb::dbBox_create $pin $layer $x_min [expr {$top - 100}] $x_max $top
