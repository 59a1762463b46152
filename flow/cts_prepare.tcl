# memory clock pins
# the tree builder would give the memories a tree of their own, clocked well ahead of the registers, so
# their clock pins leave the net here and join the register tree's leaves afterwards
set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set pin [$inst findITerm A_CLK]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "memory [$inst getName] has no clock"
  }
  lappend ::memory_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "memory clock pins held back from the tree: [llength $::memory_clock_pins]"
if {[llength $::memory_clock_pins] != 4} {
  error "expected four memory clock pins, found [llength $::memory_clock_pins]"
}
