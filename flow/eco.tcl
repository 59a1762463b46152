source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SOURCE)/6_final.odb
read_sdc $::env(ECO_SOURCE)/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/global_route_prepare.tcl
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# the parasitics estimator
# It learns the block in the first repair command of a session, such as insert_buffer, and est::estimate_parasitic_net
# alone does not set it up: a session whose first estimate came before any insert_buffer stopped on signal 11 (run
# full_14, where no register clock pin needed a buffer ahead of the clock gate move). A whole-design estimate sets it
# up too, but leaves the netlist watched, so that the next repair command stops on the nets edited meanwhile
# (EST-0104). So one buffer is inserted ahead of a load of a two-pin net and taken out again before the parasitics
# are read, and the net must end with the pins it began with. Its name and its cells' names are plain, so that the
# timer's commands take them as they are.
proc two_pin_net {} {
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || ![regexp {^[A-Za-z0-9_]+$} [$net getName]]
        || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      continue
    }
    set plain [lmap it [$net getITerms] {expr {[regexp {^[A-Za-z0-9_]+$} [[$it getInst] getName]] ? $it : [continue]}}]
    if {[llength $plain] != 2} {
      continue
    }
    set masters [lmap it [$net getITerms] {[$it getInst] getMaster}]
    if {[lsearch -exact [lmap m $masters {$m isCore}] 0] >= 0
        || [llength [lmap it [$net getITerms] {expr {[$it isOutputSignal] ? $it : [continue]}}]] != 1
        || [llength [lmap m $masters {expr {[string match sg13g2_antenna* [$m getName]] ? $m : [continue]}}]] > 0} {
      continue
    }
    return $net
  }
  error "eco: no two-pin net to set up the parasitics estimator on"
}
set setup_net [two_pin_net]
set setup_name [$setup_net getName]
set setup_pins [lsort [lmap it [$setup_net getITerms] {$it getName}]]
set setup_load [lindex [lmap it [$setup_net getITerms] {expr {[$it isOutputSignal] ? [continue] : $it}}] 0]
set setup_load_pin [get_pins [[$setup_load getInst] getName]/[[$setup_load getMTerm] getName]]
set setup_count [llength [$block getInsts]]
set setup_buffer [insert_buffer -load_pins $setup_load_pin -buffer_cell $::env(ECO_DRIVE_BUFFER) \
  -buffer_name eco_setup -net_name eco_setup_net]
set setup_side [get_nets -of_objects $setup_load_pin]
disconnect_pin $setup_side $setup_load_pin
connect_pin [get_nets $setup_name] $setup_load_pin
foreach pin [get_pins -of_objects $setup_side] {
  disconnect_pin $setup_side $pin
}
delete_instance $setup_buffer
delete_net $setup_side
if {[$block findNet $setup_name] eq "NULL"
    || [lsort [lmap it [[$block findNet $setup_name] getITerms] {$it getName}]] ne $setup_pins
    || [llength [$block getInsts]] != $setup_count} {
  error "eco: net $setup_name did not end as it began after the estimator's setup buffer"
}
puts "eco: parasitics estimator set up with a buffer on $setup_name, taken out again"

# parasitics of the routed wires
# sign-off's files declare '|' as divider and spell plainly the slashes that the clock tree escapes in its
# names, so those names are spelt plainly for this session and given back before the database is written.
# Nothing here extracts, because the extractor rewrites the wires of the memory and port nets into paths
# that the router then misreads (DRT-1010).
set spefs {}
foreach corner $::env(CORNERS) {
  set setting ECO_[string toupper $corner]_SPEF
  set file $::env(ECO_SOURCE)/6_final.spef
  if {[info exists ::env($setting)] && $::env($setting) ne ""} {
    set file $::env($setting)
  }
  if {![file readable $file]} {
    error "eco: no parasitics $file for the $corner corner"
  }
  dict set spefs $corner $file
}
proc divider {file} {
  lindex [exec grep -m1 {^\*DIVIDER} $file] 1
}
set renamed {}
if {[divider [lindex [dict values $spefs] 0]] eq "|"} {
  foreach object [concat [$block getInsts] [$block getNets]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
      dict set renamed $plain [$object getName]
      $object rename $plain
    }
  }
}
dict for {corner file} $spefs {
  sta::set_path_divider [divider $file]
  read_spef -corner $corner $file
  sta::set_path_divider /
  puts "eco: $corner corner from $file"
}

