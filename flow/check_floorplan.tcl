# Holds a placed level and the flow's settings to the floorplan and scan targets.
# CHECK_LEVEL names the level; CHECK_CASE, where given, is a script that edits the design first.

set check_level $::env(CHECK_LEVEL)
source flow/$check_level/setup.tcl
set failures 0

proc check {name passed detail} {
  global failures
  if {$passed} {
    puts "pass  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr failures
  }
}

flow_read_libraries $extra_lefs $extra_libs
read_db $build_dir/4_place.odb
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  source $::env(CHECK_CASE)
}
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# UTILIZATION
set utilization [flow_utilization]
if {$check_level eq "hwc_slice"} {
  check utilization [expr {$utilization >= $target_utilization - 0.05 && $utilization <= 0.66}] \
    [format "%.1f%% of the core, target %.0f%%, at most 66%%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
} else {
  check utilization [expr {$utilization <= 0.66}] [format "%.1f%% of the core" [expr {100 * $utilization}]]
}

# KEEP-OUTS
# No cell may stand on a macro or within its halo.
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend blocks $inst
  }
}
set halo_dbu [ord::microns_to_dbu [expr {$macro_halo - 0.01}]]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $blocks {
    set keep_out [$macro getBBox]
    if {[$box xMax] > [$keep_out xMin] - $halo_dbu && [$box xMin] < [$keep_out xMax] + $halo_dbu &&
        [$box yMax] > [$keep_out yMin] - $halo_dbu && [$box yMin] < [$keep_out yMax] + $halo_dbu} {
      incr intruders
      if {$intruders <= 5} {
        puts "      [$inst getName] within the keep-out of [$macro getName]"
      }
    }
  }
}
check keep_outs [expr {$intruders == 0}] "$intruders cells on a macro or its halo of $macro_halo um"

set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
check placed [expr {$unplaced == 0}] "$unplaced instances unplaced"

# PIN SIDES
proc pin_edge {bterm} {
  global die_width die_height
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  if {$y < 0.5} {
    return [list bottom $x]
  } elseif {$y > $die_height - 0.5} {
    return [list top $x]
  } elseif {$x < 0.5} {
    return [list left $y]
  }
  return [list right $y]
}

# sides: list of {patterns edge from to}; a port takes the first entry that matches it
proc check_sides {sides} {
  set misplaced {}
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    regsub {\[[0-9]+\]$} $name {} base
    foreach side $sides {
      lassign $side patterns edge from to
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern $base]} {
          set hit 1
        }
      }
      if {!$hit} continue
      incr count
      lassign [pin_edge $bterm] actual position
      if {$actual ne $edge || $position < $from || $position > $to} {
        lappend misplaced "$name on $actual at [format %.1f $position]"
      }
      break
    }
  }
  check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] of $count pins off their side [lrange $misplaced 0 4]"
}

if {$check_level eq "hwc_slice"} {
  set middle [expr {$die_width / 2}]
  set sides [list \
    [list {clk_core rst_core_n scan_en test_mode scan_in scan_out} bottom [expr {$middle - 12}] [expr {$middle + 12}]] \
    [list {fe_op_* fe_result_*} bottom 0 $die_width] \
    [list {init_done} top [expr {$middle - 12}] [expr {$middle + 12}]] \
    [list {int_op_* int_result_* alloc_done_* drop_*} top 0 $die_width]]
  check_sides $sides

  # each bank's bits on its own half
  set wrong 0
  foreach bank {0 1} {
    foreach name [flow_bank_pins {fe_op_* fe_result_* int_op_* int_result_* alloc_done_* drop_*} $bank 2] {
      lassign [pin_edge [$block findBTerm $name]] edge position
      if {($bank == 0) != ($position < $middle)} {
        incr wrong
      }
    }
  }
  check bank_pins [expr {$wrong == 0}] "$wrong bank pins on the other bank's half"
} else {
  set middle [expr {$die_width / 2}]
  set sides [list \
    [list {axi_*} left $side_pins_low $side_pins_high] \
    [list {seq_*} right $side_pins_low $side_pins_high] \
    [list {fe_*} bottom [expr {$middle - $front_pins_span / 2}] [expr {$middle + $front_pins_span / 2}]] \
    [list {clk_core rst_core_n scan_en test_mode scan_in scan_out} bottom 0 $die_width] \
    [list {reg_* clk_reg rst_reg_n} top 0 $die_width]]
  check_sides $sides
}

# MACROS
# Pairs back to back: an R0 macro (pins west) with an MY macro (pins east) abutting on its east side
proc check_pairs {name macros} {
  set faults {}
  foreach {west east} $macros {
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    if {[$west getOrient] ne "R0" || [$east getOrient] ne "MY" ||
        [$west_box xMax] != [$east_box xMin] || [$west_box yMin] != [$east_box yMin]} {
      lappend faults "[$west getName] [$west getOrient], [$east getName] [$east getOrient]"
    }
  }
  check $name [expr {[llength $faults] == 0}] "[expr {[llength $macros] / 2}] pairs, [llength $faults] not back to back [lrange $faults 0 3]"
}

