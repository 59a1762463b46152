set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc connect_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
}

# scan flops in serpentine order by row
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    lassign [$inst getLocation] x y
    set row [expr {int([ord::dbu_to_microns $y] / 40.0)}]
    if {$row % 2} {
      set x [expr {-$x}]
    }
    lappend flops [list $row $x $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -stable -integer -index 0 $flops]
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops"
}

# scan enable
set enable_net [[$block findBTerm scan_en] getNet]
foreach entry $flops {
  connect_pin [lindex $entry 2] SCE $enable_net
}

# chains of equal length
set length [expr {([llength $flops] + $chain_count - 1) / $chain_count}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach entry $members {
    set inst [lindex $entry 2]
    connect_pin $inst SCD $previous
    set previous [[$inst findITerm Q] getNet]
  }

  # the RTL ties scan_out low, so the tie cell is dropped and the last flop drives the port
  set port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$port getNet]
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set tie [$iterm getInst]
      odb::dbInst_destroy $tie
    }
  }
  $port disconnect
  $port connect $previous
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}
puts "scan: [llength $flops] flops in $chain_count chains of up to $length"
