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

# CLOCK GATE COPIES
# The top's layout copies a gate that clocks SRAMs and registers, and the copy clocks the SRAMs.
# The reference has the one gate, and eqcheck relates copies of gates only between registers that
# it pairs one to one, which the top's proof does not. Each copy's loads go back to its original
# once the copy is seen to take the same enable and test enable, and a clock from the same net
# through buffers alone. EQUIV_CASE, where given, is a script that edits the design first.
if {[info exists ::env(EQUIV_CASE)] && $::env(EQUIV_CASE) ne ""} {
  source $::env(EQUIV_CASE)
}

proc equiv_clock_source {iterm} {
  set net [$iterm getNet]
  while {[$net getFirstOutput] ne "NULL"} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set merged 0
foreach inst [$block getInsts] {
  if {![regexp {^(.+)_sram$} [$inst getName] -> original_name]} continue
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set original [$block findInst $original_name]
  if {$original eq "NULL"} {
    error "clock gate copy [$inst getName] has no original"
  }
  foreach pin {ENA SE} {
    if {[[$inst findITerm $pin] getNet] ne [[$original findITerm $pin] getNet]} {
      error "clock gate copy [$inst getName]: $pin is not its original's"
    }
  }
  if {[equiv_clock_source [$inst findITerm CLK]] ne [equiv_clock_source [$original findITerm CLK]]} {
    error "clock gate copy [$inst getName]: its clock does not come from its original's source"
  }
  set gated [[$original findITerm GCLK] getNet]
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $gated
    }
  }
  odb::dbInst_destroy $inst
  incr merged
}
puts "equivalence netlist: $merged clock gate copies merged into their originals"
write_verilog -remove_cells $physical_cells $functional_netlist
