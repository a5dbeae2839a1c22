# start layout: cells with master, place and orientation, from the released DEF
set def_orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}

proc read_start_cells {} {
  set file [open $::start_def]
  set cells [dict create]
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
    if {![regexp {^\s*- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master status x y orient]} {
      close $file
      error "cannot read the component line of $::start_def: $line"
    }
    dict set cells $name [list $master $x $y [dict get $::def_orients $orient]]
  }
  close $file
  if {![dict size $cells]} {
    error "$::start_def holds no components"
  }
  return $cells
}

# start connectivity: each net's pins as {instance pin} or {PIN port}, sorted
proc read_start_nets {} {
  set file [open $::start_def]
  set nets [dict create]
  set inside 0
  set name ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      set inside [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)(.*)$} $line -> next rest]} {
      if {$name ne ""} {
        dict set nets $name [lsort $pins]
      }
      set name $next
      set pins {}
      set open 1
    } elseif {!$open} {
      continue
    } else {
      set rest $line
    }
    set plus [string first + $rest]
    if {$plus >= 0} {
      set rest [string range $rest 0 $plus-1]
      set open 0
    }
    foreach {- inst pin} [regexp -all -inline {\(\s*(\S+)\s+(\S+)\s*\)} $rest] {
      lappend pins [list $inst $pin]
    }
  }
  if {$name ne ""} {
    dict set nets $name [lsort $pins]
  }
  close $file
  return $nets
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
  foreach bterm [$net getBTerms] {
    lappend pins [list PIN [$bterm getName]]
  }
  lsort $pins
}

proc is_fill {inst} {
  expr {[[$inst getMaster] isFiller] || [string match sg13g2_fill_* [[$inst getMaster] getName]]}
}

# Cells of the layout against the start: new cells, start cells that moved or changed master, start cells gone.
proc compare_start {start} {
  set new {}
  set moved {}
  set resized {}
  set present [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} {
      continue
    }
    set name [$inst getName]
    if {![dict exists $start $name]} {
      lappend new $inst
      continue
    }
    dict set present $name 1
    lassign [dict get $start $name] master x y orient
    lassign [$inst getLocation] px py
    if {$px != $x || $py != $y || [$inst getOrient] ne $orient} {
      lappend moved $inst
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized $inst
    }
  }
  set removed {}
  dict for {name cell} $start {
    if {![dict exists $present $name] && ![string match sg13g2_fill_* [lindex $cell 0]]} {
      lappend removed $name
    }
  }
  list $new $moved $resized $removed
}

# Only the new cells are legalized: every other cell is locked while the placer runs, and takes back its
# own status after it.
proc legalize_new {new} {
  set new_names [dict create]
  foreach inst $new {
    dict set new_names [$inst getName] 1
  }
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
      lappend statuses $inst [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  set failed [catch {detailed_placement} message]
  foreach {inst status} $statuses {
    $inst setPlacementStatus $status
  }
  if {$failed} {
    error "legalizing the new cells: $message"
  }
}

# Start cells are held through a repair: dont_touch keeps their sizes, and the locked status keeps the repair's
# own legalizing from pushing them aside to make room for its buffers. Returns what release_start restores.
proc hold_start {start} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $start [$inst getName]]} {
      lappend held $inst [$inst isDoNotTouch] [$inst getPlacementStatus]
      $inst setDoNotTouch 1
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
  }
  return $held
}

proc release_start {held} {
  foreach {inst dont_touch status} $held {
    $inst setDoNotTouch $dont_touch
    $inst setPlacementStatus $status
  }
}

# Ends the stage where a start cell moved or changed its orientation.
proc check_start_places {start stage} {
  lassign [compare_start $start] new moved
  if {[llength $moved]} {
    set first [lindex $moved 0]
    error "$stage: [llength $moved] start cells moved, first [$first getName] to [$first getLocation]"
  }
}

# cells that the stage added, by name against a list taken before
proc added_since {before} {
  set known [dict create]
  foreach name $before {
    dict set known $name 1
  }
  set added {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend added $inst
    }
  }
  return $added
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# The nets of a tree from its root net down through buffers and inverters, each with its polarity against the
# root (1 where an odd number of inverters lies between). Cells whose names match a skip pattern end the walk.
proc tree_nets_from {root {skip {}}} {
  set found [list $root 0]
  set queue [list $root 0]
  while {[llength $queue]} {
    set queue [lassign $queue net polarity]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {![is_repeater $inst]} {
        continue
      }
      set skipped 0
      foreach pattern $skip {
        if {[string match $pattern [$inst getName]]} {
          set skipped 1
        }
      }
      set output [output_net $inst]
      if {$skipped || $output eq "NULL"} {
        continue
      }
      set next [expr {$polarity ^ [is_inverter $inst]}]
      lappend found $output $next
      lappend queue $output $next
    }
  }
  return $found
}

proc is_inverter {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  expr {$cell ne "" && [get_property $cell is_inverter]}
}

# The root of the tree above a net, through buffers and inverters: the root net and the net's polarity against it.
proc tree_root {net} {
  set polarity 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [list $net $polarity]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return [list $net $polarity]
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list $net $polarity]
    }
    set polarity [expr {$polarity ^ [is_inverter [$driver getInst]]}]
    set net [$input getNet]
  }
  error "no root above [$net getName] within 64 levels"
}

# place of a net for distances: its driver, or the centre of its loads
proc net_place {net} {
  set driver [$net getFirstOutput]
  centre [expr {$driver eq "NULL" ? [loads $net] : [list $driver]}]
}

proc iterm_place {iterm} {
  centre [list $iterm]
}

# the greater of the rising and falling late slew at a pin, in one scene
proc pin_slew {pin scene} {
  with_output_to_variable text { report_slews -scenes $scene -digits 4 $pin }
  if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $text -> rise fall]} {
    error "no slew at [get_full_name $pin]"
  }
  expr {max($rise, $fall)}
}

# worst slack and TNS of each scene into a dict, for tables of before and after
proc scene_figures {} {
  set figures {}
  foreach scene $::scenes {
    dict set figures $scene [list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
  return $figures
}

proc write_scene_table {file before after} {
  puts $file [join {scene setup_wns_before setup_tns_before setup_wns_after setup_tns_after
    hold_wns_before hold_tns_before hold_wns_after hold_tns_after} \t]
  foreach scene $::scenes {
    lassign [dict get $before $scene] setup_before setup_tns_before hold_before hold_tns_before
    lassign [dict get $after $scene] setup_after setup_tns_after hold_after hold_tns_after
    set values [list $setup_before $setup_tns_before $setup_after $setup_tns_after $hold_before $hold_tns_before \
      $hold_after $hold_tns_after]
    puts $file [join [concat [list $scene] [lmap value $values { format %.3f $value }]] \t]
  }
}
