# CLOCK TREE REPORT
# Arrival of the core clock at every register and SRAM clock pin of one level's routed database,
# at one corner, with the cells from the clock pin to each and the hold cells placed.
set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
source flow/$level/setup.tcl
set flow_corners [list $corner]
set window 40.0

flow_open_stage 8_eco
set ::clock_tree_built 1
flow_read_constraints $sdc_func
set_propagated_clock [all_clocks]
read_spef $build_dir/8_eco.spef

# SINKS
set block [ord::get_db_block]
set clock [get_clocks clk_core]
set arrivals {}
set worst_slew 0.0
set worst_slew_pin ""
set slew_over 0
set slew_limit [expr {[info exists ::env(CLOCK_SLEW_LIMIT)] ? $::env(CLOCK_SLEW_LIMIT) : 60.0}]
set depths {}
set slice_pins {}
set hold_cells 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
  set master [$inst getMaster]
  if {[$master getName] eq "hwc_slice"} {
    lappend slice_pins [list [$inst getName] [get_property [get_pins [$inst getName]/clk_core] arrival_max_rise]]
    continue
  }
  if {[string match ICG* [$master getName]]} continue
  if {![$master isSequential] && [$master getName] ni $kit_macros} continue
  set iterm ""
  foreach name {CLK clk} {
    set found [$inst findITerm $name]
    if {$found ne "NULL"} {
      set iterm $found
    }
  }
  if {$iterm eq "" || [$iterm getNet] eq "NULL"} continue
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  if {[lsearch -exact [get_full_name [get_property $pin clocks]] clk_core] < 0} continue
  lappend arrivals [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  if {$slew > $slew_limit} {
    incr slew_over
  }

  # Cells from the clock pin, through buffers, inverters and gates
  set cells 0
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver [[$net getFirstOutput] getInst]
    incr cells
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  lappend depths $cells
}
if {[llength $arrivals] == 0} {
  error "no register clocked by clk_core in $build_dir/8_eco.odb"
}

# FIGURES
set sorted [lsort -real $arrivals]
set count [llength $sorted]
set sum 0.0
foreach value $sorted {
  set sum [expr {$sum + $value}]
}
set mean [expr {$sum / $count}]
set best 0
set first 0
for {set last 0} {$last < $count} {incr last} {
  while {[lindex $sorted $last] - [lindex $sorted $first] > $window} {
    incr first
  }
  set best [expr {max($best, $last - $first + 1)}]
}
set near 0
foreach value $sorted {
  if {abs($value - $mean) <= $window / 2} {
    incr near
  }
}
set lines {}
lappend lines [format "level %s corner %s, %s" $level $corner $build_dir/8_eco.odb]
lappend lines [format "registers and SRAMs on clk_core %d" $count]
lappend lines [format "arrival min %.1f mean %.1f max %.1f ps" [lindex $sorted 0] $mean [lindex $sorted end]]
lappend lines [format "in the fullest %.0f ps window %d (%.1f%%)" $window $best [expr {100.0 * $best / $count}]]
lappend lines [format "within %.0f ps of the mean %d (%.1f%%)" [expr {$window / 2}] $near [expr {100.0 * $near / $count}]]
lappend lines [format "cells from the clock pin %d to %d" [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]
if {[llength $slice_pins]} {
  set values [lmap entry $slice_pins {lindex $entry 1}]
  lappend lines [format "slice clock pins %.1f to %.1f ps (spread %.1f ps)" [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
lappend lines [format "clock slew at the pins, worst %.1f ps at %s; over %.0f ps %d" $worst_slew $worst_slew_pin $slew_limit $slew_over]
lappend lines [format "hold cells %d" $hold_cells]
set handle [open $out w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
