source [file dirname [info script]]/../../flow/lib/flow.tcl
source [file dirname [info script]]/references.tcl

# SETTINGS
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set inputs $::env(FLAT_INPUTS)
set out $::env(FLAT_OUT)
set sdc constraints/hwc.$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
set reference_file ""
if {[info exists ::env(FLAT_REFERENCE)]} {
  set reference_file $::env(FLAT_REFERENCE)
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set slice_spefs [lrepeat [llength $slices] $inputs/hwc_slice.spef]
if {[info exists ::env(FLAT_SLICE_SPEFS)] && $::env(FLAT_SLICE_SPEFS) ne ""} {
  set slice_spefs $::env(FLAT_SLICE_SPEFS)
}
set levels [concat hwc $slices]

# RESULTS
set failures 0
set lines {}
set details {}

proc result {state text} {
  global failures lines corner mode
  if {$state eq "FAIL"} {
    incr failures
  }
  set line [format "%-4s  %s %s %s" $state $corner $mode $text]
  puts $line
  lappend lines $line
}

proc slack_result {what slack where} {
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    result FAIL "$what no timed path"
  } elseif {$slack < 0} {
    result FAIL [format "%s %+.1f ps %s" $what $slack $where]
  } else {
    result pass [format "%s %+.1f ps %s" $what $slack $where]
  }
}

proc detail {title text} {
  global details
  lappend details $title $text
}

proc finish {} {
  global failures lines details out
  lappend lines "failures $failures"
  set handle [open $out w]
  puts $handle [join $lines \n]
  foreach {title text} $details {
    puts $handle "\n$title\n$text"
  }
  close $handle
  exit [expr {$failures > 0}]
}

# A fault while reading ends the run, since what follows would time another design.
proc give_up {text} {
  result FAIL $text
  finish
}

proc capture {command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    error $message
  }
  return $text
}

proc level_of {name} {
  if {[regexp {^(u_slice[0-9]+)/} $name -> slice]} {
    return $slice
  }
  return hwc
}

# Load pins on the net of a pin or port, or 0 where it has no net
proc loads_of {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports -quiet $name]
  }
  if {$object eq ""} {
    return -1
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 0
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    incr loads
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==output"] {
    incr loads
  }
  return $loads
}

# INPUTS
set top_netlist $inputs/hwc.v
set slice_netlist $inputs/hwc_slice.v
set top_spef $inputs/hwc.spef
if {[llength $slice_spefs] != [llength $slices]} {
  give_up "input [llength $slice_spefs] slice SPEF files for [llength $slices] slices"
}
if {$reference_file eq ""} {
  result FAIL "input no port reference file"
}
foreach file [concat $top_netlist $slice_netlist $top_spef $slice_spefs $sdc $reference_file] {
  if {![file isfile $file] || [file size $file] == 0} {
    result FAIL "input $file is missing or empty"
  }
}
if {$failures > 0} {
  finish
}
foreach level {hwc hwc_slice} {
  if {[file isfile $inputs/$level.source]} {
    set handle [open $inputs/$level.source]
    lappend lines "input $level: [string trim [read $handle]]"
    close $handle
  }
}
lappend lines "input constraints $sdc"

# PORT REFERENCES
# The top's own session, with the slices by their views, gives one reference register per clock
# and corner. Its file must come from a run without failures, of this corner and mode.
set references [dict create]
set handle [open $reference_file]
set reference_text [read $handle]
close $handle
foreach line [split $reference_text \n] {
  if {[regexp {^pass  (\S+) (\S+) reference (\S+) (\S+) early (\S+) late (\S+) ports ([0-9]+) mean (\S+)$} $line \
      -> reference_corner reference_mode clock pin early late ports mean]} {
    if {$reference_corner ne $corner || $reference_mode ne $mode} {
      give_up "input $reference_file is of $reference_corner $reference_mode"
    }
    dict set references $clock [dict create pin $pin early $early late $late ports $ports mean $mean]
  }
}
if {![regexp {(^|\n)failures 0\n?$} $reference_text] || [dict size $references] == 0} {
  give_up "input $reference_file holds no reference of a clean run"
}
dict for {clock reference} $references {
  lappend lines [format "input reference %s %s, %.1f ps early and %.1f ps late in the top's session" \
    $clock [dict get $reference pin] [dict get $reference early] [dict get $reference late]]
}
if {[llength [lsort -unique $slice_spefs]] == 1} {
  lappend lines "input slice SPEF [lindex $slice_spefs 0] for every copy"
} else {
  lappend lines "input slice SPEF [join [lmap slice $slices spef $slice_spefs {list $slice $spef}] {, }]"
}
result note "the SRAMs have typical views only, so their paths at $corner are an estimate"

