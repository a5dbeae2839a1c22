# Boxes of the memory self-test, in database units, from the macros as placed: one beside the pin edge of each
# macro for its collar, and the centre column for the sequencer. Each is {name instance_prefix lx ly ux uy}.
proc bist_regions {} {
  set block [ord::get_db_block]
  set depth [ord::microns_to_dbu $::collar_depth]
  set boxes [dict create]

  # macros with their orientation; a mirrored one has its pins on its north edge
  set macros {}
  foreach {path master} $::south_row {
    lappend macros $path $::south_orient
  }
  foreach {path master} $::north_row {
    lappend macros $path $::north_orient
  }
  if {[info exists ::band_macros]} {
    foreach {path master orient align unit} $::band_macros {
      lappend macros $path $orient
    }
  }

  foreach {path orient} $macros {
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
    if {$orient eq "MX"} {
      set ly [$box yMax]
      set uy [expr {$ly + $depth}]
    } else {
      set uy [$box yMin]
      set ly [expr {$uy - $depth}]
    }
    lappend regions [list $path$::collar_suffix $path$::collar_suffix. [$box xMin] $ly [$box xMax] $uy]
  }

  # the centre column spans both macros' widths, between the run store's pin edge and the response table's
  lassign $::centre_macros south north
  set south_box [dict get $boxes $south]
  set north_box [dict get $boxes $north]
  lappend regions [list $::sequencer $::sequencer. [expr {min([$south_box xMin], [$north_box xMin])}] [$south_box yMax] \
    [expr {max([$south_box xMax], [$north_box xMax])}] [$north_box yMin]]
  return $regions
}
