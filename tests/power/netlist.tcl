# Fill, decap and tap cells carry no Liberty view and no logic, so they are left out.
source [file dirname [info script]]/../../flow/lib/kit.tcl
read_db $::env(NETLIST_DB)
write_verilog -remove_cells [concat $kit_fill_cells $kit_tap_cell] $::env(NETLIST_OUT)
