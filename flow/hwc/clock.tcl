source [file dirname [info script]]/setup.tcl
set flow_corners {SS FF}
flow_open_stage 4_place
set_routing_layers -signal $min_layer-$max_layer -clock $trunk_min_layer-$max_layer

source [file dirname [info script]]/clock_balance.tcl

# Repeaters along a path of corner points {x y x y ...}, spread evenly at most trunk_pitch apart.
# With drive_end, the last stands at the path's end and drives what branches off there; without
# it, the load at the end (a tap) takes the last stretch. Returns the net at the end.
proc flow_clock_run {net name points drive_end} {
  global trunk_buffer trunk_pitch
  set length 0
  foreach {x y} [lrange $points 0 end-2] {to_x to_y} [lrange $points 2 end] {
    set length [expr {$length + abs($to_x - $x) + abs($to_y - $y)}]
  }
  set stages [expr {int(ceil($length / double([ord::microns_to_dbu $trunk_pitch])))}]
  set last [expr {$drive_end ? $stages : $stages - 1}]
  for {set stage 1} {$stage <= $last} {incr stage} {
    set reach [expr {$length * $stage / $stages}]
    foreach {x y} [lrange $points 0 end-2] {to_x to_y} [lrange $points 2 end] {
      set segment [expr {abs($to_x - $x) + abs($to_y - $y)}]
      if {$reach <= $segment} {
        set at_x [expr {$x + ($to_x > $x ? $reach : -$reach) * ($to_x != $x)}]
        set at_y [expr {$y + ($to_y > $y ? $reach : -$reach) * ($to_y != $y)}]
        break
      }
      set reach [expr {$reach - $segment}]
    }
    set repeater [flow_clock_buffer $trunk_buffer "${name}_$stage" $at_x $at_y $net]
    set net [[$repeater findITerm Y] getNet]
  }
  return $net
}

# CLOCK SINKS
# Every load of the core clock pin leaves its net: the four slices, the clock gates and the few
# registers fed from the pin. The tree builder then works only below the gates, and the trunk
# above them is placed here.
set block [ord::get_db_block]
set clock_port [$block findBTerm clk_core]
set clock_net [$clock_port getNet]
set slice_pins {}
set trunk_sinks {}
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "hwc_slice"} {
    lappend slice_pins $iterm
  } else {
    lappend trunk_sinks $iterm
  }
  $iterm disconnect
}

# SRAM GATES
# The SRAMs hold their inputs 50 ps past the clock at every corner, longer than a register and a
# mux take at FF, so that every write-data bit needed delay cells. A gate that clocks SRAMs and
# registers is copied, with the same enables, and the copy clocks the SRAMs alone. The balance
# below sets such a gate's SRAMs sram_clock_advance ahead of the registers.
foreach iterm $trunk_sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set rams {}
  set others 0
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    if {[[[$load getInst] getMaster] getName] in $kit_macros} {
      lappend rams $load
    } else {
      incr others
    }
  }
  if {[llength $rams] == 0 || $others == 0} continue
  set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_sram"]
  foreach pin {ENA SE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block "[$inst getName]_sram_clock"]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach load $rams {
    $load disconnect
    $load connect $net
  }
  $copy setLocation {*}[$inst getLocation]
  $copy setPlacementStatus PLACED
  lappend trunk_sinks [$copy findITerm CLK]
  puts "SRAM gate: [$copy getName] clocks [llength $rams] SRAMs"
}

