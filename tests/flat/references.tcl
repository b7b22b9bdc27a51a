# The reference pins of the session's port delays, as {clock {pin {port 1 ...}}}, read back
# from the constraints written to file
proc written_references {file} {
  write_sdc -no_timestamp $file
  set taken [dict create]
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin]} continue
    if {![regexp -- {-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock]
        || ![regexp -- {\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
      close $handle
      give_up "reference unparsed line of the written constraints: $line"
    }
    dict set taken $clock $pin $port 1
  }
  close $handle
  return $taken
}
