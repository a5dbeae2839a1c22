# Boxes of the memory self-test, in database units, from the macros as placed: one beside the pin edge of each
# macro of the rows for its collar, and the centre column for the sequencer. Each is {name instance_prefix lx ly ux uy}.
proc bist_regions {} {
  set block [ord::get_db_block]
  set depth [ord::microns_to_dbu $::collar_depth]
  set boxes [dict create]
  foreach {row pins_up} [list $::south_row 1 $::north_row 0] {
    foreach {path master} $row {
      set box ""
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $path.* [$inst getName]]} {
          set box [$inst getBBox]
        }
      }
      if {$box eq ""} {
        error "self-test regions: no macro under $path"
      }
      dict set boxes $path $box
      if {$pins_up} {
        set ly [$box yMax]
        set uy [expr {$ly + $depth}]
      } else {
        set uy [$box yMin]
        set ly [expr {$uy - $depth}]
      }
      lappend regions [list $path$::collar_suffix $path$::collar_suffix. [$box xMin] $ly [$box xMax] $uy]
    }
  }

  # the centre column spans the run store's width, between it and the response table
  lassign $::centre_macros south north
  set south_box [dict get $boxes $south]
  set north_box [dict get $boxes $north]
  lappend regions [list $::sequencer $::sequencer. [$south_box xMin] [$south_box yMax] [$south_box xMax] [$north_box yMin]]
  return $regions
}
