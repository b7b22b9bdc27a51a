source [file dirname [info script]]/setup.tcl
set flow_corners {SS FF}
flow_open_stage 7_route
set_routing_layers -signal $min_layer-$max_layer -clock $trunk_min_layer-$max_layer
set ::clock_tree_built 1
flow_read_constraints $sdc_func
set_propagated_clock [all_clocks]

# Parasitics of the routed database, or sign-off's own where ECO_SPEF names a folder of them
set spef_dir [expr {[info exists ::env(ECO_SPEF)] ? $::env(ECO_SPEF) : ""}]
foreach corner $flow_corners {
  if {$spef_dir ne ""} {
    read_spef -corner $corner $spef_dir/[dict get $flow_view_names $corner].spef
  } else {
    read_spef -corner $corner $build_dir/7_route.spef
  }
}
flow_report_timing 8_eco_before
set block [ord::get_db_block]

# PORT REGISTER CLOCKS
# Sign-off holds every register on a port path within 5% of the period of the mean clock arrival
# of such registers, at every corner, and the port budgets count from that mean. The tree
# builder's cells join no guide, and the legalizer keeps other cells out of a guide's region, so
# a leaf buffer of registers held in a guide stands outside it: in B0 three leaves of the reorder
# buffer's port gate stood at the west guide's south-west corner, 67 to 90 um from their
# registers, which came 46 ps after the mean at FF. A leaf buffer that clocks a port register
# later than port_skew_share of the period after the mean, at the fast corner (where wire delay
# weighs most), moves to the middle of its registers and joins their guide. Its wires are routed
# again and extracted before the repairs, so that these time the new arrivals.
set port_skew_share 0.024

# A register on a port path: reached from an input through logic alone at its D pin, or reaching
# an output through logic alone. Registers, clock gates, SRAMs and slices end the walk.
proc eco_is_register {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getName] eq "CLK" && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc eco_port_registers {} {
  global kit_macros
  set block [ord::get_db_block]
  set registers [dict create]
  set seen [dict create]
  set work {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL"} {
      lappend work [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  while {[llength $work]} {
    lassign [lindex $work end] net direction
    set work [lrange $work 0 end-1]
    if {[dict exists $seen "$direction [$net getName]"] || [$net getSigType] ne "SIGNAL"} continue
    dict set seen "$direction [$net getName]" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getName] in $kit_macros || [string match ICG* [$master getName]]} continue
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        if {[eco_is_register $master]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] 1
          }
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend work [list [$other getNet] INPUT]
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {[eco_is_register $master]} {
          dict set registers [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other isInputSignal] && [$other getNet] ne "NULL"} {
            lappend work [list [$other getNet] OUTPUT]
          }
        }
      }
    }
  }
  return [dict keys $registers]
}