# every driver with loads annotated
# the tree builder's dummy loads drive nothing and are the only drivers allowed without parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "eco: no parasitic annotation report"
}
set bare 0
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq "" || ([[sta::sta_to_db_pin $pin] getNet] ne "NULL"
      && [llength [[[sta::sta_to_db_pin $pin] getNet] getITerms]] > 1)} {
    incr bare
  }
}
if {$bare > 0 || $partial > 0} {
  error "eco: $bare drivers with loads have no parasitics and $partial have partial ones"
}

proc report_state {title} {
  puts "eco: $title"
  report_worst_slack -max -digits 3
  report_tns -digits 3
  foreach corner $::env(CORNERS) {
    report_checks -path_delay min -scenes $corner -group_path_count 1 -format end -digits 3
  }
  puts "eco: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints\
    fail, [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance pins over"
}
report_state "routed database"

# cells and connections before the repair
# fill cells give way to new and resized cells, and decap cells stay where they are
foreach inst [$block getInsts] {
  if {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0} {
    odb::dbInst_destroy $inst
  }
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  dict set nets_before [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}

# repair helpers
# legalisation locks every cell that kept its size and place, so only new and resized cells move
proc legalise {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::cells_before $name]
        && [dict get $::cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

proc unchanged {net} {
  set name [$net getName]
  if {![dict exists $::nets_before $name]
      || [dict get $::nets_before $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getName}]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![dict exists $::cells_before [$inst getName]] || [dict get $::cells_before [$inst getName]]
        ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      return 0
    }
  }
  return 1
}

proc limit_misses {args} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators -digits 4 {*}$args
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match "*(VIOLATED)" $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} $line -> name]} {
      error "eco: unread line in the limit report: $line"
    }
    lappend pins $name
  }
  return $pins
}

proc meets_targets {net} {
  if {[llength [limit_misses -net [get_full_name $net]]] > 0} {
    return 0
  }
  foreach scene [sta::scenes] {
    if {[$net capacitance $scene max] * 1e12 > $::env(ECO_TARGET_CAPACITANCE)} {
      return 0
    }
  }
  foreach pin [get_pins -of_objects $net] {
    if {[get_property $pin slew_max] > $::env(ECO_TARGET_SLEW)} {
      return 0
    }
  }
  return 1
}

proc larger_cells {inst} {
  set cell [lindex [get_lib_cells [get_property $inst ref_name]] 0]
  set stem [regsub {_[0-9]+$} [get_name $cell] ""]
  set found [dict create]
  foreach other [get_lib_cells -quiet */${stem}_*] {
    set name [get_name $other]
    if {[get_property $other area] > [get_property $cell area] && [sta::equiv_cells $cell $other]
        && [lsearch -exact $::env(DONT_USE_CELLS) $name] < 0} {
      dict set found $name [list $name [get_property $other area]]
    }
  }
  lmap entry [lsort -real -index 1 [dict values $found]] {lindex $entry 0}
}

proc wire_capacitance {net} {
  set farads 0
  foreach scene [sta::scenes] {
    set farads [expr {max($farads, [$net wire_capacitance $scene max])}]
  }
  expr {$farads * 1e12}
}

# a buffer beside the driver takes over the whole wire, or one halfway to the far loads takes those, and the
# nets on both sides are estimated from placement until they are extracted
proc drive_wire {net} {
  set buffer [insert_buffer -net [get_full_name $net] -buffer_cell $::env(ECO_DRIVE_BUFFER) -buffer_name eco_drive \
    -net_name eco_drive_net]
  foreach side [get_nets -of_objects [get_pins -of_objects $buffer]] {
    est::estimate_parasitic_net $side
  }
}

