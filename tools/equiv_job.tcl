source flow/lib/kit.tcl

# Slow corner and SRAMs, as synthesis reads them
proc equiv_libraries {} {
  return [concat [kit_liberty SS] [kit_macro_liberty]]
}

proc quoted_list {items} {
  set quoted {}
  foreach item $items {
    lappend quoted '$item'
  }
  return "\[[join $quoted {, }]\]"
}

# Paths in a job are relative to the folder that eqcheck runs in.
proc write_job {options} {
  set settings [dict merge {-golden_x free -reset_cycles 8} $options]
  foreach key {-top -golden -netlist -clocks -hints -wall -threads -report} {
    if {![dict exists $settings $key]} {
      error "equiv_job: $key is missing"
    }
  }
  dict with settings {}
  set lines {}
  lappend lines "input_paths:"
  lappend lines "  - [quoted_list [list ${-golden} ${-golden}.boxes]]"
  lappend lines "  - [quoted_list [list ${-netlist} ${-golden}.boxes]]"
  lappend lines "verilog_design1_top: '${-top}'"
  lappend lines "verilog_design2_top: '${-top}'"
  lappend lines "liberty_files: [quoted_list [equiv_libraries]]"
  lappend lines "mode: replace"
  lappend lines "golden_x: ${-golden_x}"
  lappend lines "coarse_cells: true"
  lappend lines "clock: [quoted_list ${-clocks}]"

  # The control rule takes one clock; with several, glitches and crossings go unchecked here.
  if {[llength ${-clocks}] > 1} {
    lappend lines "control_rule: off"
  }
  lappend lines "constants: {scan_en: 0, test_mode: 0}"

  # Active-low resets, held low for the first ticks
  if {[dict exists $settings -resets]} {
    set held {}
    foreach reset ${-resets} {
      lappend held "$reset: 0"
    }
    lappend lines "reset: {[join $held {, }]}"
    lappend lines "reset_cycles: ${-reset_cycles}"
  }
  lappend lines "hints: [quoted_list [list ${-hints}]]"
  lappend lines "threads: ${-threads}"
  lappend lines "budget_wall_s: ${-wall}"
  lappend lines "report_json: '${-report}'"
  return [join $lines "\n"]
}

set command [lindex $argv 0]
switch -- $command {
  libraries {
    puts [join [equiv_libraries] "\n"]
  }
  job {
    puts [write_job [lrange $argv 1 end]]
  }
  default {
    puts stderr "usage: tclsh tools/equiv_job.tcl libraries | job -top T -golden G -netlist N -clocks {C..} -hints DIR -wall S -threads N -report R [-golden_x dont_care] [-resets {R..} -reset_cycles N]"
    exit 1
  }
}