# LIBRARIES
# One corner a session, since with several loaded their clock latencies mix
if {[catch {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [kit_liberty $corner] [kit_macro_liberty]] {
    read_liberty $lib
  }
} message]} {
  give_up "input libraries of corner $corner: $message"
}

# LINK
# The top's netlist instantiates the slice by its module name, so the slice's netlist fills
# every copy. The hierarchy is kept for read_spef -path and the boundary reports.
if {[catch {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design -hier hwc
} message]} {
  give_up "link failed ($message), as the log tells"
}

set block [ord::get_db_block]
set masters [dict create]
set slice_cells [dict create]
foreach slice $slices {
  dict set slice_cells $slice 0
}
set cells 0
foreach inst [$block getInsts] {
  incr cells
  dict incr masters [[$inst getMaster] getName]
  set level [level_of [$inst getName]]
  if {$level ne "hwc"} {
    dict incr slice_cells $level
  }
}
set unresolved {}
dict for {name count} $masters {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    lappend unresolved "$name ($count)"
  }
}
# The hierarchy is uniquified, so the copies are modules hwc_slice_u_slice0 and so on.
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq "" || ![string match hwc_slice* [get_property $cell ref_name]] || [dict get $slice_cells $slice] == 0} {
    lappend unresolved "$slice (no slice netlist behind it)"
  }
}
set counts [lsort -unique [dict values $slice_cells]]
if {[llength $unresolved] > 0} {
  result FAIL "link [llength $unresolved] unresolved: [join [lrange $unresolved 0 4] {, }]"
} elseif {[llength $counts] != 1} {
  result FAIL "link slices differ in cell count: $slice_cells"
} else {
  result pass "link $cells cells, [lindex $counts 0] in each slice, none unresolved"
}

# SLICE PINS
# The top is placed against the slice's abstract of its own time. Pins that have moved since
# mean that the two databases were never built together.
set top_pins $inputs/hwc.pins
set slice_pins $inputs/hwc_slice.pins
if {![file isfile $top_pins] || ![file isfile $slice_pins]} {
  result WARN "slice pins not compared, as $top_pins or $slice_pins is missing"
} else {
  set handle [open $top_pins]
  set placed [split [string trim [read $handle]] \n]
  close $handle
  set handle [open $slice_pins]
  set built [split [string trim [read $handle]] \n]
  close $handle
  set moved {}
  foreach line $built {
    if {$line ni $placed} {
      lappend moved [lindex $line 0]
    }
  }
  if {[llength $moved] > 0 || [llength $placed] != [llength $built]} {
    result WARN "slice pins [llength $moved] of [llength $built] differ from the top's abstract, such as [lrange $moved 0 2]"
  } else {
    result pass "slice pins [llength $built] as in the top's abstract"
  }
}

# PARASITICS
# The top's SPEF runs from its drivers to the slice pins, and each copy's SPEF on from its ports.
if {[catch {read_spef $top_spef} message]} {
  give_up "input $top_spef not read ($message)"
}
foreach slice $slices spef $slice_spefs {
  if {[catch {read_spef -path $slice $spef} message]} {
    give_up "input $spef for $slice not read ($message)"
  }
}

# CONSTRAINTS
# The mode's constraints as written, but for the reference of the port budgets. Read flat, the
# registers' mean would count the slices' registers too and move every budget, so each
# at_mean_arrival call gives way to the register that the top's own session took.
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
set replaced 0
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $sdc_text] {
  if {![dict exists $references $clock]} {
    give_up "reference none for $clock, which $sdc takes at its mean arrival"
  }
  set words "\[list -clock $clock -reference_pin \[get_pins {[dict get $references $clock pin]}\]\]"
  set sdc_text [string map [list $call $words] $sdc_text]
  incr replaced
}
if {$replaced == 0} {
  give_up "reference no at_mean_arrival call in $sdc"
}
set flat_sdc [file rootname $out].sdc
set handle [open $flat_sdc w]
puts -nonewline $handle $sdc_text
close $handle
set ::clock_tree_built 1
if {[catch {read_sdc $flat_sdc} message]} {
  give_up "input $flat_sdc not read ($message)"
}
flow_hook hook_after_constraints
set_propagated_clock [all_clocks]
# The specification's 5% on-chip variation is set again, though the mode files hold it too. The
# SRAMs keep the wider derate that those files give them.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# REFERENCES AS READ
# Every budgeted port must count from the top's register, and that register's clock must
# arrive flat within reference_tolerance ps of the top's session. A larger difference would
# mean that the slices' clock pins load the top's tree otherwise than their views say.
set reference_tolerance 0.5
set taken [written_references [file rootname $out].written.sdc]
dict for {clock reference} $references {
  set pin_name [dict get $reference pin]
  set pins [expr {[dict exists $taken $clock] ? [dict get $taken $clock] : {}}]
  if {[dict keys $pins] ne [list $pin_name]} {
    result FAIL "reference $clock taken from [dict keys $pins], not from $pin_name alone"
    continue
  }
  set ports [dict size [dict get $pins $pin_name]]
  if {$ports != [dict get $reference ports]} {
    result FAIL "reference $clock counts $ports ports flat, [dict get $reference ports] in the top's session"
    continue
  }
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    result FAIL "reference $clock $pin_name has no clock arrival flat"
    continue
  }
  set moved [expr {max(abs($early - [dict get $reference early]), abs($late - [dict get $reference late]))}]
  set text [format "reference %s %s for %d ports, %.1f ps early and %.1f ps late, %.2f ps from the top's session" \
    $clock $pin_name $ports $early $late $moved]
  result [expr {$moved <= $reference_tolerance ? "pass" : "FAIL"}] $text
}

