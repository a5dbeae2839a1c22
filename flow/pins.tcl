source flow/settings.tcl
source flow/load.tcl

read_db $build_dir/scan_swap/$top.odb
set block [ord::get_db_block]
set die [$block getDieArea]

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getName] ni $names} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "pins: $pattern matches no port"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

proc macro_box {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "pins: no macro under $path"
}

# a row of pins, centred on a point of the edge, on the tracks of its layer
proc pin_row {names layer centre pitch edge} {
  set die [[ord::get_db_block] getDieArea]
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    set offset [expr {round($first / $pitch) * $pitch}]
    switch $edge {
      south { set location [list $offset [microns [$die yMin]]] }
      north { set location [list $offset [microns [$die yMax]]] }
      west  { set location [list [microns [$die xMin]] $offset] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set first [expr {$first + $pitch}]
  }
}

# south and north edges: in the channel between two macros
set placed {}
foreach {edge pair patterns} $channel_pins {
  set left [macro_box [lindex $pair 0]]
  set right [macro_box [lindex $pair 1]]
  set names [ports $patterns]
  set width [expr {[microns [$right xMin]] - [microns [$left xMax]]}]
  if {[llength $names] * $pin_pitch > $width - 2 * $pin_pitch} {
    error "pins: [llength $names] pins do not fit the $width um channel between $pair"
  }
  pin_row $names $vertical_pin_layer [expr {([microns [$left xMax]] + [microns [$right xMin]]) / 2}] $pin_pitch $edge
  lappend placed {*}$names
}

# west edge: spread over the logic band, between the westmost macros of the two rows
set south_top [microns [[macro_box [lindex $south_row 0]] yMax]]
set north_bottom [microns [[macro_box [lindex $north_row 0]] yMin]]
set names [ports $west_pins]
set spread [expr {($north_bottom - $south_top - 2 * $macro_halo) / [llength $names]}]
set pitch [expr {max(2, floor($spread / $track_pitch_y)) * $track_pitch_y}]
pin_row $names $horizontal_pin_layer [expr {($south_top + $north_bottom) / 2}] $pitch west
lappend placed {*}$names

foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed} {
    error "pins: [$bterm getName] has no place in the settings"
  }
}
save_stage pins