set port_registers [eco_port_registers]
set moved_leaves {}
foreach clock {clk_core clk_reg} {
  set aim [expr {$port_skew_share * [get_property [get_clocks $clock] period]}]
  set clocked [dict create]
  foreach pin [get_fanout -from [get_ports $clock] -endpoints_only] {
    dict set clocked [get_full_name [get_property $pin instance]] 1
  }
  set arrivals {}
  foreach name $port_registers {
    set inst [$block findInst $name]
    set pin_name [string map {\\ {}} $name]/CLK
    if {![dict exists $clocked [string map {\\ {}} $name]]} continue
    # The least arrival over the corners is the fast corner's.
    lappend arrivals [list $inst [get_property [get_pins $pin_name] arrival_min_rise]]
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 1}]] / [llength $arrivals]}]
  set late 0
  foreach entry $arrivals {
    lassign $entry inst arrival
    if {$arrival - $mean <= $aim} continue
    incr late
    set leaf [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$leaf eq "NULL"} continue
    set leaf [$leaf getInst]
    if {![regexp {^BUFx} [[$leaf getMaster] getName]] || $leaf in $moved_leaves} continue
    lappend moved_leaves $leaf
  }
  puts [format "port registers of %s: %d, fast-corner mean %.1f, %d more than %.1f after it" \
    $clock [llength $arrivals] $mean $late $aim]
}
if {[llength $moved_leaves]} {
  remove_fillers
  global_route -start_incremental
  set nets {}
  foreach leaf $moved_leaves {
    set xs {}
    set ys {}
    set loads {}
    foreach load [[[$leaf findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
        lassign [$load getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set x [expr {([lindex $xs 0] + [lindex $xs end] - [[$leaf getMaster] getWidth]) / 2}]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    puts [format "port clock leaf %s moves from %.1f %.1f to %.1f %.1f um" [$leaf getName] \
      {*}[lmap value [$leaf getLocation] {ord::dbu_to_microns $value}] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    # The tree builder's cells join no guide, and the legalizer keeps other cells out of a
    # guide's region: a leaf whose registers are held in a guide joins it.
    set group [[[lindex $loads 0] getInst] getGroup]
    if {$group ne "NULL" && [$leaf getGroup] eq "NULL"} {
      $group addInst $leaf
    }
    lappend nets [[$leaf findITerm A] getNet] [[$leaf findITerm Y] getNet]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moved_leaves} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  set blockages [flow_pin_access_blockages $kit_macros]
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build_dir/reports/8_eco_ports.drc.rpt
  flow_remove_blockages $blockages
  puts "port clock leaves: router violations [flow_count_violations $build_dir/reports/8_eco_ports.drc.rpt]"
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/8_eco_ports.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/8_eco_ports.spef
  }
  flow_report_timing 8_eco_ports
}
set before [flow_cell_state]

# REPAIR
# Only sizing and buffering, so that the logic stays as it was proved. Cells that stand stay
# locked while the new and resized ones are legalized. Slew is left to the placement's repair:
# repaired here on the extracted wires, it chained up to nine buffers along long nets over the
# slices, which the repair then timed without their wires (-150 ps on axi_rready once routed).
remove_fillers
global_route -start_incremental

# PORT BUFFERS
# An input that meets logic other than buffers and inverters gets a buffer beside its pin, ahead
# of all its loads, since the repairs can take out the port's buffer (B0's seq_tready drove an
# OA21x2 and a repair buffer from the tree stage on).
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set logic 0
  foreach load $loads {
    if {![regexp {^(BUF|INV|HB)} [[[$load getInst] getMaster] getName]]} {
      incr logic
    }
  }
  if {$logic == 0} continue
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] "port_buffer_[$bterm getName]"]
  set output [odb::dbNet_create $block "port_buffer_[$bterm getName]_net"]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "port buffers added: $port_buffers"

# The hold repair and the routing that follow take some ps back from setup, so the setup repair
# aims past zero.
set setup_margin 10
flow_hook hook_eco_effort
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_remap -skip_gate_cloning -skip_cell_moves
unset_dont_use [get_lib_cells $hold_cells]
# The hold repair keeps the same setup margin: given none, it spent a path's setup slack down to
# nothing (A0's walk_drop_stop took three delay cells at its D pin, shared by its setup path, and
# came out of routing at -5.5 ps).
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap -skip_remap -skip_cell_moves

# The delay cells drive weakly, and one left far from its only load broke the slew limit on the
# wire after it (0.46 ns against 0.32 on the reorder buffer's port registers). Each hold cell
# whose output or load breaks the slew or capacitance limit moves beside that load, so that the
# stronger driver ahead of it takes the wire. Any other buffer or inverter that drives such a pin
# is sized up to twice its drive, or as far as the kit goes (B0's timing repair had left an
# INVx2 130 um from its four loads, at 399 ps). The test mode net is held constant by the
# constraints, which hides its slew, so it is freed for the check (sign-off read 0.343 ns at a
# gate's test enable). The clock's own limit at the registers is checked here too, as
# clock_slew_limit at SS. Data pins are checked against data_slew_limit, a little under the
# library's 320 ps, since sign-off's extraction read 5 ps more than ours on B0's reorder buffer.
proc eco_electrical {} {
  global clock_slew_limit data_slew_limit
  set block [ord::get_db_block]
  unset_case_analysis [get_ports test_mode]
  set_max_transition -clock_path $clock_slew_limit [all_clocks]
  set_max_transition $data_slew_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set violations_text [sta::redirect_string_end]
  set_case_analysis 0 [get_ports test_mode]
  set moved_hold {}
  set sized {}
  foreach line [split $violations_text \n] {
    set pin [lindex $line 0]
    if {![regexp {^(.+)/([^/]+)$} $pin -> name pin_name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} continue
    if {[$iterm isInputSignal]} {
      set inst [[[$iterm getNet] getFirstOutput] getInst]
    }
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]] && [regexp {^(BUF|INV)x(\d+)f?_(ASAP7_75t_.+)$} $master -> type drive vt] &&
        [$inst getName] ni $sized} {
      set choice ""
      foreach stronger {2 3 4 5 6 8 10 11 12 13 16 24} {
        set bigger [[ord::get_db] findMaster ${type}x${stronger}_$vt]
        if {$bigger eq "NULL"} {
          set bigger [[ord::get_db] findMaster ${type}x${stronger}f_$vt]
        }
        if {$stronger > $drive && $bigger ne "NULL"} {
          set choice $bigger
          if {$stronger >= 2 * $drive} break
        }
      }
      if {$choice ne ""} {
        $inst swapMaster $choice
        lappend sized [$inst getName]
      }
      continue
    }
    if {![string match hold* [$inst getName]] || [$inst getName] in $moved_hold} continue
    set loads {}
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} continue
    $inst setLocation {*}[[[lindex $loads 0] getInst] getLocation]
    lappend moved_hold [$inst getName]
  }

  # A buffer whose registers are still over the limit once it is sized gets a twin of its size:
  # the registers are split in two halves along the longer side of their box, and each buffer
  # moves to the middle of its half (B0's stream pin gate clocked 32 registers over 205 um of wire
  # from one BUFx24, 78 ps at SS and 72.6 ps at TT).
  unset_case_analysis [get_ports test_mode]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set violations_text [sta::redirect_string_end]
  set_case_analysis 0 [get_ports test_mode]
  set split {}
  foreach line [split $violations_text \n] {
    if {![regexp {^(.+)/([^/]+)$} [lindex $line 0] -> name pin_name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal] || [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
    set inst [[[$iterm getNet] getFirstOutput] getInst]
    if {[regexp {^BUFx} [[$inst getMaster] getName]] && $inst ni $split} {
      lappend split $inst
    }
  }
  foreach inst $split {
    set net [[$inst findITerm Y] getNet]
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lassign [$load getAvgXY] found x y
        lappend loads [list $load $x $y]
      }
    }
    if {[llength $loads] < 2} continue
    puts "clock buffer split: [$inst getName], [[$inst getMaster] getName], [llength $loads] loads"
    set xs [lsort -integer [lmap load $loads {lindex $load 1}]]
    set ys [lsort -integer [lmap load $loads {lindex $load 2}]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
    set loads [lsort -integer -index $axis $loads]
    set half [expr {[llength $loads] / 2}]
    set twin [flow_clock_buffer [[$inst getMaster] getName] "[$inst getName]_twin" 0 0 [[$inst findITerm A] getNet]]
    foreach load [lrange $loads $half end] {
      [lindex $load 0] disconnect
      [lindex $load 0] connect [[$twin findITerm Y] getNet]
    }
    foreach buffer [list $inst $twin] group [list [lrange $loads 0 $half-1] [lrange $loads $half end]] {
      set gxs [lsort -integer [lmap load $group {lindex $load 1}]]
      set gys [lsort -integer [lmap load $group {lindex $load 2}]]
      $buffer setLocation [expr {([lindex $gxs 0] + [lindex $gxs end] - [[$buffer getMaster] getWidth]) / 2}] \
        [expr {([lindex $gys 0] + [lindex $gys end]) / 2}]
      $buffer setPlacementStatus PLACED
    }
  }
  puts "hold cells moved beside their loads: [llength $moved_hold], buffers sized up: [llength $sized], clock buffers split: [llength $split]"
  return [expr {[llength $moved_hold] + [llength $sized] + [llength $split]}]
}
eco_electrical
set touched [flow_changed_cells $before]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $touched} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}