# Gated clock nets, for the tree builder. A gate of small_gate_loads registers or fewer gets no
# tree: it is sized up to small_gate_cell and drives one buffer at its registers' middle, which
# drives them all. A tree below it would clock it some 180 ps ahead of its registers at SS, and
# that comes off the time of its enable, which for the stream's pin gates and the port gates
# arrives straight from a pin. The buffer keeps the clock's slew within the limit (a gate
# driving 32 registers itself gave them up to 112 ps at SS). A small gate whose registers lie
# further apart than small_gate_span gets a tree all the same.
set gated_nets {}
set small_gates 0
foreach iterm $trunk_sinks {
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  set xs {}
  set ys {}
  foreach load [$gated getITerms] {
    if {![$load isInputSignal]} continue
    lappend loads $load
    lassign [$load getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set span [ord::dbu_to_microns [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]
  if {[llength $loads] <= $small_gate_loads && $span <= $small_gate_span && ![flow_sram_gate $inst]} {
    $inst swapMaster [[ord::get_db] findMaster $small_gate_cell]
    set middle_x [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
    set middle_y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    set buffer [flow_clock_buffer $tap_buffer "[$inst getName]_leaf" $middle_x $middle_y $gated]
    foreach load $loads {
      $load disconnect
      $load connect [[$buffer findITerm Y] getNet]
    }
    incr small_gates
  } else {
    lappend gated_nets [$gated getName]
  }
}
puts "clock gates: $small_gates drive their registers through one buffer, [llength $gated_nets] get a tree"

# TRUNK
# From a buffer over the clock pin north through the middle channel to trunk_y in the band, and
# from there west and east. The gates and pin-fed registers are grouped by place, and each group
# gets a tap buffer, fed from the trunk where it passes nearest.
set root_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {([$root_box xMin] + [$root_box xMax]) / 2}]
set spine_y [ord::microns_to_dbu [expr {$slice_y / 2}]]
set root [flow_clock_buffer $spine_buffer clock_root $root_x $spine_y $clock_net]
set root_net [[$root findITerm Y] getNet]

set groups {}
set radius [ord::microns_to_dbu $tap_radius]
foreach iterm $trunk_sinks {
  lassign [$iterm getAvgXY] found x y
  set placed 0
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [lindex $groups $index] group_x group_y members
    if {abs($x - $group_x) + abs($y - $group_y) <= $radius} {
      lappend members $iterm
      lset groups $index [list $group_x $group_y $members]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend groups [list $x $y [list $iterm]]
  }
}

set band_y [ord::microns_to_dbu $band_bottom]
set weight 0
set total 0
foreach group $groups {
  lassign $group x y members
  if {$y > $band_y} {
    set weight [expr {$weight + $y * [llength $members]}]
    incr total [llength $members]
  }
}
set trunk_y [expr {$weight / $total}]
set trunk_net [flow_clock_run $root_net trunk_north [list $root_x $spine_y $root_x $trunk_y] 1]

set taps 0
foreach group $groups {
  lassign $group x y members
  set sum_x 0
  set sum_y 0
  foreach iterm $members {
    lassign [$iterm getAvgXY] found member_x member_y
    incr sum_x $member_x
    incr sum_y $member_y
  }
  set tap_x [expr {$sum_x / [llength $members]}]
  set tap_y [expr {$sum_y / [llength $members]}]
  if {$tap_y > $band_y} {
    set feed [flow_clock_run $trunk_net "trunk_branch_$taps" [list $root_x $trunk_y $tap_x $trunk_y $tap_x $tap_y] 0]
  } else {
    set feed [flow_clock_run $root_net "trunk_branch_$taps" [list $root_x $spine_y $tap_x $spine_y $tap_x $tap_y] 0]
  }
  set tap [flow_clock_buffer $tap_buffer "clock_tap_$taps" $tap_x $tap_y $feed]
  foreach iterm $members {
    $iterm connect [[$tap findITerm Y] getNet]
  }
  incr taps
}
puts [format "clock trunk: %d taps, band trunk at %.1f um" $taps [ord::dbu_to_microns $trunk_y]]

# TREES BELOW THE GATES
# The platform's clock wire estimate is far above M5's, where the tree runs. The SRAMs stay on
# their gated clocks as sinks. The register port's clock has no trunk of its own and gets its
# whole tree here.
set_wire_rc -clock -layer $clock_estimate_layer
set register_clock_nets [list [[[$block findBTerm clk_reg] getNet] getName]]
foreach iterm [[[$block findBTerm clk_reg] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend register_clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
clock_tree_synthesis -clk_nets [concat $gated_nets $register_clock_nets] -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
  -sink_clustering_enable {*}[flow_hook_options hook_clock_tree_options]

# SLICE CLOCK SPINE
# From the root west and east along the middle of the strip, with a repeater every spine_pitch
# and one under each slice's clock pin, which drives that pin alone.
set pitch [ord::microns_to_dbu $spine_pitch]
set repeaters 0
foreach side {-1 1} {
  set pins {}
  foreach iterm $slice_pins {
    lassign [$iterm getAvgXY] found x y
    if {($x - $root_x) * $side > 0} {
      lappend pins [list [expr {abs($x - $root_x)}] $iterm]
    }
  }
  set previous $root_net
  set reach 0
  foreach entry [lsort -integer -index 0 $pins] {
    lassign $entry distance iterm
    while {$distance - $reach > $pitch} {
      set reach [expr {$reach + $pitch}]
      set repeater [flow_clock_buffer $spine_buffer "slice_spine_$repeaters" [expr {$root_x + $side * $reach}] $spine_y $previous]
      set previous [[$repeater findITerm Y] getNet]
      incr repeaters
    }
    set reach $distance
    set tap [flow_clock_buffer $tap_buffer "slice_clock_[[$iterm getInst] getName]" [expr {$root_x + $side * $reach}] $spine_y $previous]
    $iterm connect [[$tap findITerm Y] getNet]
  }
}

# BALANCE
# Each gate's registers, each pin-fed register and each slice's registers (its pin plus
# slice_clock_latency) are brought to the latest of them by delay buffers ahead of the gate, the
# register or the slice's tap. The delay sits above the gates, where one buffer serves a whole
# group, and not in the branches below them.
proc flow_estimate_clock {} {
  estimate_parasitics -placement
}
set pads [flow_balance_trunk 2 flow_estimate_clock]
puts "clock balance: $pads delay buffers"

# SCAN ORDER
# The chains were stitched by place before the tree was built, so that neighbours in a chain
# often hang on different leaves of it, and each such step needs hold delay in shift mode. A step
# is traced through the buffers and inverters that repair put on it.
# Each chain keeps its flops and ends, and its flops are regrouped by the leaf net that clocks
# them, each group in the place of its first member. The last flop stays last, so that the path
# to the chain's output, which can share buffers with the flop's functional loads, is not
# touched. Repair can use the kit's clock inverters and delay buffers on a chain step too.
proc scan_step {net} {
  set nets [list [list $net {}]]
  set found {}
  while {[llength $nets]} {
    lassign [lindex $nets 0] net entry
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list out [expr {$entry eq "" ? $bterm : $entry}]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return [list si $iterm [expr {$entry eq "" ? $iterm : $entry}]]
      }
      if {[regexp {^(BUF|INV|CKINV|HB[0-9])} [[$inst getMaster] getName]]} {
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$entry eq "" ? $iterm : $entry}]]
      }
    }
  }
  if {[llength $found]} {
    return [list out {*}[lindex $found 0 1]]
  }
  error "scan order: no successor on net [$net getName]"
}

