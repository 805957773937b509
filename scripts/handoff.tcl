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
source [file join [file dirname [info script]] corner_libs.tcl]
read_corner_libraries $corner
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
