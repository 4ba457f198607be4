# Place and route tool options

# The tree builder trades skew for slack unless the skew is bounded, and aims
# the slew at the registers
proc tool_cts_options {} {
  return [list -max_skew $::clock_max_skew -max_slew $::clock_max_slew]
}
