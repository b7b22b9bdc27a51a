set fault_block [ord::get_db_block]
set fault_db [ord::get_db]

# half the standard cells swapped to SLVT
set count 0
foreach inst [$fault_block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(.*)_ASAP7_75t_L$} $name -> base] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr count
    if {$count % 2 == 0} {
      set twin [$fault_db findMaster ${base}_ASAP7_75t_SL]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
      }
    }
  }
}

# core filled past the limit
set buffer [$fault_db findMaster BUFx24_ASAP7_75t_SL]
set core [$fault_block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set buffer_area [expr {[ord::dbu_to_microns [$buffer getWidth]] * [ord::dbu_to_microns [$buffer getHeight]]}]
for {set k 0} {$k < int(0.7 * $core_area / $buffer_area)} {incr k} {
  odb::dbInst_create $fault_block $buffer fault_fill_$k
}

# last slice moved 6 um east
foreach inst [$fault_block getInsts] {
  if {[$inst getName] eq "u_slice3"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + [ord::microns_to_dbu 6.0]}] $y
  }
}
