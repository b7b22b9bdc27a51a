# Procedures shared by the layout scripts of every level

source [file dirname [info script]]/kit.tcl

if {[info exists ::env(PNR_HOOKS)] && [file exists $::env(PNR_HOOKS)]} {
  source $::env(PNR_HOOKS)
}

# Runs a hook of the router where one is defined
proc flow_hook {name} {
  if {[info procs $name] ne ""} {
    $name
  }
}

# Corners timed in a session: the slow one alone up to placement, the fast one too from the
# clock tree on. The SRAMs are typical only and serve both. A hardened level's views are named
# by corner, and extra Liberty files hold %s where that name goes.
set flow_corners {SS}
set flow_view_names {SS slow FF fast TT typical}

proc flow_read_libraries {{extra_lefs {}} {extra_libs {}}} {
  global kit_tech_lef kit_cell_lefs kit_macro_lefs kit_dont_use flow_corners flow_view_names
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs $extra_lefs] {
    read_lef $lef
  }
  if {[llength $flow_corners] == 1} {
    foreach lib [concat [kit_liberty $flow_corners] [kit_macro_liberty]] {
      read_liberty $lib
    }
    foreach lib $extra_libs {
      read_liberty [format $lib [dict get $flow_view_names $flow_corners]]
    }
  } else {
    define_corners {*}$flow_corners
    foreach corner $flow_corners {
      foreach lib [concat [kit_liberty $corner] [kit_macro_liberty]] {
        read_liberty -corner $corner $lib
      }
      foreach lib $extra_libs {
        read_liberty -corner $corner [format $lib [dict get $flow_view_names $corner]]
      }
    }
  }
  set_dont_use $kit_dont_use
}

proc flow_read_constraints {sdc} {
  global kit_dir
  read_sdc $sdc
  # Sign-off holds the scan enable low in functional mode; the flow times it free, so that
  # the paths between chained flops get hold repair alongside the functional ones.
  unset_case_analysis [get_ports scan_en]
  # The enable only changes between shift and capture, with the clocks stopped, and sign-off
  # holds it constant in both modes, so the flow does not time its setup at the core clock.
  set_false_path -setup -from [get_ports scan_en]
  source $kit_dir/setRC.tcl
  flow_hook hook_after_constraints
  flow_hook hook_effort
}

# Opens the database of an earlier stage
proc flow_open_stage {stage} {
  global build_dir sdc_func extra_lefs extra_libs
  flow_read_libraries $extra_lefs $extra_libs
  read_db $build_dir/$stage.odb
  flow_read_constraints $sdc_func
  flow_routing_layers
}

proc flow_routing_layers {} {
  global min_layer max_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $min_layer-$max_layer
}

# Each stage leaves a database and a DEF for the early sign-off and pictures
proc flow_save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc flow_report_timing {stage} {
  global build_dir
  set report $build_dir/reports/$stage.timing.rpt
  file mkdir [file dirname $report]
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set hold [worst_slack -min]
  set area [sta::format_area [rsz::design_area] 0]
  set summary [format "%s wns_ps %.1f tns_ps %.1f hold_ps %.1f area_um2 %s" $stage $wns $tns $hold $area]
  puts $summary
  set handle [open $build_dir/reports/$stage.summary w]
  puts $handle $summary
  close $handle
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
}

# Cell and macro area over the core, as the floorplan is judged
proc flow_utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  return [expr {$area / $core_area}]
}

# Two macros with their backs together and their pins outward: the west one as drawn
# (pins on its west edge), the east one mirrored.
proc flow_place_pair {west east x y} {
  set width [ord::dbu_to_microns [[$west getMaster] getWidth]]
  place_macro -macro_name [$west getName] -location [list $x $y] -orientation R0
  place_macro -macro_name [$east getName] -location [list [expr {$x + $width}] $y] -orientation MY
}

# Instances of a master whose names match a regular expression, in order of their names
proc flow_find_macros {master_name {pattern .}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command flow_compare_names $found]
}

proc flow_compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Snaps a length in microns down to a pitch
proc flow_snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Bits of the buses that match the patterns and belong to one bank: a bus of banks x W bits
# carries bank b in bits b x W to b x W + W - 1.
proc flow_bank_pins {patterns bank banks} {
  set pins {}
  foreach pattern $patterns {
    set buses [dict create]
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && [string match $pattern $base]} {
        dict lappend buses $base [list $index $name]
      }
    }
    dict for {base bits} $buses {
      set per_bank [expr {[llength $bits] / $banks}]
      foreach bit $bits {
        lassign $bit index name
        if {$index / $per_bank == $bank} {
          lappend pins $name
        }
      }
    }
  }
  return $pins
}

# Pins of the ports that match the patterns, bits included
proc flow_port_pins {patterns} {
  set pins {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    regsub {\[[0-9]+\]$} $name {} base
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend pins $name
        break
      }
    }
  }
  return $pins
}

# Area of the cells and of the macros, in square microns
proc flow_cell_areas {} {
  set cells 0.0
  set macros 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {![$master isFiller]} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# Keeps the instances whose names match any of the patterns inside a box (microns); other cells
# may share it.
proc flow_guide {name patterns box} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x0 y0 x1 y1
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "guide $name: $count instances"
}

