# Scan insertion by database edits: flops swapped for their scan twins, chains stitched by place

# SWAP
# DFFHQNxN and DFFLQNxN become SDFHxN and SDFLxN of the same threshold, with SE on scan_en.
# Flops with an asynchronous set or clear have no scan twin and stay as they are.
proc scan_swap {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [scan_port_net $scan_enable]
  set swapped 0
  set kept {}
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> edge size vt]} {
      if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDF* $master_name] && ![string match ICG* $master_name]} {
        lappend kept [$inst getName]
      }
      continue
    }
    set scan_master [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "no scan twin for $master_name"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan swap: $swapped flops swapped, [llength $kept] sequential cells without a scan twin"
  foreach name $kept {
    puts "  kept $name"
  }
  return $swapped
}

proc scan_port_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# CLOCK DOMAINS
# The port that clocks a pin, traced back through buffers, inverters and clock gates
proc scan_clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# STITCH
# chains: list of {clock_port first_index count}. The flops of each clock are cut into
# vertical stripes of equal count, one a chain, each run up its west half and down its
# east half, so that it starts and ends near the south edge. A chain never ends on the
# first stage of a synchronizer (pattern sync_first).
proc scan_stitch {chains scan_in scan_out max_length sync_first} {
  set block [ord::get_db_block]
  set flops_by_clock [dict create]
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match SDF* $master_name]} continue
    set clock [scan_clock_source [$inst findITerm CLK]]
    dict lappend flops_by_clock $clock $inst
  }
  dict for {clock flops} $flops_by_clock {
    puts "scan stitch: $clock has [llength $flops] scan flops"
  }

  set lengths {}
  foreach chain $chains {
    lassign $chain clock first count
    if {![dict exists $flops_by_clock $clock]} {
      error "no scan flops on clock $clock"
    }
    set flops [lsort -command scan_compare_x [dict get $flops_by_clock $clock]]
    dict unset flops_by_clock $clock
    set total [llength $flops]
    if {$total > $count * $max_length} {
      error "$total flops on $clock need more than $count chains of $max_length"
    }
    for {set k 0} {$k < $count} {incr k} {
      set from [expr {$k * $total / $count}]
      set to [expr {($k + 1) * $total / $count - 1}]
      set order [scan_serpentine [lrange $flops $from $to]]
      set order [scan_avoid_end $order $sync_first]
      set index [expr {$first + $k}]
      scan_connect_chain $order "$scan_in\[$index\]" "$scan_out\[$index\]"
      lappend lengths $index [llength $order]
    }
  }
  dict for {clock flops} $flops_by_clock {
    error "[llength $flops] scan flops on $clock have no chain"
  }
  return $lengths
}

proc scan_compare_x {a b} {
  return [expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}]
}

proc scan_compare_y {a b} {
  return [expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}]
}

proc scan_serpentine {stripe} {
  set half [expr {[llength $stripe] / 2}]
  set west [lsort -command scan_compare_y [lrange $stripe 0 [expr {$half - 1}]]]
  set east [lsort -decreasing -command scan_compare_y [lrange $stripe $half end]]
  return [concat $west $east]
}

proc scan_avoid_end {order pattern} {
  set last [lindex $order end]
  if {![string match $pattern [$last getName]]} {
    return $order
  }
  for {set k [expr {[llength $order] - 2}]} {$k >= 0} {incr k -1} {
    if {![string match $pattern [[lindex $order $k] getName]]} {
      set other [lindex $order $k]
      set order [lreplace $order $k $k $last]
      return [lreplace $order end end $other]
    }
  }
  error "a chain holds only synchronizer first stages"
}

proc scan_connect_chain {order in_port out_port} {
  set block [ord::get_db_block]
  set previous [scan_port_net $in_port]
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The output port leaves its tie cell for the last flop's output.
  set bterm [$block findBTerm $out_port]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    scan_remove_dangling $old
  }
  $bterm connect $previous
}

# Removes a net that nothing reads, with its driver where that is a tie cell or buffer
proc scan_remove_dangling {net} {
  if {[$net getBTermCount] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    scan_remove_dangling $input
  }
}
