# Place and route tool options

# The tree builder trades skew for slack unless the skew is bounded, and aims
# the slew at the registers
proc tool_cts_options {} {
  return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
}

# Extraction between the top's clock tuning steps feeds the timer alone, and
# goes on past a marker that the short routes of a step can leave
proc tool_tuning_extract_options {} {
  return {-for_timing -allow_connection_faults}
}

# Hold repair pads only the ends that miss the margin. By default it also
# pads ends that meet it narrowly, to keep slack in hand.
proc tool_hold_missed_options {} {
  return {-hold_missed_only}
}
