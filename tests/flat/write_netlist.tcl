source [file dirname [info script]]/../../flow/lib/kit.tcl

# NETLIST
# Fill, decap and tap cells have no timing view, so they stay out of the netlist.
read_db $::env(FLAT_DB)
write_verilog -remove_cells [concat $kit_fill_cells $kit_tap_cell] $::env(FLAT_NETLIST)

# SLICE PINS
# The slice's own ports, or the pins of the abstract that the top was placed with, one line a
# pin with its shapes in database units, so that the two levels can be compared.
set slice hwc_slice
set block [ord::get_db_block]
set lines {}
if {[$block getName] eq $slice} {
  foreach bterm [$block getBTerms] {
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend lines [concat [$bterm getName] [lsort $shapes]]
  }
} else {
  set master NULL
  foreach lib [[ord::get_db] getLibs] {
    set found [$lib findMaster $slice]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  if {$master eq "NULL"} {
    error "$::env(FLAT_DB) holds no $slice abstract"
  }
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend lines [concat [$mterm getName] [lsort $shapes]]
  }
}
set handle [open $::env(FLAT_PINS) w]
puts $handle [join [lsort $lines] \n]
close $handle