# INCREMENTAL ROUTE
# Wires of every net on a changed cell are taken up and routed again.
set nets {}
foreach name $touched {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  odb::dbWire_destroy [$net getWire]
}
puts "eco: [llength $touched] cells changed, [dict size $nets] nets to route again"
global_route -end_incremental -allow_congestion
set blockages [flow_pin_access_blockages $kit_macros]
detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
  -output_drc $build_dir/reports/8_eco.drc.rpt
flow_remove_blockages $blockages
set violations [flow_count_violations $build_dir/reports/8_eco.drc.rpt]

# A second round takes up the wires of every net that a violation names and routes them again,
# since the router's own passes left a few shorts in a crowded corner (B0's north-east).
if {$violations > 0} {
  set handle [open $build_dir/reports/8_eco.drc.rpt r]
  set again [dict create]
  foreach name [regexp -all -inline {net:(\S+)} [read $handle]] {
    if {[string match net:* $name]} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set again $name $net
    }
  }
  close $handle
  global_route -start_incremental
  dict for {name net} $again {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: $violations router violations, [dict size $again] nets to route again"
  global_route -end_incremental -allow_congestion
  set blockages [flow_pin_access_blockages $kit_macros]
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build_dir/reports/8_eco.drc.rpt
  flow_remove_blockages $blockages
  set violations [flow_count_violations $build_dir/reports/8_eco.drc.rpt]
}
puts "router violations $violations"

