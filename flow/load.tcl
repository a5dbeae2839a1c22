proc read_libraries {} {
  read_liberty $::slow_lib
  foreach lib $::macro_slow_libs {
    read_liberty $lib
  }
}

# a saved stage, with timing at the slow corner on placement estimates
proc load_stage {db {sdc ""}} {
  read_db $db
  read_libraries
  read_sdc [expr {$sdc eq "" ? $::func_sdc : $sdc}]
  source $::wire_rc_file
}

# the constraints must clock every register and time every endpoint
proc check_constraints {report} {
  check_setup -verbose > $report
  if {[file size $report]} {
    error "the constraints leave registers or endpoints untimed, see $report"
  }
}

proc save_stage {stage} {
  file mkdir $::build_dir/$stage
  write_db $::build_dir/$stage/$::top.odb
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# width and height of the placement site
proc site_size {} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::site]
    if {$site ne "NULL"} {
      return [list [microns [$site getWidth]] [microns [$site getHeight]]]
    }
  }
  error "no site $::site in the libraries"
}

# A tie cell whose loads legalization took out of reach moves to the centre of its loads, and loads still out of
# reach take a tie cell of their own beside them. The moved and new cells are legalized, and tie cells that were
# held in place are held again, the new ones with them. The nets that changed are returned.
proc pin_point {iterm} {
  set box [$iterm getBBox]
  list [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}] [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
}
proc manhattan {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc tie_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return ""
}
proc tie_loads {output} {
  lmap iterm [[$output getNet] getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# tie cells of the ties stage with a load beyond the reach
proc far_ties {reach} {
  set far {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^tie_[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [tie_output $inst]
    if {$output eq ""} {
      continue
    }
    foreach iterm [tie_loads $output] {
      if {[manhattan [pin_point $iterm] [pin_point $output]] > $reach} {
        lappend far $inst
        break
      }
    }
  }
  return $far
}

proc tie_reach_repair {stage reach} {
  set block [ord::get_db_block]
  set held 0
  set next 0
  foreach inst [$block getInsts] {
    if {[regexp {^tie_([0-9]+)$} [$inst getName] -> index]} {
      set next [expr {max($next, $index + 1)}]
      if {[$inst getPlacementStatus] eq "FIRM"} {
        $inst setPlacementStatus PLACED
        set held 1
      }
    }
  }
  set touched {}
  set added 0
  set far_ties [far_ties $reach]
  foreach inst $far_ties {
    set output [tie_output $inst]
    set tied [$output getNet]
    lappend touched [$tied getName]
    set loads [tie_loads $output]
    set points [lmap iterm $loads { pin_point $iterm }]
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set centre [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    set master [$inst getMaster]
    $inst setLocation [ord::microns_to_dbu [expr {[lindex $centre 0] - [microns [$master getWidth]] / 2}]] \
      [ord::microns_to_dbu [expr {[lindex $centre 1] - [microns [$master getHeight]] / 2}]]
    set far {}
    foreach iterm $loads point $points {
      if {[manhattan $point $centre] > $reach} {
        lappend far [list $iterm $point]
      }
    }
    $tied setDoNotTouch 0
    while {[llength $far]} {
      set anchor [lindex $far 0 1]
      set group {}
      set rest {}
      foreach item $far {
        if {[manhattan [lindex $item 1] $anchor] <= $reach} {
          lappend group $item
        } else {
          lappend rest $item
        }
      }
      set far $rest
      set tie [odb::dbInst_create $block $master tie_$next]
      $tie setLocation [ord::microns_to_dbu [lindex $anchor 0]] [ord::microns_to_dbu [lindex $anchor 1]]
      $tie setPlacementStatus PLACED
      set net [odb::dbNet_create $block const_$next]
      [$tie findITerm [[$output getMTerm] getName]] connect $net
      foreach item $group {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $net
      }
      $tie setDoNotTouch 1
      $net setDoNotTouch 1
      lappend touched [$net getName]
      incr next
      incr added
    }
    $tied setDoNotTouch 1
  }
  global_connect
  detailed_placement
  check_placement
  if {$held} {
    foreach inst [$block getInsts] {
      if {[regexp {^tie_[0-9]+$} [$inst getName]]} {
        $inst setPlacementStatus FIRM
      }
    }
  }
  puts "$stage: [llength $far_ties] tie cells moved to their loads, $added added for loads out of reach"
  return $touched
}