proc split_loads {net} {
  set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
  lassign [$driver getLocation] driver_x driver_y
  set loads {}
  set farthest 0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    lappend loads [list $pin $x $y $distance]
    set farthest [expr {max($farthest, $distance)}]
  }
  set far {}
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load pin x y distance
    if {$distance > $farthest / 2} {
      lappend far $pin
      incr sum_x $x
      incr sum_y $y
    }
  }
  set x [expr {($driver_x + $sum_x / [llength $far]) / 2}]
  set y [expr {($driver_y + $sum_y / [llength $far]) / 2}]
  set buffer [insert_buffer -load_pins $far -buffer_cell $::env(ECO_DRIVE_BUFFER) -buffer_name eco_split \
    -net_name eco_split_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  foreach side [get_nets -of_objects [get_pins -of_objects $buffer]] {
    est::estimate_parasitic_net $side
  }
}

# a driver is sized up on its extracted wire where a larger cell of its kind meets the targets
proc fix_net {net} {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {$driver ne "" && ![[[sta::sta_to_db_inst [get_cells -of_objects $driver]] getMaster] isBlock]} {
    set inst [get_cells -of_objects $driver]
    set original [get_property $inst ref_name]
    foreach larger [larger_cells $inst] {
      replace_cell $inst $larger
      if {[meets_targets $net]} {
        return sized
      }
    }
    if {[get_property $inst ref_name] ne $original} {
      replace_cell $inst $original
    }
  }
  if {$driver eq "" || [wire_capacitance $net] < $::env(ECO_TARGET_CAPACITANCE)} {
    drive_wire $net
    return driven
  }
  split_loads $net
  return split
}

global_route -start_incremental

# halo and ring inputs driven beside their pins
# placement puts a port's input buffer beside the loads it drives, so the pin itself can drive a long wire: run
# full_19 placed the buffer of halo_east_in_valid 1,400 um from its pin, which loaded the pin with 0.32 pF, and the
# timing model, whose input checks do not depend on the edge that drives the pin, then read 63 ps apart from flat
# timing against the neighbour's slow edge. Each such input whose nearest load lies more than ECO_PORT_DISTANCE um
# (x plus y) from its pin gets a buffer beside the pin that takes over the wire, as a drive buffer does.
set moved 0
foreach port [get_ports {halo_*_in_valid halo_*_in_data* halo_*_out_ready ring_in_*}] {
  set bterm [$block findBTerm [get_full_name $port]]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  foreach iterm [[$bterm getNet] getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest eq "" || [ord::dbu_to_microns $nearest] <= $::env(ECO_PORT_DISTANCE)} {
    continue
  }
  set core [$block getCoreArea]
  set x [expr {min(max($pin_x, [$core xMin] + 4000), [$core xMax] - 4000)}]
  set y [expr {min(max($pin_y, [$core yMin] + 4000), [$core yMax] - 4000)}]
  set buffer [insert_buffer -net [[$bterm getNet] getName] -buffer_cell $::env(ECO_DRIVE_BUFFER) \
    -buffer_name eco_port -net_name eco_port_net -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]]
  foreach side [get_nets -of_objects [get_pins -of_objects $buffer]] {
    est::estimate_parasitic_net $side
  }
  puts "eco: [get_full_name $port] drove its nearest load [format %.1f [ord::dbu_to_microns $nearest]] um away,\
    now a buffer beside its pin"
  incr moved
}
puts "eco: $moved inputs given a buffer beside their pin"
report_state "after the port buffers"

# slew and capacitance on the routed wires
# repair_design judges a net by its straight span and buffers it near the far loads, while the wires that miss
# here run around a memory or along the crowded channel for up to four times their span
set missing [limit_misses]
if {[llength $missing] != [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]} {
  error "eco: [llength $missing] pins read from the limit report against\
    [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"
}
set nets [dict create]
set clocks 0
foreach name $missing {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    error "eco: no pin $name from the limit report"
  }
  set net [get_nets -of_objects $pin]
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} {
    incr clocks
  } else {
    dict set nets [get_full_name $net] $net
  }
}
set fixes [dict create sized 0 driven 0 split 0]
dict for {name net} $nets {
  dict incr fixes [fix_net $net]
}
puts "eco: [dict size $nets] nets miss a limit ($clocks clock pins left alone), [dict get $fixes sized] drivers\
  sized up, [dict get $fixes driven] given a drive buffer, [dict get $fixes split] split"
report_state "after slew and capacitance"

