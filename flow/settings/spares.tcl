# Spare cell settings

# Every spare is named spare_<cluster>_<kind><n>, which the scan stitch and the checks match
set spare_prefix spare_

# Registers within this distance of a cluster centre, pin channel registers apart
set spare_reach 25.0

# Rows that a cluster's cells are laid out in before detailed placement
set spare_rows 4

set spare_tie_cell TIELOx1_ASAP7_75t_R

# Mix of each cluster, as kind, master and count, and the cluster sites, as
# name, modules and the region whose registers of those modules give the
# centre (in um, slice drawn R0, top as placed). The kinds and drives are the
# ones that synthesis used most in each level's placed netlist of release 1.1.
# The kit has no two-input multiplexer, so AO22x1 stands in for it, with one
# of the cluster's inverters giving the inverted select.
switch $level {
  hiz_slice {
    set spare_centre_on_region 0
    set spare_mix {
      flop SDFHx1_ASAP7_75t_R 6
      inv INVx1_ASAP7_75t_R 6
      inv INVx2_ASAP7_75t_R 2
      buf BUFx2_ASAP7_75t_R 3
      buf BUFx3_ASAP7_75t_R 2
      nand NAND2x1_ASAP7_75t_R 6
      nor NOR2x1_ASAP7_75t_R 6
      oai OAI21x1_ASAP7_75t_R 8
      mux AO22x1_ASAP7_75t_R 8
    }

    # Four clusters along the logic below the macro row, two of them under the
    # pin channel mouths, and three up the east strip
    set spare_sites {
      resident_west {u_resident u_bank} {0 0 29 34}
      resident_middle {u_resident} {29 0 58 34}
      bank_south {u_bank u_resident} {58 0 87 34}
      port_south {u_port u_plane} {87 0 115 34}
      plane {u_plane} {87 34 115 62}
      port {u_port} {87 62 115 90}
      bank_state {u_bank} {87 90 115 118}
    }

    # The wide derivative's logic lies in a band 23 um deep under a row of
    # macros 191.7 um long, and in the east strip beside the state macro.
    # Centred on the middle of its region, each of six clusters along the band
    # reaches every register of a region 33.9 um wide within 21 um, and a
    # seventh serves the strip.
    if {$variant eq "wide"} {
      set spare_centre_on_region 1
      set slice_modules {u_port u_plane u_resident u_bank u_ctrl}
      set spare_sites [list \
        band_west $slice_modules {0 0 33.93 24} \
        band_second $slice_modules {33.93 0 67.86 24} \
        band_third $slice_modules {67.86 0 101.79 24} \
        band_fourth $slice_modules {101.79 0 135.72 24} \
        band_fifth $slice_modules {135.72 0 169.65 24} \
        band_east $slice_modules {169.65 0 203.58 24} \
        strip_east $slice_modules {191.7 24 203.58 67}]
    }
  }
  hiz {
    set spare_mix {
      flop SDFHx1_ASAP7_75t_R 6
      inv INVx1_ASAP7_75t_R 6
      inv INVx2_ASAP7_75t_R 2
      buf BUFx3_ASAP7_75t_R 3
      buf BUFx2_ASAP7_75t_R 2
      nand NAND2x1_ASAP7_75t_R 6
      nor NOR2x1_ASAP7_75t_R 6
      oai OAI22x1_ASAP7_75t_R 8
      mux AO22x1_ASAP7_75t_R 8
    }

    # Seven clusters up the spine, each in the middle of a band of about 34 um
    # across the spine's 31.4 um width, which leaves every register within
    # 23.5 um of one. The modules named are the ones whose registers fill
    # each band.
    set spare_centre_on_region 1
    set spare_sites {
      queue {u_prim_queue} {115.344 0 146.772 34}
      walker {u_raster_walk u_prim_queue} {115.344 34 146.772 67}
      setup {u_raster_setup u_prim_queue} {115.344 67 146.772 101}
      spine_south {u_spine} {115.344 101 146.772 134}
      readout {u_readout} {115.344 134 146.772 168}
      apb {u_apb_regs} {115.344 168 146.772 201}
      spine_north {u_spine u_core_ctrl} {115.344 201 146.772 237.06}
    }

    # The wide derivative's spine is 54.3 um wide, and a register at a row's
    # end stands 26 um from its centre line, past the reach of a cluster on
    # it. Two columns of four clusters each, centred on regions 27.1 um wide
    # and 33.5 um tall, reach every register of their region within 22 um.
    if {$variant eq "wide"} {
      set top_modules {u_prim_queue u_raster_setup u_raster_walk u_spine u_readout u_apb_regs u_core_ctrl}
      set spare_sites {}
      foreach {band y0 y1} {south 0 33.48 lower 33.48 66.96 upper 66.96 100.44 north 100.44 133.92} {
        foreach {column x0 x1} {west 203.58 230.715 east 230.715 257.85} {
          lappend spare_sites ${band}_$column $top_modules [list $x0 $y0 $x1 $y1]
        }
      }
    }
  }
}

proc is_spare {inst} {
  return [string match ${::spare_prefix}* [$inst getName]]
}
