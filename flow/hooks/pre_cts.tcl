# SRAM CLOCK PINS
# The SRAMs leave the clock net before the tree is built, so that the tree balances the registers alone. The
# post-tree hook hangs them back on the tree ahead of the registers.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![regexp {^RM_IHPSG13_} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 941 "[llength $::sram_clock_pins] SRAM clock pins taken off the clock for the tree"
