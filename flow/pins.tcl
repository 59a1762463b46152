set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] dx]]
set die_height [ord::dbu_to_microns [[$block getDieArea] dy]]

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        lappend found $name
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
  global die_width die_height
  set offset $start
  foreach name $names {
    switch $side {
      south { set location [list $offset 0] }
      north { set location [list $offset $die_height] }
      west  { set location [list 0 $offset] }
      east  { set location [list $die_width $offset] }
    }
    if {$side eq "south" || $side eq "north"} {
      set size {0.3 0.8}
    } else {
      set size {0.8 0.3}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set offset [expr {$offset + $pitch}]
  }
}

# south edge, centred
set south [ports_matching {clk ring_clk rst_n ring_rst_n scan_en scan_mode scan_in* \
  pixel_in_valid pixel_in_ready pixel_in_data* scan_out*}]
set pitch 4.8
set start [expr {round(($die_width - ($pitch * ([llength $south] - 1))) / 2.0 / 0.48) * 0.48}]
place_row $south Metal2 south $start $pitch

# north edge, centred
set north [ports_matching {result_valid result_ready result_data*}]
set start [expr {round(($die_width - ($pitch * ([llength $north] - 1))) / 2.0 / 0.48) * 0.48}]
place_row $north Metal2 north $start $pitch

# west and east edges at the same offsets
# each east port takes its west partner's offset, so instances abut
set halo_pitch 2.52
set west_halo [ports_matching {halo_west_in_valid halo_west_in_ready halo_west_in_data* \
  halo_west_out_valid halo_west_out_ready halo_west_out_data*}]
set east_halo {}
foreach name $west_halo {
  if {[string match halo_west_in_* $name]} {
    lappend east_halo [string map {halo_west_in_ halo_east_out_} $name]
  } else {
    lappend east_halo [string map {halo_west_out_ halo_east_in_} $name]
  }
}
set halo_start 201.6
place_row $west_halo Metal3 west $halo_start $halo_pitch
place_row $east_halo Metal3 east $halo_start $halo_pitch

set ring_west [ports_matching {ring_in_valid ring_in_data*}]
set ring_east [string map {ring_in_ ring_out_} $ring_west]
set ring_start 899.64
place_row $ring_west Metal3 west $ring_start $halo_pitch
place_row $ring_east Metal3 east $ring_start $halo_pitch
