set chain_count $::env(SCAN_CHAINS)

# a named buffer at each scan port, which the stitcher finds by name
# the port buffers of global placement are reused, and the tie cells behind scan_out are dropped
proc scan_port_buffer {port_name buffer_name} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL"} {
    error "no port $port_name"
  }
  set net [$port getNet]
  set buffer NULL
  set loads {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set buffer $inst
    } elseif {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } elseif {[$port getIoType] eq "INPUT"} {
      lappend loads $iterm
    } else {
      error "port $port_name already drives [$inst getName]"
    }
  }
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $block $buffer_master $buffer_name]
    set pin [lindex [$port getBPins] 0]
    set box [$pin getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    if {[$port getIoType] eq "INPUT"} {
      [$buffer findITerm A] connect $net
    } else {
      [$buffer findITerm X] connect $net
    }
  } else {
    $buffer rename $buffer_name
  }

  # the stitcher joins the free side
  # loads that the RTL already gives the port, such as the clock gates' test enables, move behind the buffer
  if {[$port getIoType] eq "INPUT"} {
    set free [$buffer findITerm X]
    if {[$free getNet] eq "NULL"} {
      $free connect [odb::dbNet_create $block ${buffer_name}_out]
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect [$free getNet]
    }
  } else {
    set free [$buffer findITerm A]
    set old [$free getNet]
    if {$old ne "NULL"} {
      $free disconnect
      foreach iterm [$old getITerms] {
        if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
          odb::dbInst_destroy [$iterm getInst]
        }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
        odb::dbNet_destroy $old
      }
    }
  }
}

scan_port_buffer scan_en scan_en_buffer_0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  scan_port_buffer "scan_in\[$chain\]" scan_in_buffer_$chain
  scan_port_buffer "scan_out\[$chain\]" scan_out_buffer_$chain
}

# chains by location, now that the flops are placed
set_dft_config -max_chains $chain_count -clock_mixing clock_mix \
  -scan_enable_name_pattern "scan_en_buffer_{}/X" \
  -scan_in_name_pattern "scan_in_buffer_{}/X" \
  -scan_out_name_pattern "scan_out_buffer_{}/A"
execute_dft_plan

# no chain may end on the first stage of a synchroniser, so such a stage swaps places with the flop ahead of it
set block [ord::get_db_block]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set output_pin [[$block findInst scan_out_buffer_$chain] findITerm A]
  set last_net [$output_pin getNet]
  set last [[$last_net getFirstOutput] getInst]
  if {![regexp {[./]meta[$_]} [$last getName]]} {
    continue
  }
  set last_input [$last findITerm SCD]
  set middle_net [$last_input getNet]
  set middle [[$middle_net getFirstOutput] getInst]
  set middle_input [$middle findITerm SCD]
  set first_net [$middle_input getNet]
  $last_input disconnect
  $middle_input disconnect
  $output_pin disconnect
  $last_input connect $first_net
  $middle_input connect $last_net
  $output_pin connect $middle_net
  puts "scan chain $chain now ends on [$middle getName] instead of [$last getName]"
}

source $::env(FLOW_DIR)/check_constraints.tcl
