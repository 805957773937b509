# SUPPLY NETS
# The SRAM array supply VDDARRAY! joins VDD, as the kit's macros expect one core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails join the TopMetal1 straps through via stacks. The TopMetal1 straps are the block's
# supply pins; TopMetal2 is left to the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# East-west over the whole core and the macros, in a grid of their own because pdngen's channel
# repair rejects a strap layer that runs parallel to the rails. Eight rows (30.24 um) between
# straps of one net puts one VDD strap across the 38.8 um tall VDD! pins of every macro. Each
# strap is centred on a rail of its own net (VDD on a VDD rail, VSS three rows above
# VDD), so no rail loses its via stacks under a strap of the other net. pdngen starts
# with the ground net unless told, which put every strap on a rail of the other net and the
# rails' via stacks through it (a VDD to VSS short in run route-2). The first VDD strap sits on
# the second VDD rail, so that no strap is cut by the core's top edge: at an offset of 3.78 um
# the last VSS strap was, and its TopVia1 cuts broke TV1.a (run route-4).
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -spacing 9.34 -pitch 30.24 -offset 11.34 -starts_with POWER
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# MACRO GRID
# Vias from the Metal5 straps down to the macros' Metal4 supply pins.
set macros {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if { [$master isBlock] } {
      lappend macros [$master getName]
    }
  }
}
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE -halo 0 -grid_over_boundary
add_pdn_connect -grid macros -layers {Metal4 Metal5}