# register clock pins with a slow edge
# the tree builder sizes its buffers by fanout, so a register far out on a leaf, or one on a trunk net, can see an
# edge over the clock pin slew limit at the typical corner (150 ps), which this session judges at the slow corner,
# where it reads about 1.27 times as long. Each such register, or group of them on one net, gets a buffer of its
# own beside it, which leaves the net's other loads as they were.
# Pins on one net within ECO_CLOCK_CLUSTER um of each other share a buffer: one buffer for the pins of a trunk net
# that lie hundreds of um apart drove a wire as long as before and left them over the limit (run full_09's first ECO).
set clock_groups [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {![get_property $pin is_register_clock]} {
    continue
  }
  if {[get_property $pin slew_max] > $::env(ECO_CLOCK_PIN_SLEW)} {
    dict lappend clock_groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
}
set ::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc pin_location {pin} {
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
set clock_buffers 0
dict for {name pins} $clock_groups {
  # clusters in the order of the pins, each around its first pin
  set clusters {}
  foreach pin $pins {
    lassign [pin_location $pin] x y
    set placed 0
    for {set k 0} {$k < [llength $clusters]} {incr k} {
      lassign [lindex $clusters $k] cx cy members
      if {abs($x - $cx) + abs($y - $cy) <= $::env(ECO_CLOCK_CLUSTER)} {
        lset clusters $k [list $cx $cy [concat $members [list $pin]]]
        set placed 1
        break
      }
    }
    if {!$placed} {
      lappend clusters [list $x $y [list $pin]]
    }
  }
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $members {
      lassign [pin_location $pin] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    set buffer [insert_buffer -load_pins $members -buffer_cell $::env(ECO_CLOCK_BUFFER) -location $location \
      -buffer_name eco_clock -net_name eco_clock_net]
    foreach side [get_nets -of_objects [get_pins -of_objects $buffer]] {
      [sta::sta_to_db_net $side] setSigType CLOCK
      est::estimate_parasitic_net $side
    }
    puts "eco: [llength $members] clock pins on $name over $::env(ECO_CLOCK_PIN_SLEW) ns given a buffer at $location"
    incr clock_buffers
  }
}
puts "eco: $clock_buffers clock buffers added"

# clock gates on late leaves
# The tree builder hung some clock gates on a leaf that arrives up to 0.3 ns after the leaves of their siblings
# (run full_09: four gates of the configuration unit on clknet_leaf_1_clk at 2.20 ns, where the others see 1.91
# ns), and the registers behind them ended the tree 0.1 ns past the skew limit. A gate whose registers are reached
# after ECO_CLOCK_LATEST ns at the slow corner moves its clock pin to the clock net of another gate that arrives at
# least ECO_GATE_GAIN ns earlier: the nearest such net with fewer than ECO_CLOCK_FANOUT loads.
proc clock_pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "eco: no clock arrival at [get_full_name $pin]"
  }
  return [expr {1e9 * [$path arrival]}]
}
proc input_iterms {net} {
  lmap it [$net getITerms] {expr {[$it isOutputSignal] ? [continue] : $it}}
}
proc output_net {inst} {
  foreach it [$inst getITerms] {
    if {[$it isOutputSignal]} {
      return [$it getNet]
    }
  }
  return NULL
}
proc is_clock_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}
proc is_antenna {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}
proc clock_loads {net} {
  llength [lmap it [input_iterms $net] {expr {[is_antenna [$it getInst]] ? [continue] : $it}}]
}
# the latest arrival at the registers and memories below a clock net, through its buffers
proc branch_latest {net} {
  set latest 0.0
  foreach it [input_iterms $net] {
    set inst [$it getInst]
    if {[is_antenna $inst]} {
      continue
    }
    if {[is_clock_buffer $inst]} {
      set out [output_net $inst]
      if {$out ne "NULL"} {
        set latest [expr {max($latest, [branch_latest $out])}]
      }
    } else {
      set latest [expr {max($latest, [clock_pin_arrival [get_pins [$inst getName]/[[$it getMTerm] getName]]])}]
    }
  }
  return $latest
}
proc placement_estimate {net} {
  est::set_parasitics_src placement
  est::estimate_parasitic_net $net
}
# the tree builder's dummy loads (clkload*) hang on a clock net with their outputs open, to balance it
proc is_dummy_load {inst} {
  if {![string match clkload* [$inst getName]]} {
    return 0
  }
  return [expr {[output_net $inst] eq "NULL"}]
}
# the loads of a clock net that take the clock on: neither antenna diodes nor dummy loads
proc clock_users {net} {
  lmap it [input_iterms $net] {
    expr {[is_antenna [$it getInst]] || [is_dummy_load [$it getInst]] ? [continue] : $it}
  }
}
# A clock net (an STA net) that clocks nothing goes, with its diodes, its dummy loads and the buffer that drives
# it. That buffer was a load of the net above, which goes the same way if nothing else is left on it, and so on up
# the tree to a net that still clocks something. Each net that loses a load is estimated from placement.
proc take_out_empty_branch {net} {
  while {[llength [clock_users [sta::sta_to_db_net $net]]] == 0} {
    set name [get_full_name $net]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]
    if {[llength $driver] != 1 || ![is_clock_buffer [sta::sta_to_db_inst $driver]]} {
      error "eco: clock net $name has no loads left and no clock buffer to take out"
    }
    set driver_name [get_full_name $driver]
    set input [get_pins -of_objects $driver -filter "direction == input"]
    set above [get_nets -of_objects $input]
    set extras [lmap it [input_iterms [sta::sta_to_db_net $net]] {$it getInst}]
    foreach inst $extras {
      odb::dbInst_destroy $inst
    }
    disconnect_pin $above $input
    delete_instance $driver
    delete_net $net
    placement_estimate $above
    puts "eco: clock buffer $driver_name taken out with its net $name, which clocked nothing\
      ([llength $extras] diodes and dummy loads with it)"
    set net $above
  }
}
sta::worst_slack_cmd max
set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp_* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
    set pin [get_pins [$inst getName]/CLK]
    lassign [$inst getLocation] x y
    lappend gates [list $inst [clock_pin_arrival $pin] [[$inst findITerm CLK] getNet] $x $y]
  }
}
set moved {}
foreach gate $gates {
  lassign $gate inst arrival net x y
  set latest [branch_latest [output_net $inst]]
  if {$latest <= $::env(ECO_CLOCK_LATEST)} {
    continue
  }
  set best ""
  set best_distance 0
  foreach other $gates {
    lassign $other other_inst other_arrival other_net other_x other_y
    # a gate that has moved is no target, since its entry gives the net that it left, which may be gone
    if {[lsearch -exact [lmap entry $moved {lindex $entry 0}] $other_inst] >= 0} {
      continue
    }
    if {$other_arrival > $arrival - $::env(ECO_GATE_GAIN) || [clock_loads $other_net] >= $::env(ECO_CLOCK_FANOUT)} {
      continue
    }
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    puts "eco: clock gate [$inst getName] reaches its registers at [format %.3f $latest] ns, and no clock net is free for it"
    continue
  }
  lassign $best other_inst other_arrival other_net
  set pin [get_pins [$inst getName]/CLK]
  set net_name [$net getName]
  set old_net [get_nets -of_objects $pin]
  set new_net [get_nets -of_objects [get_pins [$other_inst getName]/CLK]]
  disconnect_pin $old_net $pin
  connect_pin $new_net $pin
  # the global route of a net that gained a pin misses it, and a timing update would stop on it (GRT-0703), so
  # both nets are estimated from placement until they are extracted, and so is every net that a later step changes
  placement_estimate $old_net
  placement_estimate $new_net
  # a clock net left with no load but antenna diodes and the tree builder's dummy loads goes with its buffer
  take_out_empty_branch $old_net
  lappend moved [list $inst $latest]
  puts "eco: clock gate [$inst getName] moved from $net_name ([format %.3f $arrival] ns) to\
    [$other_net getName] ([format %.3f $other_arrival] ns), [format %.0f [expr {$best_distance / double($::dbu)}]] um away"
}
sta::worst_slack_cmd max
foreach entry $moved {
  lassign $entry inst latest
  puts "eco: registers behind [$inst getName] reached at [format %.3f [branch_latest [output_net $inst]]] ns, from\
    [format %.3f $latest] ns"
}
puts "eco: [llength $moved] clock gates moved to an earlier clock net"

