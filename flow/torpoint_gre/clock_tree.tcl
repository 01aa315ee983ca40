# ============================================================================
# clock_tree.tcl   SRAM clock pins held off the tree while it is built
# ============================================================================
# The tree builder puts SRAMs on a macro tree of their own, which clocks them
# well before the registers that feed them and costs hold buffers on every
# input. Their clock pins leave the clock net here, and post_cts.tcl gives
# each a buffer of its own on the net that feeds its nearest leaf buffer.

set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![string match fakeram* [[$inst getMaster] getName]] } {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if { $net eq "NULL" } {
    utl::error FLW 930 "SRAM [$inst getName] has no clock"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $pin disconnect
}
utl::report "Clock tree: [llength $::sram_clocks] SRAM clock pins held off the tree"
