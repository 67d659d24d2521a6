# =====================================================================
# cts_pre.tcl
# SRAM clock pins held off the tree
# =====================================================================

# The tree builder would put the SRAMs on a macro tree of their own,
# clocked well before the flops. Their clock pins are disconnected
# here and hung on the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^fake(ram|regfile)} [[$inst getMaster] getName]]} continue
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" && ![regexp {^[rw]?clk$} [[$term getMTerm] getName]]} continue
    set net [$term getNet]
    if {$net eq "NULL"} continue
    lappend ::sram_clock_pins [list $term [$net getName]]
    $term disconnect
  }
}
puts "cts: [llength $::sram_clock_pins] SRAM clock pins held off the tree"
