source [file dirname [info script]]/../../flow/lib/flow.tcl
source [file dirname [info script]]/references.tcl

# SETTINGS
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set inputs $::env(FLAT_INPUTS)
set views $::env(FLAT_SLICE_VIEWS)
set out $::env(FLAT_OUT)
set sdc constraints/hwc.$mode.sdc
if {[info exists ::env(FLAT_SDC)] && $::env(FLAT_SDC) ne ""} {
  set sdc $::env(FLAT_SDC)
}
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set view_lib $views/hwc_slice_[dict get $flow_view_names $corner].lib

# RESULTS
set failures 0
set lines {}

proc result {state text} {
  global failures lines corner mode
  if {$state eq "FAIL"} {
    incr failures
  }
  set line [format "%-4s  %s %s %s" $state $corner $mode $text]
  puts $line
  lappend lines $line
}

proc finish {} {
  global failures lines out
  lappend lines "failures $failures"
  set handle [open $out w]
  puts $handle [join $lines \n]
  close $handle
  exit [expr {$failures > 0}]
}

proc give_up {text} {
  result FAIL $text
  finish
}

# INPUTS
set top_netlist $inputs/hwc.v
set top_spef $inputs/hwc.spef
set view_lef $views/hwc_slice.lef
foreach file [list $top_netlist $top_spef $view_lef $view_lib $sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    result FAIL "input $file is missing or empty"
  }
}
if {$failures > 0} {
  finish
}
if {[file isfile $inputs/hwc.source]} {
  set handle [open $inputs/hwc.source]
  lappend lines "input hwc: [string trim [read $handle]]"
  close $handle
}
lappend lines "input slice views $view_lef and $view_lib of [clock format [file mtime $view_lib] -format {%Y-%m-%d %H:%M:%S}]"
lappend lines "input constraints $sdc"

# LIBRARIES
# The slice's abstract and its view of this corner, as the top's sign-off reads them. The copies
# must count as macros, which keeps their registers out of the mean.
if {[catch {
  read_lef $kit_tech_lef
  foreach lef [concat $kit_cell_lefs $kit_macro_lefs $view_lef] {
    read_lef $lef
  }
  foreach lib [concat [kit_liberty $corner] [kit_macro_liberty] $view_lib] {
    read_liberty $lib
  }
} message]} {
  give_up "input libraries of corner $corner: $message"
}

# LINK
if {[catch {
  read_verilog $top_netlist
  link_design hwc
} message]} {
  give_up "link failed ($message), as the log tells"
}
set macros 0
foreach slice $slices {
  set cell [get_cells -quiet $slice]
  if {$cell eq "" || [get_property $cell ref_name] ne "hwc_slice" || ![get_property $cell is_macro]} {
    result FAIL "link $slice is not the slice's timing view"
  } else {
    incr macros
  }
}
if {$macros == [llength $slices]} {
  result pass "link [llength [get_cells *]] cells, the [llength $slices] slice copies by their view"
}

# PARASITICS AND CONSTRAINTS
# The SPEF comes first, so that the constraints pick their reference on the extracted tree.
if {[catch {read_spef $top_spef} message]} {
  give_up "input $top_spef not read ($message)"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  give_up "input $sdc not read ($message)"
}
flow_hook hook_after_constraints
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# REFERENCES
# One reference pin per clock is expected.
set references [written_references [file rootname $out].sdc]
if {[dict size $references] == 0} {
  give_up "reference none in the constraints as read"
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    result FAIL "reference $clock takes [dict size $pins] pins: [dict keys $pins]"
    continue
  }
  set pin_name [lindex [dict keys $pins] 0]
  set ports [dict size [dict get $pins $pin_name]]
  set pin [get_pins $pin_name]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} {
    result FAIL "reference $clock $pin_name has no clock arrival"
    continue
  }
  set mean [mean_clock_arrival $clock]
  result pass [format "reference %s %s early %.3f late %.3f ports %d mean %.3f" $clock $pin_name $early $late $ports $mean]
}

# TOP ALONE
# The top's own worst paths in this session, beside which the flat run can be read
foreach {check delay} {setup max hold min} {
  foreach {direction option ports} [list "" "" "" inputs -from [all_inputs -no_clocks] outputs -to [all_outputs]] {
    set end [lindex [find_timing_paths -path_delay $delay {*}[expr {$option eq "" ? "" : [list $option $ports]}] \
      -sort_by_slack -group_path_count 1] 0]
    if {$end eq ""} continue
    set what [string trim "$check $direction"]
    result note [format "alone %s %+.1f ps from %s to %s" $what [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
}

finish