# buffer chains on failing paths
# repair_timing at global routing can string dozens of buffers on one path and then fail on it: in run full_09 a
# path of the gradient unit ran through 44 of them (5.1 ns) to a miss of 0.11 ns. A failing path with
# ECO_CHAIN_BUFFERS or more of them loses them all, and the paths are buffered and sized again below.
# remove_buffers stops on the incremental global routing's stale routes (GRT-0703), so the loads at the end of each
# chain move to the net of the gate ahead of it, and the buffers are deleted; that net is estimated from placement.
set chains {}
foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)] {
  set driver ""
  set buffers {}
  # the path lists its pins from the endpoint back to the startpoint
  foreach pin [concat [lreverse [[$end path] pins]] [list ""]] {
    if {$pin ne "" && ([get_property $pin direction] ne "output" || [$pin is_top_level_port])} {
      continue
    }
    if {$pin ne ""} {
      set cell [get_cells -of_objects $pin]
      set leaf [lindex [split [get_full_name $cell] /] end]
      if {$driver ne "" && [string match rebuffer* $leaf]
          && [[lindex [get_lib_cells [get_property $cell ref_name]] 0] is_buffer]} {
        lappend buffers [get_full_name $cell]
        continue
      }
    }
    if {[llength $buffers] >= $::env(ECO_CHAIN_BUFFERS)} {
      lappend chains [list $driver $buffers]
    }
    set buffers {}
    set driver [expr {$pin eq "" ? "" : [get_full_name $pin]}]
  }
}
set removed 0
set taken [dict create]
foreach chain $chains {
  lassign $chain driver buffers
  # a buffer on two failing paths is taken with the first chain that holds it
  if {[llength [lmap name $buffers {expr {[dict exists $taken $name] ? $name : [continue]}}]] > 0} {
    continue
  }
  set driver_pin [get_pins $driver]
  set driver_net [get_nets -of_objects $driver_pin]
  # every load on the chain's nets but the chain's own buffers moves to the net of the gate ahead of the chain,
  # since a buffer passes its input on unchanged
  set chain_insts [lmap name $buffers {sta::sta_to_db_inst [get_cells $name]}]
  set inner [lmap inst $chain_insts {output_net $inst}]
  set loads {}
  foreach net $inner {
    foreach iterm [input_iterms $net] {
      if {[lsearch -exact $chain_insts [$iterm getInst]] < 0 && ![is_antenna [$iterm getInst]]} {
        lappend loads $iterm
      }
    }
  }
  lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver_pin]] getLocation] x0 y0
  set span 0.0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    set span [expr {max($span, (abs($x - $x0) + abs($y - $y0)) / double($::dbu))}]
  }
  if {$span > $::env(ECO_CHAIN_SPAN)} {
    error "eco: the loads of the chain at $driver lie $span um from it, over $::env(ECO_CHAIN_SPAN) um"
  }
  set driver_db_net [sta::sta_to_db_net $driver_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $driver_db_net
  }
  set inner_names [lmap net $inner {$net getName}]
  foreach name $buffers {
    delete_instance [get_cells $name]
    dict set taken $name 1
    incr removed
  }
  # the nets between the buffers go too, with any antenna diode left on them
  foreach name $inner_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![is_antenna [$iterm getInst]]} {
        error "eco: net $name of a removed chain still has [[$iterm getInst] getName]"
      }
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
  placement_estimate $driver_net
  puts "eco: [llength $buffers] chain buffers after $driver taken out, its [llength $loads] loads such as\
    [[[lindex $loads 0] getInst] getName] within [format %.1f $span] um"
}
puts "eco: $removed chain buffers taken out"
report_state "after the buffer chains"