set chain_lengths {}
set handle [open $build_dir/reports/scan_chains.txt r]
foreach line [split [string trim [read $handle]] \n] {
  lappend chain_lengths [lindex $line 1] [lindex $line 3]
}
close $handle
foreach {chain length} $chain_lengths {
  set step [scan_step [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set flops {}
  while {[lindex $step 0] eq "si"} {
    set inst [[lindex $step 1] getInst]
    lappend flops $inst
    set step [scan_step [[$inst findITerm QN] getNet]]
  }
  if {[llength $flops] != $length} {
    error "scan order: chain $chain traced with [llength $flops] flops, $length stitched"
  }
  set groups [dict create]
  set before 0
  set previous ""
  foreach inst [lrange $flops 0 end-1] {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $leaf $inst
    if {$leaf ne $previous} { incr before }
    set previous $leaf
  }
  set order [concat {*}[dict values $groups] [lindex $flops end]]
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set old_nets {}
  foreach inst $flops {
    set scan_input [$inst findITerm SI]
    lappend old_nets [$scan_input getNet]
    $scan_input disconnect
  }
  set net $head
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  foreach old $old_nets {
    if {[$old getBTermCount] == 0 && [llength [$old getITerms]] > 0} {
      scan_remove_dangling $old
    }
  }
  set after [dict size $groups]
  puts "scan order: chain $chain, $length flops, leaf changes $before before and $after after"
}
detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
flow_read_constraints $sdc_func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_estimate_layer
estimate_parasitics -placement

# REPAIR
# The kit's delay cells are barred from the flow at large, and serve here for hold alone.
repair_timing -setup
unset_dont_use [get_lib_cells $hold_cells]
repair_timing -hold -hold_margin $hold_margin

# The delay cells drive weakly, so that one left far from its load breaks the slew limit. The
# test mode net reaches every gate's test enable and is held constant by the constraints, which
# hides its slew from the repair, so it is freed for it.
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build_dir/reports/5_clock.skew.rpt
flow_report_timing 5_clock
flow_save_stage 5_clock
