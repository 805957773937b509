# Liberty of the standard cells and SRAM macros at one corner
proc read_corner_libraries { corner } {
  set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  switch -- $corner {
    slow {
      set cell_lib $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib
      set sram_suffix slow_1p08V_125C
    }
    fast {
      set cell_lib $cell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
      set sram_suffix fast_1p32V_m55C
    }
    default {
      error "corner $corner is neither slow nor fast"
    }
  }
  read_liberty $cell_lib
  foreach macro { RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist } {
    read_liberty $sram_dir/${macro}_${sram_suffix}.lib
  }
}

# Liberty of both corners in one session, for repair; views are never written from such a session
proc read_both_corners { } {
  define_corners slow fast
  set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  read_liberty -corner slow $cell_dir/sg13g2_stdcell_slow_1p08V_125C.lib
  read_liberty -corner fast $cell_dir/sg13g2_stdcell_fast_1p32V_m40C.lib
  foreach macro { RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist } {
    read_liberty -corner slow $sram_dir/${macro}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/${macro}_fast_1p32V_m55C.lib
  }
}
