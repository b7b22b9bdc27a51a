source [file dirname [info script]]/../../flow/lib/kit.tcl

# SETTINGS
set side $::env(PORTS_SIDE)
set corner $::env(PORTS_CORNER)
set revision $::env(PORTS_REVISION)
set build $::env(PORTS_BUILD)
set out $::env(PORTS_OUT)
set view_names {SS slow TT typical FF fast}
set view [dict get $view_names $corner]
set model $build/views/hwc_$view.lib
if {[info exists ::env(PORTS_MODEL)] && $::env(PORTS_MODEL) ne ""} {
  set model $::env(PORTS_MODEL)
}
set sdc constraints/hwc.func.sdc
set drivers [expr {[info exists ::env(PORTS_DRIVERS)] && $::env(PORTS_DRIVERS) eq "1"}]
file mkdir [file dirname $out]

# PORTS
# Each port with its side, direction and clock. An input gives a setup and a hold figure, an
# output a late and an early one.
set ports {
  axi_arready              west   input   clk_core
  axi_rvalid               west   input   clk_core
  axi_rdata[0]             west   input   clk_core
  fe_alloc_valid           south  input   clk_core
  fe_lookup_valid          south  input   clk_core
  fe_lookup_data[5]        south  input   clk_core
  seq_tready               east   input   clk_core
  seq_credit_valid         east   input   clk_core
  seq_credit_slot[3]       east   input   clk_core
  axi_arvalid              west   output  clk_core
  axi_rready               west   output  clk_core
  axi_araddr[12]           west   output  clk_core
  fe_alloc_ready           south  output  clk_core
  fe_lookup_result_valid   south  output  clk_core
  fe_alloc_result_data[3]  south  output  clk_core
  seq_tvalid               east   output  clk_core
  seq_credit_ready         east   output  clk_core
  seq_tdata[100]           east   output  clk_core
  reg_req                  north  input   clk_reg
  reg_write                north  input   clk_reg
  reg_addr[2]              north  input   clk_reg
  reg_wdata[7]             north  input   clk_reg
  reg_ack                  north  output  clk_reg
  reg_rdata[5]             north  output  clk_reg
  reg_rdata[20]            north  output  clk_reg
}
if {[info exists ::env(PORTS_LIST)] && $::env(PORTS_LIST) ne ""} {
  set handle [open $::env(PORTS_LIST)]
  set ports [read $handle]
  close $handle
}

# TOLERANCE
# Derived in the integration notes (Hand-off views, Timing models against the layout)
set tolerance_ps 5.0

# RESULTS
set failures 0
set lines {}

proc result {state text} {
  global failures lines revision corner
  if {$state eq "FAIL"} {
    incr failures
  }
  set line [format "%-4s  %s %s %s" $state $revision $corner $text]
  puts $line
  lappend lines $line
}