# long wires on failing paths
# a gate with no larger cell that drives a long routed wire on a failing path gets a drive buffer, and the paths
# are sized after. repair_timing's own buffering on placement estimates strung buf_1 chains on such paths.
proc drive_long_wires {} {
  set long {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_SETUP_MARGIN)] {
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      if {[[sta::sta_to_db_net $net] getSigType] ne "CLOCK" && [wire_capacitance $net] >= $::env(ECO_LONG_WIRE)
          && [llength [larger_cells [get_cells -of_objects $pin]]] == 0
          && ![[lindex [get_lib_cells [get_property [get_cells -of_objects $pin] ref_name]] 0] is_buffer]} {
        dict set long [get_full_name $net] $net
      }
    }
  }
  dict for {name net} $long {
    drive_wire $net
  }
  puts "eco: [dict size $long] long wires on failing paths given a drive buffer"
}
drive_long_wires
report_state "after the first long wires"

# setup, sized on the routed wires
# repair_timing reads the changed nets of a routed design from global routes, which this database does not
# hold for every pin (RSZ-0074, GRT-0703), so it runs only once the buffers above have left nets unrouted.
# Without a source of estimates it keeps each resized net's extracted wire, and it adds no buffers. A database
# with no slew or capacitance miss gets its first unrouted nets from the drive buffers on long wires.
if {[design_is_routed]} {
  error "eco: the design is still routed, so repair_timing would estimate from global routes"
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -skip_pin_swap -verbose
report_state "after sizing for setup"

# long wires that are left on failing paths after sizing, and the paths sized again
drive_long_wires
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -skip_pin_swap -verbose
report_state "after the long wires"
report_checks -path_delay max -group_path_count 10 -format end -digits 3

# nets that are rerouted
# every net on a resized or new cell is rerouted, so one above the targets is mended like those above
set rerouted [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set rerouted [$net getName] 1
    }
  }
}
set fixes [dict create sized 0 driven 0 split 0]
foreach name [dict keys $rerouted] {
  set net [get_nets $name]
  if {![meets_targets $net]} {
    dict incr fixes [fix_net $net]
  }
}
puts "eco: [dict size $rerouted] nets to reroute, of which [dict get $fixes sized] sized up,\
  [dict get $fixes driven] given a drive buffer and [dict get $fixes split] split to meet the targets"

