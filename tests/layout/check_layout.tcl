# LIMITS
set level $::env(LAYOUT_LEVEL)
set slvt_limit 0.35
set slvt_aim 0.10
set utilization_limit 0.66
set channel_limit 12.0
set slices 4
set failures 0
set lines {}

proc result {state name detail} {
  global failures lines
  if {$state eq "FAIL"} {
    incr failures
  }
  set line [format "%-4s  %s %s: %s" $state $::level $name $detail]
  puts $line
  lappend lines $line
}

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

# DATABASE
# LAYOUT_CASE, where given, edits the design first.
read_db $::env(LAYOUT_DB)
if {[info exists ::env(LAYOUT_CASE)] && $::env(LAYOUT_CASE) ne ""} {
  source $::env(LAYOUT_CASE)
}
set block [ord::get_db_block]

# CELL COUNTS
# Standard cells are every instance but blocks, SRAMs and cells of the layout alone.
set standard 0
set slvt 0
set other_vt {}
set area 0.0
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isFiller]} {
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  if {[$master isBlock]} {
    lappend blocks $inst
    continue
  }
  if {[$master isFiller] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $name -> vt]} {
    result FAIL cells "$name is no kit cell"
    continue
  }
  incr standard
  switch $vt {
    SL { incr slvt }
    L {}
    default { lappend other_vt $name }
  }
}
if {$standard == 0} {
  result FAIL cells "no standard cells"
  set standard 1
}
if {[llength $other_vt] > 0} {
  result FAIL thresholds "[llength $other_vt] cells neither LVT nor SLVT, such as [lindex $other_vt 0]"
}

# SLVT SHARE
proc share_lines {scope slvt standard} {
  global slvt_limit slvt_aim
  set share [expr {double($slvt) / $standard}]
  set detail [format "%d of %d standard cells SLVT (%.1f%%), limit %.0f%%, aim %.0f%%" \
    $slvt $standard [expr {100 * $share}] [expr {100 * $slvt_limit}] [expr {100 * $slvt_aim}]]
  if {$share > $slvt_limit} {
    result FAIL "$scope slvt" $detail
  } elseif {$share > $slvt_aim} {
    result WARN "$scope slvt" "$detail; over the aim"
  } else {
    result pass "$scope slvt" $detail
  }
}
share_lines level $slvt $standard

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$area / $core_area}]
# The specification's 66% is taken at the floorplan; the tree and repair add to it later, so a
# later stage over it only warns.
set detail [format "cells and SRAMs %.0f um2 over a core of %.0f um2, %.1f%%, specification %.0f%% at the floorplan" \
  $area $core_area [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
if {$utilization > 1.0} {
  result FAIL utilization $detail
} elseif {$utilization > $utilization_limit} {
  result WARN utilization $detail
} else {
  result pass utilization $detail
}

# TOP: CHANNELS AND WHOLE BLOCK
if {$level eq "hwc"} {
  set slice_insts {}
  foreach inst $blocks {
    if {[[$inst getMaster] getName] eq "hwc_slice"} {
      lappend slice_insts [list [[$inst getBBox] xMin] $inst]
    }
  }
  set slice_insts [lsort -integer -index 0 $slice_insts]
  if {[llength $slice_insts] != $slices} {
    result FAIL channels "[llength $slice_insts] slices, expected $slices"
  }
  set widths {}
  set faults 0
  set previous ""
  foreach entry $slice_insts {
    set inst [lindex $entry 1]
    if {$previous ne ""} {
      set width [expr {[microns [[$inst getBBox] xMin]] - [microns [[$previous getBBox] xMax]]}]
      lappend widths [format "%s-%s %.2f" [$previous getName] [$inst getName] $width]
      if {$width < 0 || $width > $channel_limit + 0.001} {
        incr faults
      }
    }
    set previous $inst
  }
  result [expr {$faults == 0 && [llength $slice_insts] == $slices ? "pass" : "FAIL"}] channels \
    "[join $widths {, }] um, at most $channel_limit um"

  # the slice's counts, from its own run
  set handle [open $::env(LAYOUT_SLICE_RESULT)]
  set slice_counts [regexp -inline {counts standard ([0-9]+) slvt ([0-9]+)} [read $handle]]
  close $handle
  if {[llength $slice_counts] != 3} {
    result FAIL "block slvt" "no slice counts in $::env(LAYOUT_SLICE_RESULT)"
  } else {
    lassign $slice_counts -> slice_standard slice_slvt
    share_lines block [expr {$slvt + $slices * $slice_slvt}] [expr {$standard + $slices * $slice_standard}]
  }
}

# RESULT
set handle [open $::env(LAYOUT_OUT) w]
puts $handle "database $::env(LAYOUT_DB)"
puts $handle "counts standard $standard slvt $slvt"
foreach line $lines {
  puts $handle $line
}
puts $handle "failures $failures"
close $handle
if {$failures > 0} {
  puts "layout check: $failures failures"
  exit 1
}