# FILL
filler_placement $kit_fill_cells
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
flow_save_stage 8_eco

# ROUTED TIMING
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/8_eco.spef
foreach corner $flow_corners {
  read_spef -corner $corner $build_dir/8_eco.spef
}
flow_report_timing 8_eco

# ROUTED ROUNDS
# The moved leaves, the split clock buffers and the sized cells change clock arrivals and loads
# after the repairs and the checks above have timed them, on wires that were not yet routed: B0
# came out at +3.0 ps hold (and sign-off has read up to 5 ps less than the flow), and once its
# hold was repaired again, a sized BUFx12f at the end of the test mode net's 156 um wire from a
# BUFx4 took 322 ps of slew at its input. While the extracted hold slack lies under hold_margin or
# a pin breaks the limits above, at most eco_rounds times, the hold repair runs on the extracted
# wires where hold needs it, the checks above size and move cells, and the changed cells are
# placed, routed and extracted as above. A round that changes no cell is the last. A round does
# not repair setup: on B0 a setup repair of 1.4 ps there resized some 500 cells and added 170 to
# 320 buffers, among them in the north-east corner by the stream's pins, where the router then
# left 6 to 13 shorts even after a second pass on the nets they named.
set eco_rounds 3
proc eco_electrical_violations {} {
  global clock_slew_limit data_slew_limit
  unset_case_analysis [get_ports test_mode]
  set_max_transition -clock_path $clock_slew_limit [all_clocks]
  set_max_transition $data_slew_limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set_case_analysis 0 [get_ports test_mode]
  return [regexp -all -line {VIOLATED} $text]
}
for {set round 1} {$round <= $eco_rounds} {incr round} {
  set hold_round [expr {[worst_slack -min] < $hold_margin}]
  set electrical [eco_electrical_violations]
  if {!$hold_round && $electrical == 0} break
  puts [format "eco round %d: setup %.1f ps, hold %.1f ps, %d pins over the limits" $round \
    [worst_slack -max] [worst_slack -min] $electrical]
  remove_fillers
  global_route -start_incremental
  set before [flow_cell_state]
  if {$hold_round} {
    repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -skip_pin_swap -skip_remap -skip_cell_moves
  }
  eco_electrical
  set touched [flow_changed_cells $before]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $touched} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  set nets {}
  foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco round $round: [llength $touched] cells changed, [dict size $nets] nets to route again"
  global_route -end_incremental -allow_congestion
  set blockages [flow_pin_access_blockages $kit_macros]
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $build_dir/reports/8_eco.drc.rpt
  flow_remove_blockages $blockages
  set violations [flow_count_violations $build_dir/reports/8_eco.drc.rpt]
  puts "router violations $violations"
  filler_placement $kit_fill_cells
  global_connect
  check_placement
  flow_save_stage 8_eco
  extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
  write_spef $build_dir/8_eco.spef
  foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/8_eco.spef
  }
  flow_report_timing 8_eco
  if {[llength $touched] == 0} break
}
set handle [open $build_dir/reports/8_eco.summary a]
puts $handle "router_violations $violations"
close $handle
