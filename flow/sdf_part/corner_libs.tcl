# Liberty files of one corner: standard cells, flood map and table (the flow's run-time copies)
proc corner_libs {platform corner} {
  set cells [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C]
  set srams [dict create slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C]
  set sram_dir [expr {[info exists ::env(PART_SRAM_LIB_DIR)] ? $::env(PART_SRAM_LIB_DIR) : "$platform/lib"}]
  list $platform/lib/sg13g2_stdcell_[dict get $cells $corner].lib \
       $sram_dir/RM_IHPSG13_1P_512x64_c2_bm_bist_[dict get $srams $corner].lib \
       $sram_dir/RM_IHPSG13_1P_64x64_c2_bm_bist_[dict get $srams $corner].lib
}
