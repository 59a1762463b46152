set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]

# ports in the given order, buses by bit index
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    if {$found eq {}} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $found]
  }
  return $names
}

proc place_row {names layer side start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set die_width [ord::dbu_to_microns [$die dx]]
  set die_height [ord::dbu_to_microns [$die dy]]
  set offset $start
  foreach name $names {
    switch $side {
      south { set location [list $offset 0] }
      north { set location [list $offset $die_height] }
      west  { set location [list 0 $offset] }
      east  { set location [list $die_width $offset] }
    }
    if {$side in {south north}} {
      set size {0.3 0.8}
    } else {
      set size {0.8 0.3}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
}

# south edge, centred on clk
# scan ports keep this order in every release, because the chip's test wiring follows it
set pitch 4.8
set south [ports_matching {scan_in* scan_en scan_mode rst_n ring_rst_n ring_clk pixel_in_valid}]
lappend south {*}[lrange [ports_matching {pixel_in_data*}] 0 47] clk
lappend south {*}[lrange [ports_matching {pixel_in_data*}] 48 end]
lappend south {*}[ports_matching {pixel_in_ready scan_out*}]
set clock_index [lsearch -exact $south clk]
set start [expr {round(($die_width / 2.0 - $clock_index * $pitch) / 0.48) * 0.48}]
place_row $south Metal2 south $start $pitch

# north edge, centred
set north [ports_matching {result_valid result_ready result_data*}]
set start [expr {round(($die_width - $pitch * ([llength $north] - 1)) / 2.0 / 0.48) * 0.48}]
place_row $north Metal2 north $start $pitch

# west and east halo links beside the channel between the memory rows
# each east port takes its west partner's offset, so instances abut
set side_pitch 2.52
set west_halo [ports_matching {halo_west_in_valid halo_west_in_ready halo_west_in_data*
  halo_west_out_valid halo_west_out_ready halo_west_out_data*}]
set east_halo [string map {halo_west_in_ halo_east_out_ halo_west_out_ halo_east_in_} $west_halo]
place_row $west_halo Metal3 west 201.6 $side_pitch
place_row $east_halo Metal3 east 201.6 $side_pitch

# ring link in the upper part of both edges
set ring_west [ports_matching {ring_in_valid ring_in_data*}]
set ring_east [string map {ring_in_ ring_out_} $ring_west]
place_row $ring_west Metal3 west 899.64 $side_pitch
place_row $ring_east Metal3 east 899.64 $side_pitch
