# One corner or one mode per session, so that no view mixes corners. HANDOFF_CORNER gives the
# SPEF and Liberty of a corner (slow also the LEF and the netlist), HANDOFF_MODE the SDC of a mode.
foreach name { HANDOFF_ODB HANDOFF_OUT } {
  if { ![info exists ::env($name)] } {
    error "handoff: $name is not set"
  }
}
set out $::env(HANDOFF_OUT)
set root [file dirname [file dirname [file normalize [info script]]]]

# LIBRARIES
set corner slow
if { [info exists ::env(HANDOFF_CORNER)] } {
  set corner $::env(HANDOFF_CORNER)
}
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
    error "handoff: corner $corner is neither slow nor fast"
  }
}
read_liberty $cell_lib
foreach macro { RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist } {
  read_liberty $sram_dir/${macro}_${sram_suffix}.lib
}
read_db $::env(HANDOFF_ODB)
set ::clock_tree_built 1

# SDC OF ONE MODE
if { [info exists ::env(HANDOFF_MODE)] } {
  set mode $::env(HANDOFF_MODE)
  read_sdc $root/constraints/$mode.sdc
  write_sdc -no_timestamp $out/lecco_fdu.$mode.sdc
  exit
}

# PARASITICS
# The kit's extraction rules hold one RC corner, so both timing corners get the same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/lecco_fdu.$corner.spef
read_spef $out/lecco_fdu.$corner.spef

# LIBERTY
read_sdc $root/constraints/func.sdc
write_timing_model -library_name lecco_fdu_$corner $out/lecco_fdu.$corner.lib

# LEF AND NETLIST
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/lecco_fdu.lef
  write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $out/lecco_fdu.v
}
