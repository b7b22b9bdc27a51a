source [file dirname [info script]]/setup.tcl

flow_read_libraries $extra_lefs $extra_libs
read_verilog $netlist
link_design $level
flow_read_constraints $sdc_func

# SCAN FLOPS
scan_swap scan_en

# OUTLINE
# The cut height is snapped down to the 1 nm manufacturing grid. Rounded to the nearest point,
# 88% of the A0 height would lie 0.4 nm above the B0 limit.
set height [flow_snap [expr {$die_height * (1.0 - $north_cut)}] 0.001]
puts [format "outline %.3f x %.3f um, slice row %.3f um, channels %.3f um, band %.2f to %.2f um" \
  $die_width $height $row_width $slice_channel $band_bottom $height]
initialize_floorplan -site $kit_site \
  -die_area [list 0 0 $die_width $height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$height - $core_margin}]]
source $kit_dir/openRoad/make_tracks.tcl

# SLICES
# Four alike, all R0, west to east in the order of their names (u_slice0 to u_slice3) in the
# slice row above the strip. Origins stay on the 0.432 um and 2.16 um grids so that the slices'
# pins fall on the top's tracks.
set slice_x [flow_snap [expr {($die_width - $row_width) / 2}] $slice_grid]
set slices [flow_find_macros hwc_slice]
if {[llength $slices] != 4} {
  error "[llength $slices] slices found, 4 expected"
}
foreach slice $slices {
  place_macro -macro_name [$slice getName] -location [list $slice_x $slice_y] -orientation R0
  set slice_x [flow_snap [expr {$slice_x + $slice_width + $slice_channel + $slice_grid / 2}] $slice_grid]
}

# Soft blockages keep the placer's cells out of the channels between the slices, out of the
# columns beside the row's ends and out of their mouths under the band's SRAMs, where the
# strip's and the band's wires pass. Filled with logic, a channel's mouth and the east column
# overflowed global routing.
set block [ord::get_db_block]
set core [$block getCoreArea]
set blockage_top [ord::microns_to_dbu [expr {$band_bottom + $rob_clearance}]]
set west_edge [$core xMin]
foreach slice $slices {
  set box [$slice getBBox]
  [odb::dbBlockage_create $block $west_edge [$box yMin] [$box xMin] $blockage_top] setSoft
  set west_edge [$box xMax]
}
[odb::dbBlockage_create $block $west_edge [$box yMin] [$core xMax] $blockage_top] setSoft

# REORDER BUFFER
# Four back-to-back pairs along the band's south side, each pair's pins facing the logic on
# either side of it.
set rob_rams [flow_find_macros fakeram_256x128]
if {[llength $rob_rams] != 8} {
  error "[llength $rob_rams] reorder-buffer SRAMs found, 8 expected"
}
set rob_x $rob_west
foreach {west east} $rob_rams {
  flow_place_pair $west $east [flow_snap $rob_x $kit_site_width] $rob_y
  set rob_x [expr {$rob_x + 2 * $rob_width + $rob_pair_channel}]
}

# OFFSET TABLE
# Below the register pins, pins facing west towards the fetch scheduler
set offset_rams [flow_find_macros fakeram_256x64]
if {[llength $offset_rams] != 1} {
  error "[llength $offset_rams] offset-table SRAMs found, 1 expected"
}
set offset_height [ord::dbu_to_microns [[[lindex $offset_rams 0] getMaster] getHeight]]
set offset_y [flow_snap [expr {$height - $core_margin - $offset_height - $offset_table_clearance}] $row_grid]
place_macro -macro_name [[lindex $offset_rams 0] getName] \
  -location [list [flow_snap $offset_table_x $kit_site_width] $offset_y] -orientation R0

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# GUIDES
# The output queue and the credit port registers stay beside the east pins, the reorder
# tracker's and the read-address port registers beside the west pins, so that the port paths
# keep to their budgets. The rest of the tracker is left free: held in the west guide, its
# descriptor muxes crowded against the guide's east edge and overflowed global routing there.
# With the north cut the east guide's reach above the pins would take it to the core's north
# edge, and the logic that A0 places above the guide then piles against its west edge, where
# global route overflowed in B0. With a cut the guide therefore ends at the highest east pin.
set east_guide_top [expr {$side_pins_high + $east_guide_reach}]
if {$north_cut > 0} {
  set east_guide_top $side_pins_high
}
flow_guide east_ports [list u_delivery.u_stream_output.* u_delivery.u_credit_intake.port_* u_delivery.u_credit_intake.seq_* \
    u_delivery.u_credit_intake.u_port_gate.*] \
  [list [expr {$die_width - $east_guide_width}] [expr {$side_pins_low - $east_guide_reach}] \
     [expr {$die_width - $core_margin}] $east_guide_top]