# Puts a port's pin on the south edge at x (microns), or at the nearest x that keeps two of the
# layer's pitches from every other pin there, since place_pin does not look at other pins.
proc flow_south_pin {port x layer} {
  set pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getPitch]]
  set taken {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getName] eq $port} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {[$box yMin] == 0} {
        lappend taken [expr {[ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
      }
    }
  }
  for {set step 0} {$step < 1000} {incr step} {
    foreach candidate [list [expr {$x + $step * $pitch}] [expr {$x - $step * $pitch}]] {
      set clear 1
      foreach other $taken {
        if {abs($other - $candidate) < 2 * $pitch - 1e-6} {
          set clear 0
          break
        }
      }
      if {$clear} {
        place_pin -pin_name $port -layer $layer -location [list $candidate 0] -force_to_die_boundary
        return
      }
    }
  }
  error "no free place on the south edge near $x for $port"
}

# Centre of an instance's pin, in microns
proc flow_iterm_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set x [lindex [[$iterm getInst] getLocation] 0]
  }
  return [ord::dbu_to_microns $x]
}

# SRAM CLOCK PINS
# The tree builder gives macros that share a net with registers a tree of their own, balanced
# apart from the registers. Such clock pins leave the net while the tree is built and join the
# register tree after it. SRAMs behind a gate of their own stay, since that gate is balanced
# with the registers.
proc flow_detach_sram_clocks {} {
  global kit_macros
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $kit_macros} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      set net [$iterm getNet]
      if {$net eq "NULL" || ![flow_feeds_registers $net]} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  puts "[llength $detached] SRAM clock pins taken off the clock nets"
  return $detached
}

# Each pin gets a leaf buffer of its own beside it, driven from the net that feeds the nearest
# leaf buffer of its old net, so that it is clocked with the registers of that leaf. A pin whose
# old net feeds no register goes back to that net.
proc flow_attach_sram_clocks {detached} {
  global macro_halo
  set block [ord::get_db_block]
  set count 0
  foreach entry $detached {
    lassign $entry iterm net_name
    set root [$block findNet $net_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set nearest ""
    set best_distance Inf
    foreach leaf [flow_leaf_nets $root] {
      lassign [[$leaf getFirstOutput] getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set nearest [[$leaf getFirstOutput] getInst]
        set best_distance $distance
      }
    }
    if {$nearest eq ""} {
      $iterm connect $root
      continue
    }
    set macro [$iterm getInst]
    set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$count"]
    set net [odb::dbNet_create $block "sram_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # Outside the halo on the pin's side of the macro; legalizing finds the site.
    set box [$macro getBBox]
    set offset [ord::microns_to_dbu [expr {$macro_halo + 1.0}]]
    if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
      set x [expr {[$box xMin] - $offset - [[$nearest getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $offset}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    incr count
  }
  puts "$count SRAM clock pins on leaf buffers of their own"
}

proc flow_feeds_registers {net} {
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Nets under a clock net, through buffers, that reach a register's clock pin
proc flow_leaf_nets {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue] > 0} {
    set queue [lassign $queue current]
    set is_leaf 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Extra options that the router's own commands take, from its hooks where present
proc flow_hook_options {name} {
  if {[info procs $name] ne ""} {
    return [$name]
  }
  return {}
}

# Width and height of a macro in a LEF file, read before the LEF is loaded
proc flow_lef_size {lef macro} {
  set handle [open $lef r]
  set text [read $handle]
  close $handle
  if {![regexp "MACRO $macro\\s.*?SIZE (\[0-9.\]+) BY (\[0-9.\]+) *;" $text -> width height]} {
    error "no size of $macro in $lef"
  }
  return [list $width $height]
}

# PIN ACCESS
# The SRAMs' pins are 24 nm squares on M4 at the macro's edge. A via from M5 onto such a pin
# takes M4 enclosure that reaches the macro's own rails and obstruction behind the pin, so M5
# is blocked over each pin column, and two M5 tracks beyond it, while the detailed route runs:
# the router then enters every pin on M4 from outside. Returns the blockages, which are removed
# after the route.
proc flow_pin_access_blockages {masters} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer M5]
  set inside [ord::microns_to_dbu 0.028]
  set outside [expr {2 * [$layer getPitch]}]
  set blockages {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    if {[$inst getOrient] in {R0 MX}} {
      set x0 [expr {[$box xMin] - $outside}]
      set x1 [expr {[$box xMin] + $inside}]
    } else {
      set x0 [expr {[$box xMax] - $inside}]
      set x1 [expr {[$box xMax] + $outside}]
    }
    lappend blockages [odb::dbObstruction_create $block $layer $x0 [$box yMin] $x1 [$box yMax]]
  }
  puts "[llength $blockages] pin columns blocked on M5 for the detailed route"
  return $blockages
}

proc flow_remove_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# Violations that the detailed route left, from its report
proc flow_count_violations {report} {
  set handle [open $report r]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# CLOCK TRUNK
# A placed clock buffer at x y (database units) driven from a net, with a new clock net on its output
proc flow_clock_buffer {master_name name x y input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# ECO
# Master and place of every cell but fill, to find what a repair changed
proc flow_cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

proc flow_changed_cells {before} {
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isFiller]} continue
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend changed $name
    }
  }
  return $changed
}