# ANNOTATION
# A driver without parasitics fails unless its pin has no load, as on unused adder carries and
# unread SRAM bits.
set unloaded 0
set missing {}
set partial {}
set section ""
foreach line [split [capture {report_parasitic_annotation -report_unannotated}] \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Found ([0-9]+) unannotated drivers\.$} $line -> count]} {
    set section missing
  } elseif {[regexp {^Found ([0-9]+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
  } elseif {$section ne "" && [regexp {^\s+(\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend partial $name
    } elseif {[loads_of $name] == 0} {
      incr unloaded
    } else {
      lappend missing $name
    }
  } else {
    give_up "parasitics unparsed line of the annotation report: $line"
  }
}
if {$section ne "partial"} {
  give_up "parasitics no annotation count in the report"
}
if {[llength $missing] + [llength $partial] > 0} {
  set names [lrange [concat $missing $partial] 0 4]
  result FAIL "parasitics [llength $missing] drivers without and [llength $partial] with part of their parasitics, such as $names"
} else {
  result pass "parasitics on every loaded driver ($unloaded drivers without load have none)"
}

# UNCONSTRAINED ENDPOINTS
# Input ports that no cell reads are endpoints of nothing and are only counted.
set unread 0
set unconstrained {}
foreach line [split [capture {check_setup -verbose -unconstrained_endpoints}] \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: There (are|is) ([0-9]+) unconstrained endpoints?\.$} $line]} continue
  if {[regexp {^\s+(\S+)$} $line -> name]} {
    set port [get_ports -quiet $name]
    if {$port ne "" && [get_property $port direction] eq "input" && [loads_of $name] == 0} {
      incr unread
    } else {
      lappend unconstrained $name
    }
  } else {
    give_up "unconstrained unparsed line of the constraint check: $line"
  }
}
if {[llength $unconstrained] > 0} {
  result FAIL "unconstrained [llength $unconstrained] endpoints, such as [lrange $unconstrained 0 4]"
} else {
  result pass "unconstrained none ($unread input ports read by no cell)"
}

# SLACK
# The whole block, the paths between registers alone, the worst paths from input ports and to
# output ports, then the endpoints of each level. A name without a slash is a port.
set port_paths [dict create]
foreach {check delay} {setup max hold min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
  set worst [dict create]
  foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set startpoint [get_full_name [get_property $end startpoint]]
    set level [level_of $endpoint]
    if {![dict exists $worst $level]} {
      dict set worst $level [list [get_property $end slack] $endpoint]
    }
    if {![dict exists $worst registers] && [string first / $endpoint] >= 0 && [string first / $startpoint] >= 0} {
      dict set worst registers [list [get_property $end slack] "from $startpoint to $endpoint"]
    }
  }
  if {[llength $ends] == 0} {
    result FAIL "$check no timed path"
    continue
  }
  slack_result $check [worst_slack -$delay] "at [get_full_name [get_property [lindex $ends 0] endpoint]]"
  if {[dict exists $worst registers]} {
    lassign [dict get $worst registers] slack path
    slack_result "$check registers" $slack $path
  } else {
    result FAIL "$check registers no timed path"
  }
  foreach {direction option ports} [list inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
    set end [lindex [find_timing_paths -path_delay $delay $option $ports -sort_by_slack -group_path_count 1] 0]
    if {$end eq ""} {
      result FAIL "$check $direction no timed path"
      continue
    }
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    slack_result "$check $direction" [get_property $end slack] "from $from to $to"
    dict set port_paths "$check $direction" [list $delay $from $to]
  }
  foreach level $levels {
    if {[dict exists $worst $level]} {
      lassign [dict get $worst $level] slack endpoint
      slack_result "$check $level" $slack "at $endpoint"
    } else {
      result FAIL "$check $level no timed path"
    }
  }
}