if {$check_level eq "hwc_slice"} {
  foreach bank {0 1} pattern $bank_patterns {
    set rams [flow_find_macros fakeregfile_128x64 $pattern]
    check bank${bank}_srams [expr {[llength $rams] == 4}] "[llength $rams] SRAMs"
    check_pairs bank${bank}_pairs $rams
    set wrong 0
    foreach ram $rams {
      set box [$ram getBBox]
      if {$bank == 0 && [microns [$box xMax]] > $edge_channel + 2 * 8.36 + 2.0} {
        incr wrong
      }
      if {$bank == 1 && [microns [$box xMin]] < $die_width - $edge_channel - 2 * 8.36 - 2.0} {
        incr wrong
      }
    }
    check bank${bank}_edge [expr {$wrong == 0}] "$wrong SRAMs away from the bank's edge"
  }
} else {
  set slices [flow_find_macros hwc_slice]
  set faults {}
  set previous ""
  foreach slice $slices {
    set box [$slice getBBox]
    if {[$slice getOrient] ne "R0" || [microns [$box yMin]] < $strip_height - 0.01} {
      lappend faults "[$slice getName] [$slice getOrient]"
    }
    if {$previous ne ""} {
      set channel [expr {[microns [$box xMin]] - [microns [[$previous getBBox] xMax]]}]
      if {$channel < 0 || $channel > $slice_channel + 0.5} {
        lappend faults "channel [format %.2f $channel] um before [$slice getName]"
      }
    }
    set previous $slice
  }
  check slices [expr {[llength $slices] == 4 && [llength $faults] == 0}] "[llength $slices] slices, R0, west to east by name, channels up to $slice_channel um; [llength $faults] faults [lrange $faults 0 3]"
  check_pairs reorder_buffer_pairs [flow_find_macros fakeram_256x128]
}

# SCAN
set plain 0
set scan_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]QN} $master_name]} {
    incr plain
  }
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
  }
}
check scan_swap [expr {$plain == 0}] "[llength $scan_flops] scan flops, $plain flops with a scan twin left unswapped"

set expected 0
foreach chain $scan_chains {
  incr expected [lindex $chain 2]
}
set on_chains 0
set traced 0
set faults {}
foreach chain $scan_chains {
  lassign $chain clock first count
  for {set index $first} {$index < $first + $count} {incr index} {
    # walk from the output port back through QN to SI
    set net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    while {$net ne "NULL" && $length <= $scan_max_length + 1} {
      if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getName] eq "scan_in\[$index\]"} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set net NULL
        break
      }
      set inst [$driver getInst]
      # repair buffers on the way count as wire
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm A] getNet]
        continue
      }
      if {![string match SDF* [[$inst getMaster] getName]]} {
        set net NULL
        break
      }
      if {$last eq ""} {
        set last [$inst getName]
      }
      lappend clocks [scan_clock_source [$inst findITerm CLK]]
      incr length
      set net [[$inst findITerm SI] getNet]
    }
    if {$net eq "NULL"} {
      lappend faults "chain $index broken after $length flops"
      continue
    }
    incr traced
    incr on_chains $length
    set domains [lsort -unique $clocks]
    if {$length > $scan_max_length} {
      lappend faults "chain $index holds $length flops"
    }
    if {$domains ne [list $clock]} {
      lappend faults "chain $index on clocks $domains"
    }
    if {[string match $sync_first_stage $last]} {
      lappend faults "chain $index ends on $last"
    }
  }
}
check scan_chains [expr {[llength $faults] == 0 && $traced == $expected}] \
  "$traced of $expected chains traced from scan_in to scan_out; faults [lrange $faults 0 4]"
check scan_coverage [expr {$on_chains == [llength $scan_flops]}] "$on_chains of [llength $scan_flops] scan flops on chains"

# ROUTING LAYERS
# The flow's layers against the specification's limits
set limits [open signoff/$check_level.limits.toml r]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(M[0-9])"} $text -> limit_layer
check routing_layers [expr {[info exists limit_layer] && $max_layer eq $limit_layer}] \
  "flow routes $min_layer to $max_layer, the limit's top layer is [expr {[info exists limit_layer] ? $limit_layer : {missing}}]"
set high 0
set tech [ord::get_db_tech]
set max_level [[$tech findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $max_level} {
        incr high
      }
    }
  }
}
check pin_layers [expr {$high == 0}] "$high signal pin shapes above $max_layer"

puts "$check_level: [expr {$failures == 0 ? "floorplan check passed" : "floorplan check failed, $failures checks"}]"
exit [expr {$failures == 0 ? 0 : 1}]
