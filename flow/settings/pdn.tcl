# Power grid settings

set rail_width 0.018

# Straps on M5 cross the rails and the SRAMs' M4 supply stripes. The offset keeps
# every pair of straps at least 1.7 um clear of the slice's macro edges, where a
# strap would meet the stripes' ends and get no via.
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 3.18

# Straps on M6 are the slice's supply pins
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 0.513

switch $level {
  hiz {
    # Straps on M7 reach down to the slices' M6 pins
    set m7_width 0.544
    set m7_spacing 0.096
    set m7_pitch 5.4
    set m7_offset 1.0

    # Mesh over the die, with the supply pins on M9; straps this long need 1 um spacing
    set m8_width 1.6
    set m8_spacing 1.0
    set m8_pitch 20.0
    set m8_offset 4.0
    set m9_width 1.6
    set m9_spacing 1.0
    set m9_pitch 20.0
    set m9_offset 4.0

    # The wide derivative's slices draw 47.7 mW each, with nine SRAMs of which
    # the two halves of a bank are both read on every access, and the first
    # sign-off of its top read a static drop of 3.22% against its 2.0% share,
    # worst at the slices' middles. At half the pitch it read 2.06%, and its
    # M8 and M9 straps, which carry no signal, now repeat every 6 um.
    if {$variant eq "wide"} {
      set m8_pitch 6.0
      set m9_pitch 6.0
    }

    # Via rows on these pairs keep the cut spacing of the rules
    set m6_m7_cut_pitch 0.078
    set m8_m9_cut_pitch 0.114
  }
}
