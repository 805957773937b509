set findings {}

# LIBRARIES
# Corners and Liberty lists come from the flow's variable dump; only these lines are read, because
# the dump as a whole does not parse as Tcl.
set vars [open $::env(CHECK_VARS)]
foreach line [split [read $vars] \n] {
  if { [regexp {^set env\((CORNERS|[A-Z]+_LIB_FILES)\) "(.*)"$} $line -> name value] } {
    set ::env($name) [subst $value]
  }
}
close $vars
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
utl::teeStringBegin
read_sdc $::env(CHECK_SDC)
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
  if { [regexp {^\[(WARNING|ERROR) STA-} $line] } {
    lappend findings "SDC: $line"
  }
}

utl::teeStringBegin
check_setup -verbose
set setup_messages [string trim [utl::teeStringEnd]]
if { $setup_messages ne "" } {
  lappend findings "check_setup: [lindex [split $setup_messages \n] 0]"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if { ![$inst isPlaced] } {
    lappend findings "macro [$inst getName] is not placed"
  } elseif { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend findings "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if { [$inst getId] < [$other getId] && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
         && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend findings "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# SUPPLIES
# Every supply pin sits on a supply net, and the grid reaches every macro's supply pins. Standard
# cells are not yet on their rows at global placement, so only fixed instances are traced.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] in {POWER GROUND} } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne [$iterm getSigType] } {
        incr open_pins
        if { $open_pins == 1 } {
          lappend findings "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
      }
    }
  }
}
if { $open_pins > 1 } {
  lappend findings "$open_pins supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] -floorplanning } message] } {
      lappend findings "supply [$net getName]: $message"
    }
  }
}

# VERDICT
if { [llength $findings] > 0 } {
  foreach finding $findings {
    puts "FAIL $finding"
  }
  puts "PLACEMENT CHECK FAILED ([file tail $::env(CHECK_SDC)]): [llength $findings] findings"
  exit 1
}
puts "PLACEMENT CHECK PASSED ([file tail $::env(CHECK_SDC)])"
