# SRAM clock pins off the tree build
# The tree builder gives macros a tree of their own, which clocked SRAMs well
# ahead of their flops and cost hold buffers on every SRAM input. The pins
# leave clk here and join a leaf of the register tree in post_cts.tcl.
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![$inst isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != "CLOCK" || ![$iterm isInputSignal] } {
      continue
    }
    lappend sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "pre cts: [llength $sram_clock_pins] SRAM clock pins off the tree: $sram_clock_pins"

# large clock gates split by location, then legal sites for the copies
source $::env(COMMON_FLOW)/clock_gate_split.tcl
split_clock_gates ICG* GCLK $::env(CLOCK_GATE_SPLIT) $::env(CLOCK_GATE_LEAF_CELL)
detailed_placement