# PORT HOLD CHECKS
# A port with a setup check must have a hold check too. The reset pins have none by a written
# exception.
set no_hold_ports {rst_core_n rst_reg_n}
set unchecked {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {[lsearch -exact $no_hold_ports $name] >= 0} continue
  if {[llength [find_timing_paths -path_delay max -from $port -group_path_count 1]] > 0
      && [llength [find_timing_paths -path_delay min -from $port -group_path_count 1]] == 0} {
    lappend unchecked $name
  }
}
set ends [dict create]
foreach delay {max min} {
  foreach end [find_timing_paths -path_delay $delay -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set ends $delay [get_full_name [get_property $end endpoint]] 1
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {[dict exists $ends max $name] && ![dict exists $ends min $name]} {
    lappend unchecked $name
  }
}
if {[llength $unchecked] > 0} {
  result FAIL "port hold [llength $unchecked] ports with a setup check and none for hold, such as [lrange $unchecked 0 4]"
} else {
  result pass "port hold every port with a setup check has a hold check"
}

# SLICE BOUNDARIES
# The worst path through the input and the output pins of each copy, of which the level runs
# see only one side
set boundary_worst [dict create]
foreach slice $slices {
  foreach {direction pin_direction} {into input "out of" output} {
    set pins [get_pins $slice/* -filter "direction==$pin_direction"]
    foreach {check delay} {setup max hold min} {
      set end [lindex [find_timing_paths -path_delay $delay -through $pins -group_path_count 1 -sort_by_slack] 0]
      if {$end eq ""} {
        result FAIL "$check $direction $slice no timed path"
        continue
      }
      set slack [get_property $end slack]
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      slack_result "$check $direction $slice" $slack "from $from to $to"
      set key "$check $direction"
      if {![dict exists $boundary_worst $key] || $slack < [lindex [dict get $boundary_worst $key] 0]} {
        dict set boundary_worst $key [list $slack $slice $pin_direction $delay]
      }
    }
  }
}

# CLOCK INSERTION DELAY
# Late arrival of the rising edge at register and SRAM clock pins, derates included. The spread
# is the largest less the smallest.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $kit_macros} {
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock==1"] {
      lappend sram_clock_pins $pin
    }
  }
}
set table [format "%-9s %-9s %7s %8s %8s %8s %8s" clock level sinks min max mean spread]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set sinks [dict create]
  foreach pin [concat [all_registers -clock $clock_name -clock_pins -edge_triggered] $sram_clock_pins] {
    if {$clock_name in [lmap sink_clock [get_property $pin clocks] {get_name $sink_clock}]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  set arrivals [dict create]
  dict for {name pin} $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
    dict lappend arrivals [level_of $name] $arrival
    dict lappend arrivals block $arrival
  }
  foreach level [concat $levels block] {
    if {![dict exists $arrivals $level]} {
      append table \n[format "%-9s %-9s %7d" $clock_name $level 0]
      continue
    }
    set values [dict get $arrivals $level]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    append table \n[format "%-9s %-9s %7d %8.1f %8.1f %8.1f %8.1f" \
      $clock_name $level [llength $values] $low $high $mean [expr {$high - $low}]]
  }
}
detail "CLOCK INSERTION DELAY, ps" $table
detail "CLOCK SKEW, setup" [capture {report_clock_skew -setup -digits 1}]
detail "CLOCK SKEW, hold" [capture {report_clock_skew -hold -digits 1}]

# WORST PATHS
detail "WORST SETUP PATHS" [capture {report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1}]
detail "WORST HOLD PATHS" [capture {report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1}]
dict for {key path} $port_paths {
  lassign $path delay from to
  detail [string toupper "worst $key path"] \
    [capture [list report_checks -path_delay $delay -from $from -to $to -format full_clock_expanded -fields {slew cap fanout} -digits 1]]
}
dict for {key worst} $boundary_worst {
  lassign $worst slack slice pin_direction delay
  set pins [get_pins $slice/* -filter "direction==$pin_direction"]
  detail [string toupper "worst $key $slice"] \
    [capture [list report_checks -path_delay $delay -through $pins -format full_clock_expanded -fields {slew cap fanout} -digits 1]]
}

finish
