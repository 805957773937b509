# Antenna repair and fill of the repaired, routed database, in a session of its own: within the
# repair session, check_antennas stopped with "invalid command name drc" after the second
# detailed route.

proc need { name } {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    error "antennas: $name is not set"
  }
  return $::env($name)
}

read_db [need REPAIR_ROUTED]
set report [open [need REPAIR_REPORT] a]

# ANTENNA REPAIR
# The router is run once first, so that the repair works from its routes; it finds nothing to route.
set route_args [list -droute_end_iter 64 -verbose 1 -output_drc [need REPAIR_DRC]]
detailed_route {*}$route_args
set rounds 0
set violations [check_antennas -report_file [need REPAIR_ANTENNAS]]
while { $violations && $rounds < 5 } {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
  set violations [check_antennas -report_file [need REPAIR_ANTENNAS]]
}
set line "antenna repair rounds: $rounds, nets over the ratio after them: $violations"
puts $report $line
utl::info FLW 602 $line

# FILL AND SUPPLIES
filler_placement [need FILL_CELLS]
global_connect
check_placement -verbose
close $report
write_db [need REPAIR_OUT]
