# MACRO CLOCK PINS OFF THE REGISTER TREE
# The SRAM clock pins hang on a branch of their own that splits from the clock port ahead of the
# register tree, so that the macros are clocked about 1.1 ns before the bank registers at the slow
# corner (doc/plan.rst, Clocks). They are taken off the clock net here, so that the tree builder
# balances registers and clock gates only, and post_cts.tcl hangs them on their branch.
set ::lecco_macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if { [regexp {^[AB]_CLK$} [$mterm getName]] } {
      set net [$iterm getNet]
      if { $net eq "NULL" } {
        continue
      }
      if { [$net getName] ne "clk" } {
        utl::error FLW 521 "[$inst getName]/[$mterm getName] is on net [$net getName], not on clk"
      }
      $iterm disconnect
      lappend ::lecco_macro_clock_pins $iterm
    }
  }
}
utl::info FLW 520 "[llength $::lecco_macro_clock_pins] macro clock pins taken off the register tree"
if { [llength $::lecco_macro_clock_pins] != 16 } {
  utl::error FLW 522 "Expected 16 macro clock pins (10 single-port, 3 two-port macros)"
}
