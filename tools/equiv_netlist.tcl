# Netlist of a stage database for equivalence: the whole netlist, and a copy without the scan
# outputs, which the reference leaves out too.

set stage_db $::env(EQUIV_STAGE_DB)
set netlist $::env(EQUIV_NETLIST)
set functional_netlist $::env(EQUIV_FUNCTIONAL_NETLIST)

read_db $stage_db

# Tap and filler cells have no function and no Liberty view.
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
      lappend physical_cells [$master getName]
    }
  }
}

file mkdir [file dirname $netlist] [file dirname $functional_netlist]
write_verilog -remove_cells $physical_cells $netlist

# FUNCTIONAL COPY
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_out(\[[0-9]+\])?$} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
    incr removed
  }
}
if {$removed == 0} {
  error "no scan_out port in $stage_db"
}
puts "equivalence netlist: $removed scan outputs removed"
write_verilog -remove_cells $physical_cells $functional_netlist
