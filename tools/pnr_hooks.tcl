# Settings of laypnr beyond OpenROAD's commands, sourced by the layout scripts

# Timing, repairs and reports aim at the sign-off reading, with virtual clocks following the tree.
# Sign-off times by the libraries' tables on extracted wires, without crosstalk, which is what
# -plain reads; the default aim adds crosstalk at twice the coupling and a 4% share on late data.
proc hook_after_constraints {} {
  set_signoff_aim -plain
}

proc hook_effort {} {
  set_effort normal
}

# The tree builder spends skew on timing unless a limit bounds it.
proc hook_clock_tree_options {} {
  return [list -max_skew $::clock_max_skew]
}

# At the ECO stage the core has far more room than cells, so the repair may spend area on the
# last picoseconds of a near miss (the default stopped 9 ps short on the stream's pin gates).
proc hook_eco_effort {} {
  set_opt_config -area_per_period 20
}
