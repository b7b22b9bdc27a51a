source [file dirname [info script]]/../../flow/lib/kit.tcl
set inputs $::env(POWER_INPUTS)
set report $::env(POWER_REPORT)
set out [open $report.new w]

# LIBRARIES
# Typical corner, as sign-off takes for power
foreach lib [concat [kit_liberty TT] [kit_macro_liberty]] {
  read_liberty $lib
}

# NETLIST
# The slice's netlist defines the module that the top instantiates, so the block links whole.
read_verilog $inputs/hwc_slice.v
read_verilog $inputs/hwc.v
link_design -hier hwc
read_sdc [file dirname [info script]]/../../constraints/hwc.func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
set slices [get_cells -filter "ref_name == hwc_slice" *]
puts $out "slices [llength $slices]"
read_spef $inputs/hwc.spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $inputs/hwc_slice.spef
}
report_parasitic_annotation > $report.parasitics

# ACTIVITY
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_ACTIVITY)
report_activity_annotation > $report.annotation

# INPUT PORTS
# Only outputs are traced, so the block's inputs are not in the file. A connected input drives
# buffers or inverters, whose traced outputs give the port its activity.
set period 1e30
foreach clock [all_clocks] {
  set period [expr {min($period, [get_property $clock period] * 1e-12)}]
}
# Reading an activity after a setting makes the power tool propagate them all again, so every
# value is read before any is set.
set settings {}
set skipped {}
foreach port [get_ports -filter "direction == input" *] {
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] \
    -filter "direction == input && is_hierarchical == 0"]
  if {[llength $loads] == 0} {
    continue
  }
  set kinds [lsort -unique [lmap load $loads {
    expr {[regexp {^(BUF|INV)} [get_property [get_property $load instance] ref_name] -> kind] ? $kind : "other"}
  }]]
  if {$kinds ni {BUF INV}} {
    lappend skipped [get_full_name $port]
    continue
  }
  set kind $kinds
  set cell [get_property [lindex $loads 0] instance]
  lassign [get_property [get_pins -of_objects $cell -filter "direction == output"] activity] density duty origin
  if {$origin ne "saif"} {
    lappend skipped [get_full_name $port]
    continue
  }
  if {$kind eq "INV"} {
    set duty [expr {1.0 - $duty}]
  }
  lappend settings $port [expr {$density * $period}] $duty
}
foreach {port activity duty} $settings {
  set_power_activity -input_ports $port -activity $activity -duty $duty
}
set ports [expr {[llength $settings] / 3}]
puts $out "input_ports_from_buffers $ports"

# ANNOTATION
# Every connected net has one driving pin, a cell or SRAM output or an input of the block, and
# the power tool carries that pin's activity to the loads. On the clock trunk ahead of the gates
# the tool keeps the clock's own rate whatever the file says; the trunk never stops in
# simulation either, so those pins are counted apart and not as missing.
set drivers [get_pins -hierarchical -filter "direction == output && is_hierarchical == 0" *]
set annotated 0
set trunk 0
set unannotated {}
foreach driver $drivers {
  set origin [lindex [get_property $driver activity] 2]
  if {$origin eq "saif"} {
    incr annotated
  } elseif {$origin eq "clock"} {
    incr trunk
  } elseif {[llength $unannotated] < 20} {
    lappend unannotated "[get_full_name $driver] ($origin)"
  }
}
set connected 0
foreach port [get_ports -filter "direction == input" *] {
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "is_hierarchical == 0"]] > 0} {
    incr connected
  }
}
puts $out "nets [expr {[llength $drivers] + $connected}]"
puts $out "nets_annotated [expr {$annotated + $ports}]"
puts $out "nets_clock_trunk $trunk"
foreach name [concat [lmap port $skipped {string cat $port " (input)"}] $unannotated] {
  puts $out "unannotated_example $name"
}

# POWER_CASE, where given, edits the activities first.
if {[info exists ::env(POWER_CASE)] && $::env(POWER_CASE) ne ""} {
  source $::env(POWER_CASE)
}

# POWER
set srams [get_cells -hierarchical -filter "ref_name =~ fake*" *]
puts $out "srams [llength $srams]"
report_power -digits 6 -format json > $report.groups.json
report_power -digits 6 -format json -instances $srams > $report.srams.json
set cells [get_cells -filter "ref_name !~ fake* && ref_name != hwc_slice" *]
report_power -digits 6 -highest_power_instances 25 -instances $cells > $report.highest

# Standard cells of the top and of each slice copy, in watts
set levels [list top $cells]
foreach slice $slices {
  set name [get_full_name $slice]
  lappend levels $name [get_cells -filter "ref_name !~ fake*" $name/*]
}
foreach {name members} $levels {
  set sums {0.0 0.0 0.0 0.0}
  foreach cell $members {
    set sums [lmap sum $sums part [sta::instance_power $cell [sta::cmd_scene]] {expr {$sum + $part}}]
  }
  puts $out "level $name [llength $members] $sums"
}
close $out
file rename -force $report.new $report
