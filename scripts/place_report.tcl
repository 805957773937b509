# USAGE: REPORT_ODB=... REPORT_SDC=... REPORT_OUT=dir openroad -exit scripts/place_report.tcl
set out $::env(REPORT_OUT)
file mkdir $out

# LIBRARIES
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $sram/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(REPORT_ODB)
read_sdc $::env(REPORT_SDC)
source $platform/setRC.tcl

# SIZE
set block [ord::get_db_block]
set cells 0
set cell_area 0.0
set macro_area 0.0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
  if { [$master isBlock] } {
    set macro_area [expr {$macro_area + $area}]
  } elseif { [$master getType] ni {CORE_SPACER CORE_WELLTAP} } {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]

# TIMING AT BOTH PERIODS
estimate_parasitics -placement
set report [open $out/summary.txt w]
puts $report "instances $cells"
puts $report "cell_area_um2 [format %.0f $cell_area]"
puts $report "macro_area_um2 [format %.0f $macro_area]"
puts $report "utilization_pct [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
puts $report "wns_7.40_ns [format %.3f [sta::worst_slack -max]]"
puts $report "tns_7.40_ns [format %.1f [sta::total_negative_slack -max]]"
report_checks -path_delay max -group_path_count 5 -format end > $out/ends_7.40.txt
report_checks -path_delay max -fields {fanout cap} -digits 3 > $out/worst_7.40.txt
create_clock -name core_clk -period 7.13 [get_ports clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
puts $report "wns_7.13_ns [format %.3f [sta::worst_slack -max]]"
puts $report "tns_7.13_ns [format %.1f [sta::total_negative_slack -max]]"

flush $report

# GLOBAL ROUTE
if { [info exists ::env(REPORT_FASTROUTE_TCL)] } {
  source $::env(REPORT_FASTROUTE_TCL)
}
global_route -congestion_report_file $out/congestion.rpt -allow_congestion -verbose
close $report
