# Liberty files of a corner, the cells' first
proc corner_libraries {corner} {
  lassign [dict get $::corner_views $corner] cell_suffix macro_suffix
  set libraries [list $::kit_dir/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib]
  foreach master $::macro_masters {
    lappend libraries $::kit_dir/sg13g2_sram/lib/${master}_$macro_suffix.lib
  }
  return $libraries
}