# slew, capacitance and fanout of the new nets, on placement estimates
est::set_parasitics_src placement
repair_design -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence sizeup -skip_pin_swap -verbose
report_state "after repair_design"

# hold at both corners
# The shift mode drives every reset from rst_n and times its release against clk with the func mode's input
# budget, which the func constraints leave out by their false hold path from rst_n. That path is timed here for
# the repair alone, so that removal at the core reset synchroniser is repaired too; the constraints written with
# the database are the source's.
unset_path_exceptions -hold -from [get_ports rst_n]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
report_state "after hold repair"

# incremental global routing
# the router clears the wire of every net it saw change, also where repair_timing tried a size and took it back,
# so the wires of the nets that end as they began are held aside meanwhile
legalise
set held {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL" && [unchanged $net]} {
    set wire [$net getWire]
    $wire detach
    lappend held [list $net $wire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt
foreach entry $held {
  lassign $entry net wire
  $wire attach $net
}

# wires of the changed nets
# the router has cleared those it saw, and this clears any other. A net without a wire needs a guide, or the
# detailed router leaves it open.
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr added
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
set changed 0
set cleared 0
set unguided {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 || [unchanged $net]} {
    continue
  }
  incr changed
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  if {[llength [$net getGuides]] == 0} {
    lappend unguided [$net getName]
  }
}
puts "eco: $resized cells resized and $added added, $changed nets changed ($cleared cleared here)"
if {[llength $unguided] > 0} {
  error "eco: [llength $unguided] changed nets have no global route, such as [lrange $unguided 0 4]"
}

# detailed routing of the changed nets
set start [clock seconds]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
set rounds 1
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
puts "eco: detailed routing and $rounds antenna rounds took [expr {([clock seconds] - $start) / 60}] minutes"
if {![design_is_routed]} {
  error "eco: unrouted nets remain"
}
set report [open $::env(REPORTS_DIR)/5_4_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
if {$violations > 0} {
  error "eco: detailed routing left $violations violations"
}

# fill
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# names as the database spells them
dict for {plain name} $renamed {
  foreach object [list [$block findInst $plain] [$block findNet $plain]] {
    if {$object ne "NULL"} {
      $object rename $name
    }
  }
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SOURCE)/6_final.sdc $::env(RESULTS_DIR)/6_final.sdc
