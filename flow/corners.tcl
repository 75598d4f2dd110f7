# Liberty files of a corner, the cells' first: the platform's cell views,
# which the sign-off times with, and the kit's SRAM views, whose platform
# copies give the read data a capacitance limit of 6.4e-14 pF
proc corner_libraries {corner} {
  lassign [dict get $::corner_views $corner] cell_suffix macro_suffix
  set libraries [list $::platform_dir/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach master $::macro_masters {
    lappend libraries $::kit_dir/sg13g2_sram/lib/${master}_$macro_suffix.lib
  }
  return $libraries
}
