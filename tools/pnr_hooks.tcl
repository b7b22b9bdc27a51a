# Settings of laypnr beyond OpenROAD's commands, sourced by the layout scripts

# Timing, repairs and reports aim at the sign-off reading, with virtual clocks following the tree.
proc hook_after_constraints {} {
  set_signoff_aim
}

proc hook_effort {} {
  set_effort normal
}

# The tree builder spends skew on timing unless a limit bounds it.
proc hook_clock_tree_options {} {
  return [list -max_skew $::clock_max_skew]
}
