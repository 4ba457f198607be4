# Platform views

set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

# Threshold flavours that synthesis and repair may use
set vt_flavours {R L SL}

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set sram_masters {fakeram_256x128 fakeram_256x64}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R

# Plain fillers of every flavour, since a gap takes the flavour of its
# neighbours, and decaps laid after routing can break M1 spacing
set fill_cells [concat {*}[lmap flavour $vt_flavours {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]

# Cells that no step may add
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

proc cell_lef_files {} {
  global lef_dir vt_flavours sram_masters
  set files {}
  foreach flavour $vt_flavours {
    lappend files $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $sram_masters {
    lappend files $lef_dir/$master.lef
  }
  return $files
}

# Cell layouts for the GDS, and the macros that have none
proc cell_gds_files {} {
  global platform_dir vt_flavours
  return [lmap flavour $vt_flavours {string cat $platform_dir/gds/asap7sc7p5t_28_ $flavour _220121a.gds}]
}

set empty_layouts $sram_masters

proc liberty_files {corner} {
  global lib_dir vt_flavours sram_masters
  set groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
  set files {}
  foreach flavour $vt_flavours {
    foreach {group release} $groups {
      lappend files $lib_dir/asap7sc7p5t_${group}_${flavour}VT_${corner}_nldm_$release
    }
  }
  foreach master $sram_masters {
    lappend files $lib_dir/$master.lib
  }
  return $files
}
