# The reorder buffer's SRAM gate copy takes the test enable's net as its enable.
set copy [$block findInst u_delivery.u_reorder_buffer.u_gate.u_icg_sram]
if {$copy eq "NULL"} {
  error "case: no clock gate copy to break"
}
set enable [$copy findITerm ENA]
set test_enable [[$copy findITerm SE] getNet]
$enable disconnect
$enable connect $test_enable