flow_guide west_ports [list u_delivery.u_tracker.port_* u_delivery.u_tracker.u_port_gate.* u_delivery.u_scheduler.axi_* \
    u_delivery.u_reorder_buffer.port_* u_delivery.u_reorder_buffer.u_port_gate.*] \
  [list $core_margin $band_bottom [expr {$rob_west - $macro_halo}] [expr {$height - $core_margin}]]

# The reset copies of the slices, the south strip and the band take the clock from the trunk
# itself. Left free, the slices' copies went to the slices' south edges and drew three more taps
# to the south, and the trunk's balance then aimed 35 ps later. They are held together at the
# band's foot in the middle, where the trunk already has taps, within a cycle of each destination.
flow_guide reset_copies [list u_reset_tree.rst_front_n* u_reset_tree.rst_slice_n* u_reset_tree.rst_band_n*] \
  [list [expr {$die_width / 2 - 20}] $band_bottom [expr {$die_width / 2 + 20}] [expr {$band_bottom + 12}]]

# ROWS AND TAPS
tapcell -distance 25 -tapcell_master $kit_tap_cell -endcap_master $kit_tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# AXI west and stream east, both between side_pins_low and side_pins_high from the south
# edge; front end, core reset and test in the middle of the south edge; the register port,
# its clock and reset on the north edge above the offset table.
set middle [expr {$die_width / 2}]
set front_west [expr {$middle - $front_pins_span / 2}]
set front_east [expr {$middle + $front_pins_span / 2}]

# The core clock enters at the middle of the south edge, under the middle channel, where its
# trunk turns north into the band and its spine runs west and east to the slices.
flow_south_pin clk_core $middle $pin_layer_vertical

set_io_pin_constraint -pin_names [flow_port_pins {axi_*}] -region left:$side_pins_low-$side_pins_high
set_io_pin_constraint -pin_names [flow_port_pins {seq_*}] -region right:$side_pins_low-$side_pins_high
set_io_pin_constraint -pin_names [flow_port_pins {fe_*}] -region bottom:$front_west-$front_east
set_io_pin_constraint -pin_names [flow_port_pins {rst_core_n scan_en test_mode}] \
  -region bottom:[expr {$front_west - 60}]-$front_west

# Each slice chain's pins stand right under the slice's own scan pins. The top's own chains are
# stitched after global placement, which then moves their pins under the chains' ends.
foreach slice $slices {
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^scan_(in|out)\[} [[$iterm getMTerm] getName]]} continue
    foreach bterm [$net getBTerms] {
      flow_south_pin [$bterm getName] [flow_iterm_x $iterm] $pin_layer_vertical
    }
  }
}
set own_chain_pins {}
foreach chain $scan_chains {
  lassign $chain clock first count
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend own_chain_pins "scan_in\[$index\]" "scan_out\[$index\]"
  }
}
set_io_pin_constraint -pin_names $own_chain_pins -region bottom:*
set_io_pin_constraint -pin_names [flow_port_pins {reg_* clk_reg rst_reg_n}] \
  -region top:[join $register_pins_span -]
# A0 PINS
# B0 places every signal pin on the west, east and south edges where A0's placed DEF has it, and
# leaves only the north edge to the pin placer. The placer's trial placement differs in the
# shorter die, and left to it, the placer moved 789 of these pins by up to 51 um.
if {$pin_reference ne ""} {
  set handle [open $pin_reference r]
  set text [read $handle]
  close $handle
  if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $text -> reference_units] ||
      ![regexp {DIEAREA \( 0 0 \) \( (\d+) \d+ \) ;} $text -> reference_width] ||
      ![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> reference_pins]} {
    error "no units, die or pins read from $pin_reference"
  }
  if {abs($reference_width / double($reference_units) - $die_width) > 1e-6} {
    error "$pin_reference is [expr {$reference_width / double($reference_units)}] um wide, the die $die_width um"
  }
  set kept 0
  foreach entry [regexp -all -inline {\n +- [^;]+;} $reference_pins] {
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} continue
    if {[regexp -all {\+ LAYER } $entry] != 1 ||
        ![regexp {^\s+- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) N ;$} \
          $entry -> port layer x0 y0 x1 y1 x y]} {
      error "pin not read from $pin_reference: [string range [string trim $entry] 0 80]"
    }
    if {$x + $x0 != 0 && $x + $x1 != $reference_width && $y + $y0 != 0} continue
    set center [list [expr {($x + ($x0 + $x1) / 2.0) / $reference_units}] [expr {($y + ($y0 + $y1) / 2.0) / $reference_units}]]
    set size [list [expr {($x1 - $x0) / double($reference_units)}] [expr {($y1 - $y0) / double($reference_units)}]]
    place_pin -pin_name $port -layer $layer -location $center -pin_size $size -force_to_die_boundary
    incr kept
  }
  puts "$kept west, east and south pins placed as in $pin_reference"
}

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 4 \
  -min_distance 2 -min_distance_in_tracks

puts [format "utilization %.1f%%" [expr {100 * [flow_utilization]}]]
flow_save_stage 2_floorplan
