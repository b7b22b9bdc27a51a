# ASAP7 views, used in place from the flow's platform folder

set kit_dir $::env(FLOW_HOME)/platforms/asap7
set kit_lib_dir $kit_dir/lib/NLDM

# LVT is the base threshold, so it comes first and gives flip-flops and clock buffers
set kit_vts {LVT SLVT}
set kit_vt_tags {LVT L SLVT SL}

# CELL LIBERTY BY CORNER
proc kit_liberty {corner} {
  global kit_lib_dir kit_vts
  set files {}
  foreach vt $kit_vts {
    foreach group {AO INVBUF OA SIMPLE} {
      set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
      lappend files $kit_lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
    }
    lappend files $kit_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

# The SRAM views are typical only and serve every corner
set kit_macros {fakeregfile_128x64 fakeram_256x128 fakeram_256x64}
proc kit_macro_liberty {} {
  global kit_lib_dir kit_macros
  set files {}
  foreach macro $kit_macros {
    lappend files $kit_lib_dir/$macro.lib
  }
  return $files
}

# LEF
set kit_tech_lef $kit_dir/lef/asap7_tech_1x_201209.lef
set kit_cell_lefs [list $kit_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef $kit_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set kit_macro_lefs {}
foreach macro $kit_macros {
  lappend kit_macro_lefs $kit_dir/lef/$macro.lef
}

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, so every register maps to a flop that the scan swap can replace
set kit_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}
set kit_site asap7sc7p5t
set kit_tap_cell TAPCELL_ASAP7_75t_L
# Fill of both thresholds, so that each row's implant stays continuous beside either
set kit_fill_cells {}
foreach tag {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend kit_fill_cells ${cell}_ASAP7_75t_$tag
  }
}
set kit_row_height 0.270
set kit_site_width 0.054