proc finish {} {
  global failures lines out side revision corner
  if {$side eq "model"} {
    set verdict [expr {$failures == 0 ? "PASS" : "FAIL"}]
    lappend lines "$verdict model-ports $revision $corner, $failures failures"
    puts [lindex $lines end]
  }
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

proc need_file {file} {
  if {![file isfile $file] || [file size $file] == 0} {
    give_up "input $file is missing or empty"
  }
}

# CONSTRAINTS
# The functional constraints without their driving cells, as the models are written, or with
# them where PORTS_DRIVERS is 1. Clock uncertainty is taken out on both sides, since the model
# carries none and the chip adds its own.
proc read_constraints {sdc copy} {
  global drivers
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set handle [open $copy w]
  foreach line [split $text \n] {
    if {$drivers || ![string match set_driving_cell* $line]} {
      puts $handle $line
    }
  }
  close $handle
  read_sdc $copy
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
}

# FIGURES
# Input: the setup figure is the worst of the data path delay from the port less the capture
# clock's latency plus the library setup, over the endpoints that the port reaches, and the
# hold figure the worst of the capture latency plus library hold less the data delay. Both are
# taken relative to the clock edge at the clock port, as the model's setup_rising and
# hold_rising arcs are. Output: the arrival at the port after the launching edge at the clock
# port, late and early, from register paths alone.
proc is_port {pin} {
  return [expr {[get_ports -quiet [get_full_name $pin]] ne ""}]
}

proc input_figure {port delay clock} {
  set ends [find_timing_paths -path_delay $delay -from [get_ports $port] \
    -group_path_count 1000 -endpoint_path_count 4]
  set worst ""
  set where ""
  set edge [expr {$delay eq "max" ? [get_property [get_clocks $clock] period] : 0.0}]
  foreach end $ends {
    set endpoint [get_property $end endpoint]
    if {[is_port $endpoint]} continue
    if {[get_name [get_property $end endpoint_clock]] ne $clock} continue
    set points [get_property $end points]
    set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set required [expr {[get_property [lindex $points end] required] - $edge}]
    set figure [expr {$delay eq "max" ? $data - $required : $required - $data}]
    if {$worst eq "" || $figure > $worst} {
      set worst $figure
      set where [get_full_name $endpoint]
    }
  }
  return [list $worst $where]
}

proc output_figure {port delay clock} {
  set ends [find_timing_paths -path_delay $delay -to [get_ports $port] \
    -group_path_count 100 -endpoint_path_count 100]
  set worst ""
  set where ""
  foreach end $ends {
    set startpoint [get_property $end startpoint]
    if {[is_port $startpoint]} continue
    if {[get_name [get_property $end startpoint_clock]] ne $clock} continue
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    if {$worst eq "" || ($delay eq "max" ? $arrival > $worst : $arrival < $worst)} {
      set worst $arrival
      set where [get_full_name $startpoint]
    }
  }
  return [list $worst $where]
}

proc port_figures {} {
  global ports
  set figures {}
  foreach {port port_side direction clock} $ports {
    if {[get_ports -quiet $port] eq ""} {
      result FAIL "port $port is missing"
      continue
    }
    if {$direction eq "input"} {
      set kinds {setup max hold min}
    } else {
      set kinds {late max early min}
    }
    foreach {kind delay} $kinds {
      lassign [${direction}_figure $port $delay $clock] value where
      if {$value eq "" || ![string is double -strict $value] || abs($value) > 1e20} {
        result FAIL "$kind $port no $clock path to read"
        continue
      }
      lappend figures [list $port $kind $value $where]
    }
  }
  return $figures
}

# LAYOUT SIDE
# The top's ECO database with its SPEF and the slice by its Liberty view, loaded as the views
# are written (one corner, no driving cells, propagated clocks).
if {$side eq "layout"} {
  set ::env(VIEWS_CORNER) $corner
  source flow/hwc/setup.tcl
  set flow_corners [list $corner]
  foreach file [list $build_dir/8_eco.odb $build_dir/8_eco.spef [format [lindex $extra_libs 0] $view]] {
    need_file $file
  }
  if {[file mtime $build_dir/8_eco.spef] < [file mtime $build_dir/8_eco.odb]} {
    give_up "input $build_dir/8_eco.spef is older than $build_dir/8_eco.odb"
  }
  set taken [lmap file [list $build_dir/8_eco.odb $build_dir/8_eco.spef] {list [file mtime $file] [file size $file]}]
  if {[catch {
    flow_read_libraries $extra_lefs $extra_libs
    read_db $build_dir/8_eco.odb
    read_constraints $sdc [file rootname $out].sdc
    read_spef $build_dir/8_eco.spef
  } message]} {
    give_up "input not read ($message)"
  }
  # The ECO stage of a rebuild can rewrite the database while it is read.
  if {$taken ne [lmap file [list $build_dir/8_eco.odb $build_dir/8_eco.spef] {list [file mtime $file] [file size $file]}]} {
    give_up "input $build_dir/8_eco.odb or its SPEF changed while it was read"
  }
  set odb $build_dir/8_eco.odb
  lappend lines "input $odb of [clock format [file mtime $odb] -format {%Y-%m-%d %H:%M:%S}]"
  if {$drivers} {
    lappend lines "input constraints with their driving cells"
  }
  set figures [port_figures]
  foreach figure $figures {
    lassign $figure port kind value where
    lappend lines [format "figure %s %s %.2f %s" $port $kind $value $where]
  }
  finish
}

# MODEL SIDE
# A wrapper with the model cell hwc as its one instance, every port of the wrapper wired to the
# same pin, timed under the same constraints. The kit's views are read only for the
# constraints: the SRAMs' derates would otherwise fall on every cell, and the driving cells
# need their library.
need_file $model
need_file $::env(PORTS_LAYOUT)
if {[file mtime $model] < [file mtime $build/8_eco.odb]} {
  give_up "input $model is older than $build/8_eco.odb"
}
set handle [open $model]
set text [read $handle]
close $handle
set widths [dict create]
foreach {all name from to} [regexp -all -inline {type \("([^"]+)"\) \{[^\}]*?bit_from : (\d+);\s*bit_to : (\d+);} $text] {
  dict set widths $name [list $from $to]
}
set declarations {}
set connections {}
foreach {all name type direction} [regexp -all -inline {\n    bus\("([^"]+)"\) \{\s*bus_type : (\S+);\s*direction : (\w+);} $text] {
  if {![dict exists $widths $type]} {
    give_up "model bus $name of type $type without a width"
  }
  lassign [dict get $widths $type] from to
  lappend declarations "  $direction \[$from:$to\] $name"
  lappend connections "    .$name\($name\)"
}
foreach {all name direction} [regexp -all -inline {\n    pin\("([^"\[]+)"\) \{\s*direction : (\w+);} $text] {
  lappend declarations "  $direction $name"
  lappend connections "    .$name\($name\)"
}
set wrapper [file rootname $out].wrapper.v
set handle [open $wrapper w]
puts $handle "module hwc_wrapper (\n[join $declarations ,\n]\n);\n  hwc u_hwc (\n[join $connections ,\n]\n  );\nendmodule"
close $handle
if {[catch {
  read_liberty $model
  foreach lib [concat [kit_liberty $corner] [kit_macro_liberty]] {
    read_liberty $lib
  }
  read_verilog $wrapper
  link_design hwc_wrapper
  read_constraints $sdc [file rootname $out].sdc
} message]} {
  give_up "input not read ($message)"
}
lappend lines "input model $model of [clock format [file mtime $model] -format {%Y-%m-%d %H:%M:%S}]"
if {$drivers} {
  lappend lines "input constraints with their driving cells"
}
set figures [port_figures]

# MODEL ARCS
# The same figures with the constraints' derates taken off, for the record. The model's check
# arcs carry the layout's derates, its delay arcs none, so only the outputs differ here.
unset_timing_derate
set arcs [dict create]
foreach {port port_side direction clock} $ports {
  if {[get_ports -quiet $port] eq ""} continue
  set kinds [expr {$direction eq "input" ? {setup max hold min} : {late max early min}}]
  foreach {kind delay} $kinds {
    set value [lindex [${direction}_figure $port $delay $clock] 0]
    if {$value ne ""} {
      dict set arcs "$port $kind" $value
    }
  }
}

# COMPARISON
set layout [dict create]
set handle [open $::env(PORTS_LAYOUT)]
set layout_text [read $handle]
close $handle
if {![regexp {(^|\n)failures 0\n?$} $layout_text]} {
  give_up "input $::env(PORTS_LAYOUT) is not from a clean layout run"
}
foreach line [split $layout_text \n] {
  if {[regexp {^figure (\S+) (\S+) (\S+) (\S+)$} $line -> port kind value where]} {
    dict set layout "$port $kind" [list $value $where]
  } elseif {[regexp {^input } $line]} {
    lappend lines "layout $line"
  }
}
set model_figures [dict create]
foreach figure $figures {
  lassign $figure port kind value
  dict set model_figures "$port $kind" $value
}
set largest 0.0
set table [format "%-24s %-6s %-9s %-6s %9s %9s %8s %9s" port side direction kind layout model diff arc]
foreach {port port_side direction clock} $ports {
  set kinds [expr {$direction eq "input" ? {setup hold} : {late early}}]
  foreach kind $kinds {
    if {![dict exists $layout "$port $kind"]} {
      result FAIL "$kind $port has no layout figure"
      continue
    }
    if {![dict exists $model_figures "$port $kind"]} {
      continue
    }
    lassign [dict get $layout "$port $kind"] layout_value where
    set model_value [dict get $model_figures "$port $kind"]
    set difference [expr {$model_value - $layout_value}]
    set largest [expr {max($largest, abs($difference))}]
    set text [format "%s %s %s layout %.2f model %.2f difference %+.2f ps (%s)" \
      $kind $port_side $port $layout_value $model_value $difference $where]
    result [expr {abs($difference) <= $tolerance_ps ? "pass" : "FAIL"}] $text
    set arc -
    if {[dict exists $arcs "$port $kind"]} {
      set arc [format %.2f [dict get $arcs "$port $kind"]]
    }
    append table \n[format "%-24s %-6s %-9s %-6s %9.2f %9.2f %+8.2f %9s" \
      $port $port_side $direction $kind $layout_value $model_value $difference $arc]
  }
}
lappend lines [format "largest difference %.2f ps, tolerance %.1f ps" $largest $tolerance_ps]
lappend lines "" $table ""
finish
