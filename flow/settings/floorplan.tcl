# Floorplan settings

# Rows and taps
set row_height 0.27
set site_width 0.054

# Taps every 25 um keep every cell well inside the kit's 30 um reach
set tap_distance 25.0

# Macro origins stay on the M4 pitch, so that the SRAM pins meet the tracks
set macro_step_y 0.048

switch $level {
  hiz_slice {
    # Standard-cell area at the start of placement over the core less the macros
    set target_utilization 0.56

    set core_margin 0.54

    # Pin channel shared by each facing pair of depth macros, 10 um on the site grid
    set pin_channel 10.152

    # Macros that stand back to back keep their M4 supply stripes' line ends
    # apart by more than the end-to-end spacing of 40 nm. Snapped to sites, the
    # 20 nm that a plain abutment left broke M4 spacing at 659 places.
    set macro_back_gap 0.05

    # Strip along the east edge for the port registers and the state macro's pins
    set east_strip 10.152

    # Rows stop 16 sites short of a macro's side, so that the M4 pins keep free tracks,
    # and 4 rows short of its south edge
    set macro_halo_x 0.864
    set macro_halo_y 1.08

    # Least height of free rows below the macro row
    set min_logic_height 10.0

    # The outline was frozen with the RTL at 434 rows, which the top and the
    # slice's abstract take as given. A later netlist that needs fewer rows
    # keeps them, and one that needs more stops the floorplan.
    set frozen_rows 434

    # The wide derivative stands its slice on the top's slice grid of 2.16 um:
    # 246 rows and a margin of one row give a die 66.96 um tall. With the
    # base's margin of two rows, 245 rows leave under 10 um2 below the
    # utilization bound, and 246 make the slice step off the grid.
    #
    # Its netlist came out of synthesis 60.6 um2 larger than the base's, with
    # the same logic drawn anew under the load of the shared macro pins, and
    # its cells with the spares stood at 57.25% after the first global
    # placement. The east strip takes 26 more sites, which brings them to
    # 56.5% within the die area goal.
    if {$variant eq "wide"} {
      set core_margin 0.27
      set frozen_rows 246
      set east_strip 11.556
    }
  }
  hiz {
    # The spine takes the width that its cells need at the slices' utilization,
    # or that its south end needs for pins on every second track, whichever is more
    set spine_utilization 0.56
    set spine_pin_layers {M5 M7}
    set pin_pitch_tracks 2

    # Rows stop short of the slices as of the SRAMs inside them
    set macro_halo_x 0.864
    set macro_halo_y 1.08

    # Slices abut one another and the spine
    set slice_channel 0.0

    # The die was frozen with the RTL, with the spine that its cells then
    # needed at the slices' utilization. A later netlist keeps that width.
    # The wide derivative's spine is the one that its first netlist needed.
    set frozen_spine_width 31.428
    if {$variant eq "wide"} {
      set frozen_spine_width 54.270
    }
  }
}

# Utilization at the start of placement that the frozen outlines may reach,
# the bound that the floorplan check holds the slice to
set max_utilization 0.57
