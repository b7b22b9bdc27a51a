# Balancing of the core clock's trunk sinks, shared by the clock and global-route stages

# Trunk cells carry these names. Every other load reached from the root through them is a trunk
# sink: a clock gate, a register fed from the pin, or a slice.
set trunk_patterns {clock_root* trunk_* clock_tap_* clock_pad_* slice_spine_* slice_clock_*}

proc flow_is_trunk {inst} {
  global trunk_patterns
  foreach pattern $trunk_patterns {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The trunk sinks below the root buffer, as instance pins
proc flow_trunk_sinks {} {
  set root [[ord::get_db_block] findInst clock_root]
  set nets [list [[$root findITerm Y] getNet]]
  set sinks {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[flow_is_trunk $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Clock pins of the registers and SRAMs below a gate's output, through the tree's buffers
proc flow_gate_loads {gate} {
  set nets [list [[$gate findITerm GCLK] getNet]]
  set loads {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
  return $loads
}

# A gate whose loads are all SRAMs
proc flow_sram_gate {gate} {
  global kit_macros
  if {![string match ICG* [[$gate getMaster] getName]]} {
    return 0
  }
  set loads [flow_gate_loads $gate]
  foreach pin $loads {
    if {[get_property [get_property $pin instance] ref_name] ni $kit_macros} {
      return 0
    }
  }
  return [expr {[llength $loads] > 0}]
}

proc flow_mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Late arrival of each trunk sink's registers: a gate's mean, a register's own, and a slice's pin
# plus the slice's own tree. A gate of SRAMs counts sram_clock_advance late, so that the balance
# clocks it that much early, and never sets the aim.
proc flow_sink_arrivals {sinks} {
  global slice_clock_latency sram_clock_advance
  set arrivals {}
  foreach iterm $sinks {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[flow_sram_gate $inst]} {
      dict set arrivals $iterm [expr {[flow_mean_arrival [flow_gate_loads $inst]] + $sram_clock_advance}]
    } elseif {[string match ICG* $master]} {
      dict set arrivals $iterm [flow_mean_arrival [flow_gate_loads $inst]]
    } elseif {$master eq "hwc_slice"} {
      set pin [get_pins [$inst getName]/clk_core]
      dict set arrivals $iterm [expr {[get_property $pin arrival_max_rise] + $slice_clock_latency}]
    } else {
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      dict set arrivals $iterm [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# Puts a delay buffer between an instance pin and the net that drives it
proc flow_pad_pin {iterm} {
  global delay_buffer
  set block [ord::get_db_block]
  set index 0
  while {[$block findInst "clock_pad_$index"] ne "NULL"} {
    incr index
  }
  lassign [$iterm getAvgXY] found x y
  set pad [flow_clock_buffer $delay_buffer "clock_pad_$index" $x $y [$iterm getNet]]
  $iterm disconnect
  $iterm connect [[$pad findITerm Y] getNet]
}

# Takes out the delay buffer that drives an instance pin, if there is one
proc flow_unpad_pin {iterm} {
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} {
    return 0
  }
  set pad [$driver getInst]
  set input [[$pad findITerm A] getNet]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      $load disconnect
      $load connect $input
    }
  }
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $net
  return 1
}

# The first cell above a pin that is not one of its delay buffers
proc flow_feeding_cell {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  while {[string match clock_pad_* [$inst getName]]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}

# A slice is padded ahead of its tap, which drives its pin alone.
proc flow_pad_point {iterm} {
  if {[[[$iterm getInst] getMaster] getName] eq "hwc_slice"} {
    return [[[[$iterm getNet] getFirstOutput] getInst] findITerm A]
  }
  return $iterm
}

# Brings every trunk sink towards the latest sink that has no delay buffer ahead of it, adding
# delay buffers ahead of the early ones and taking them out ahead of the late ones, until all lie
# within tap_balance. Returns the number of buffers added or taken out.
proc flow_balance_trunk {passes estimate} {
  global tap_balance delay_step
  set sinks [flow_trunk_sinks]
  set changes 0
  for {set pass 0} {$pass <= $passes} {incr pass} {
    $estimate
    set arrivals [flow_sink_arrivals $sinks]
    set values [lsort -real [dict values $arrivals]]
    set count [llength $values]
    set latest [lindex $values end]
    set aim [lindex $values 0]
    dict for {iterm arrival} $arrivals {
      set driver [[[flow_pad_point $iterm] getNet] getFirstOutput]
      if {![string match clock_pad_* [[$driver getInst] getName]] && ![flow_sram_gate [$iterm getInst]]} {
        set aim [expr {max($aim, $arrival)}]
      }
    }
    puts [format "clock balance pass %d: %d sinks from %.1f to %.1f ps, aim %.1f ps" $pass $count [lindex $values 0] $latest $aim]
    foreach {iterm arrival} [lrange [lsort -stride 2 -index 1 -real $arrivals] end-5 end] {
      puts [format "  late sink %s at %.1f ps" [[$iterm getInst] getName] $arrival]
    }
    if {$pass == $passes || $latest - [lindex $values 0] <= $tap_balance} break
    # The sinks of one tap share the delay that all of them need ahead of the tap, so that the
    # clock paths of neighbouring gates part as late as they can.
    set needs [dict create]
    dict for {iterm arrival} $arrivals {
      set point [flow_pad_point $iterm]
      set steps [expr {int(round(($aim - $arrival) / $delay_step))}]
      dict lappend needs [flow_feeding_cell $point] [list $point $steps]
    }
    dict for {feeder entries} $needs {
      set shared [tcl::mathfunc::min {*}[lmap entry $entries {lindex $entry 1}]]
      set loads 0
      foreach load [[[$feeder findITerm Y] getNet] getITerms] {
        incr loads [$load isInputSignal]
      }
      if {[llength $entries] < 2 || $loads != [llength $entries] || $shared <= 0} {
        set shared 0
      }
      for {set index 0} {$index < $shared} {incr index} {
        flow_pad_pin [$feeder findITerm A]
        incr changes
      }
      foreach entry $entries {
        lassign $entry point steps
        set steps [expr {$steps - $shared}]
        for {set index 0} {$index < $steps} {incr index} {
          flow_pad_pin $point
          incr changes
        }
        for {set index 0} {$index < -$steps} {incr index} {
          if {![flow_unpad_pin $point]} break
          incr changes
        }
      }
    }
  }
  return $changes
}
