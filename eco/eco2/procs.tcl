# Queries and edits of ECO 2 on the routed database of release 1.2. Every cell, net and pin that the change
# touches is found here from the registers of the RTL, the clock tree, the scan chains and the spare clusters.

proc eco_error {message} {
  error "eco: $message"
}

proc xy {inst} {
  set box [$inst getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

proc master_of {inst} {
  [$inst getMaster] getName
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    eco_error "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    eco_error "[$inst getName]/$name is not connected"
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_tie {inst} {
  string match sg13g2_tie* [master_of $inst]
}

# registers by their name in the RTL (the name without the suffix that synthesis gives a flip-flop)
proc index_registers {} {
  set ::registers [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(.*)\$_[A-Z0-9]+_[A-Z0-9]+_$} [$inst getName] -> base]} {
      dict set ::registers [string map {\\ ""} $base] $inst
    }
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    eco_error "no register $name"
  }
  dict get $::registers $name
}

# the first cell that is neither buffer nor inverter on the way back from a net, with the count of inverters
proc root_of {net} {
  set inverted 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set from [driver_of $net]
    if {$from eq ""} {
      set ports [lmap bterm [$net getBTerms] { $bterm getName }]
      return [list "port [join $ports]" $inverted]
    }
    set inst [$from getInst]
    if {![is_repeater $inst]} {
      return [list [$inst getName] $inverted]
    }
    if {[get_property [lindex [get_lib_cells */[master_of $inst]] 0] is_inverter]} {
      incr inverted
    }
    set net [[lindex [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }] 0] getNet]
  }
  eco_error "no root found behind [$net getName]"
}

# spare clusters: cluster -> cells other than ties, from the names that the spare cell stage gives them
proc index_spares {} {
  set ::spares [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^(spare[0-9]+)_([a-z0-9]+)_[0-9]+$} [$inst getName] -> cluster kind] && $kind ne "tie"} {
      dict lappend ::spares $cluster $inst
    }
  }
  if {![dict size $::spares]} {
    eco_error "no spare cluster found"
  }
  set ::taken {}
}

# a spare is free while every input sits on a tie of its own cluster and no output is connected
proc spare_free {inst} {
  if {$inst in $::taken} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [llength [$net getITerms]] > 1} {
        return 0
      }
    } elseif {$net eq "NULL" || [driver_of $net] eq "" || ![is_tie [[driver_of $net] getInst]]} {
      return 0
    }
  }
  return 1
}

proc free_spares {cluster kind} {
  lmap inst [dict get $::spares $cluster] {
    expr {[regexp "^${cluster}_${kind}_\[0-9\]+\$" [$inst getName]] && [spare_free $inst] ? $inst : [continue]}
  }
}

proc cluster_centre {cluster} {
  set x 0.0
  set y 0.0
  set cells [dict get $::spares $cluster]
  foreach inst $cells {
    lassign [xy $inst] cx cy
    set x [expr {$x + $cx}]
    set y [expr {$y + $cy}]
  }
  list [expr {$x / [llength $cells]}] [expr {$y / [llength $cells]}]
}

# the nearest cluster to a place that still has the cells asked for (kind count ...)
proc nearest_cluster {place needs} {
  set best ""
  set best_distance 1e12
  foreach cluster [dict keys $::spares] {
    set enough 1
    foreach {kind count} $needs {
      if {[llength [free_spares $cluster $kind]] < $count} {
        set enough 0
      }
    }
    set span [distance $place [cluster_centre $cluster]]
    if {$enough && $span < $best_distance} {
      set best $cluster
      set best_distance $span
    }
  }
  if {$best eq ""} {
    eco_error "no cluster has $needs free"
  }
  return $best
}

proc take_spare {cluster kind role} {
  set free [free_spares $cluster $kind]
  if {![llength $free]} {
    eco_error "$cluster has no free $kind for $role"
  }
  set inst [lindex $free 0]
  lappend ::taken $inst
  lappend ::used [list $cluster [$inst getName] [master_of $inst] $role]
  return $inst
}

# scan chains of the release: name -> {chain position}, chain -> length
proc read_chains {file_name} {
  set ::chain_of [dict create]
  set ::chain_members [dict create]
  set file [open $file_name]
  foreach line [split [read $file] \n] {
    if {$line eq ""} {
      continue
    }
    set space [string first " " $line]
    set chain [string range $line 0 [expr {$space - 1}]]
    set name [string range $line [expr {$space + 1}] end]
    dict lappend ::chain_members $chain $name
    dict set ::chain_of $name [list $chain [expr {[llength [dict get $::chain_members $chain]] - 1}]]
  }
  close $file
}

# clk_core leaves with room for a sink and no clock gate between the root and the leaf
proc free_running_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [driver_of $net] eq ""} {
      continue
    }
    set sinks [loads $net]
    if {![llength $sinks] || [llength $sinks] >= $::fanout_max} {
      continue
    }
    set registers 1
    foreach iterm $sinks {
      if {[[$iterm getMTerm] getName] ne "CLK" || [master_of [$iterm getInst]] ni [dict values $::scan_twins]} {
        set registers 0
      }
    }
    if {!$registers} {
      continue
    }
    set gated 0
    set current $net
    while {[set from [driver_of $current]] ne ""} {
      set inst [$from getInst]
      if {[string match *gcp* [master_of $inst]]} {
        set gated 1
        break
      }
      if {![is_repeater $inst]} {
        break
      }
      set current [net_of $inst A]
    }
    if {!$gated && "clk_core" in [lmap bterm [$current getBTerms] { $bterm getName }]} {
      lappend leaves $net
    }
  }
  return $leaves
}

# The new flip-flop: a free-running clk_core leaf with fewer than eight sinks, two of which follow each other in
# a chain of the shorter length, and the spare flip-flop nearest that pair.
proc choose_leaf {} {
  set best ""
  set best_distance 1e12
  foreach leaf [free_running_leaves] {
    set on_leaf {}
    foreach iterm [loads $leaf] {
      lappend on_leaf [[$iterm getInst] getName]
    }
    foreach name $on_leaf {
      if {![dict exists $::chain_of $name]} {
        continue
      }
      lassign [dict get $::chain_of $name] chain position
      set members [dict get $::chain_members $chain]
      if {[llength $members] != $::chain_length} {
        continue
      }
      set next [lindex $members [expr {$position + 1}]]
      if {$next eq "" || $next ni $on_leaf} {
        continue
      }
      set block [ord::get_db_block]
      set first [$block findInst $name]
      set second [$block findInst $next]
      set pair_place [lmap a [xy $first] b [xy $second] { expr {($a + $b) / 2} }]
      set cluster [nearest_cluster $pair_place {flop 1 nor2 2 buf 1}]
      set span [expr {[distance [xy $first] [cluster_centre $cluster]] + [distance [cluster_centre $cluster] [xy $second]]}]
      if {$span < $best_distance} {
        set best [list $leaf $first $second $cluster $chain]
        set best_distance $span
      }
    }
  }
  if {$best eq ""} {
    eco_error "no free-running clk_core leaf with room has two neighbours of a chain of $::chain_length"
  }
  return $best
}

# a net of the same tree as a reference pin's, with room for one more load, nearest a place
proc tree_net {reference_inst reference_pin candidates place what} {
  set root [root_of [net_of $reference_inst $reference_pin]]
  set best ""
  set best_distance 1e12
  foreach net $candidates {
    if {[llength [loads $net]] >= $::fanout_max || [root_of $net] ne $root} {
      continue
    }
    set from [driver_of $net]
    if {$from eq ""} {
      continue
    }
    set span [distance $place [xy [$from getInst]]]
    if {$span < $best_distance} {
      set best $net
      set best_distance $span
    }
  }
  if {$best eq ""} {
    eco_error "no $what net of the tree of [$reference_inst getName]/$reference_pin has room"
  }
  return $best
}

proc nets_on_pins {pin_name} {
  set nets [dict create]
  foreach inst [dict values $::registers] {
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set from [driver_of [$iterm getNet]]
    if {$from ne "" && ![is_tie [$from getInst]]} {
      dict set nets [$iterm getNet] 1
    }
  }
  dict keys $nets
}

# the value of bit 11 that the held register takes when an access starts: the input of the gate in front of
# its D pin whose cone reads the write data bit
proc cone_reads {net target depth} {
  set from [driver_of $net]
  if {$from eq ""} {
    return 0
  }
  set inst [$from getInst]
  if {$inst eq $target} {
    return 1
  }
  if {$depth == 0 || [dict exists $::register_insts $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [cone_reads [$iterm getNet] $target [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# The plan of the change: every edit as {connect INST PIN NET} or {disconnect INST PIN}, with new nets made
# as they are named. Spares that take part are listed in ::used with their role.
proc plan_edits {} {
  index_registers
  index_spares
  set ::register_insts [dict create]
  foreach inst [dict values $::registers] {
    dict set ::register_insts $inst 1
  }
  read_chains $::start_chains
  set ::used {}
  set edits {}

  # classifier: C6 valid loads c5_valid & !word[27], and the discard event is c5_valid & word[27]
  set valid_in [register $::class_valid_in]
  set valid_out [register $::class_valid_out]
  set word_bit [register $::class_word_bit]
  set valid_net [net_of $valid_in Q]
  if {[net_of $valid_out D] ne $valid_net} {
    eco_error "$::class_valid_out/D is not on $::class_valid_in/Q"
  }
  set word_net [net_of $word_bit Q]
  set word_cluster [nearest_cluster [xy $word_bit] {buf 1}]
  set word_repeater [take_spare $word_cluster buf "repeater of $::class_word_bit"]
  set class_cluster [nearest_cluster [xy $valid_out] {inv 2 nor2 2 buf 1}]
  set valid_inverter [take_spare $class_cluster inv "!$::class_valid_in"]
  set word_inverter [take_spare $class_cluster inv "!$::class_word_bit"]
  set keep_gate [take_spare $class_cluster nor2 "$::class_valid_out next: $::class_valid_in & !$::class_word_bit"]
  set discard_gate [take_spare $class_cluster nor2 "discard event: $::class_valid_in & $::class_word_bit"]
  set discard_repeater [take_spare $class_cluster buf "repeater of the discard event"]
  lappend edits \
    [list connect $word_repeater A $word_net] [list connect $word_repeater X eco2_word_bit] \
    [list connect $valid_inverter A $valid_net] [list connect $valid_inverter Y eco2_valid_n] \
    [list connect $word_inverter A eco2_word_bit] [list connect $word_inverter Y eco2_word_bit_n] \
    [list connect $keep_gate A eco2_valid_n] [list connect $keep_gate B eco2_word_bit] \
    [list connect $keep_gate Y eco2_keep] [list disconnect $valid_out D] [list connect $valid_out D eco2_keep] \
    [list connect $discard_gate A eco2_valid_n] [list connect $discard_gate B eco2_word_bit_n] \
    [list connect $discard_gate Y eco2_discard_near] \
    [list connect $discard_repeater A eco2_discard_near] [list connect $discard_repeater X ev_discard]

  # sticky flag: a spare flip-flop on a free-running leaf, between two of its sinks in a chain
  lassign [choose_leaf] leaf previous next flag_cluster chain
  set flag [take_spare $flag_cluster flop $::new_register]
  set hold_gate [take_spare $flag_cluster nor2 "!($::new_register | discard event)"]
  set next_gate [take_spare $flag_cluster nor2 "$::new_register next: !sweep start & ($::new_register | discard event)"]
  set flag_repeater [take_spare $flag_cluster buf "repeater of $::new_register"]
  if {[net_of $next SCD] ne [net_of $previous Q]} {
    eco_error "[$next getName]/SCD does not follow [$previous getName] in chain $chain"
  }
  set reset_net [tree_net [register [lindex $::status_flag 0]] RESET_B [nets_on_pins RESET_B] [xy $flag] "core reset"]
  set enable_net [tree_net $previous SCE [nets_on_pins SCE] [xy $flag] "scan enable"]
  set sweep [[ord::get_db_block] findNet $::sweep_net]
  if {$sweep eq "NULL"} {
    eco_error "no net $::sweep_net"
  }
  set sweep_candidates [list $sweep]
  foreach net [[ord::get_db_block] getNets] {
    if {[driver_of $net] ne "" && [is_repeater [[driver_of $net] getInst]] && [root_of $net] eq [list [[[driver_of $sweep] getInst] getName] 0]} {
      lappend sweep_candidates $net
    }
  }
  set sweep_net [lindex [lsort -real -index 1 [lmap net $sweep_candidates {
    expr {[llength [loads $net]] < $::fanout_max ? [list $net [distance [xy $flag] [xy [[driver_of $net] getInst]]]] : [continue]}
  }]] 0 0]
  if {$sweep_net eq ""} {
    eco_error "no copy of $::sweep_net has room"
  }
  set ::flag_choice [list leaf [$leaf getName] previous [$previous getName] next [$next getName] chain $chain \
    reset [$reset_net getName] scan_enable [$enable_net getName] sweep [$sweep_net getName]]
  lappend edits \
    [list connect $hold_gate A ev_discard] [list connect $hold_gate B $::new_register] \
    [list connect $hold_gate Y eco2_flag_hold_n] \
    [list connect $next_gate A $sweep_net] [list connect $next_gate B eco2_flag_hold_n] \
    [list connect $next_gate Y eco2_flag_next] \
    [list connect $flag D eco2_flag_next] [list connect $flag CLK $leaf] [list connect $flag RESET_B $reset_net] \
    [list connect $flag SCE $enable_net] [list connect $flag SCD [net_of $previous Q]] \
    [list connect $flag Q $::new_register] \
    [list disconnect $next SCD] [list connect $next SCD $::new_register] \
    [list connect $flag_repeater A $::new_register] [list connect $flag_repeater X eco2_flag_far]

  # STATUS bit 11: the held register's value at an access start gains the flag where STATUS is selected
  set held [register $::status_register]
  set inverter [[driver_of [net_of $held D]] getInst]
  if {![get_property [lindex [get_lib_cells */[master_of $inverter]] 0] is_inverter]} {
    eco_error "$::status_register/D is not driven by an inverter"
  }
  set select_gate [[driver_of [net_of $inverter A]] getInst]
  set write_data [register $::status_write_data]
  set value_pins {}
  foreach iterm [$select_gate getITerms] {
    if {[$iterm isInputSignal] && [cone_reads [$iterm getNet] $write_data 4]} {
      lappend value_pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength $value_pins] != 1} {
    eco_error "[$select_gate getName] has [llength $value_pins] inputs that read $::status_write_data"
  }
  set value_pin [lindex $value_pins 0]
  set value_net [net_of $select_gate $value_pin]
  # the select of the STATUS word: the flag's bit 10 term is !(!select) & flag
  set select_net ""
  foreach iterm [loads [net_of [register $::status_flag] Q]] {
    set gate [$iterm getInst]
    if {[master_of $gate] eq "sg13g2_nor2b_1" && [[$iterm getMTerm] getName] eq "B_N"} {
      set select_inverter [[driver_of [net_of $gate A]] getInst]
      if {[get_property [lindex [get_lib_cells */[master_of $select_inverter]] 0] is_inverter]} {
        set select_net [net_of $select_inverter A]
      }
    }
  }
  if {$select_net eq ""} {
    eco_error "the select of the STATUS word was not found beside $::status_flag"
  }
  set status_cluster [nearest_cluster [xy $select_gate] {a21oi 1 inv 1}]
  set status_gate [take_spare $status_cluster a21oi "!(STATUS select & $::new_register | bit 11 value)"]
  set status_inverter [take_spare $status_cluster inv "bit 11 value with $::new_register"]
  lappend edits \
    [list connect $status_gate A1 $select_net] [list connect $status_gate A2 eco2_flag_far] \
    [list connect $status_gate B1 $value_net] [list connect $status_gate Y eco2_status_n] \
    [list connect $status_inverter A eco2_status_n] [list connect $status_inverter Y eco2_status] \
    [list disconnect $select_gate $value_pin] [list connect $select_gate $value_pin eco2_status]
  set ::status_choice [list held_inverter [$inverter getName] select_gate [$select_gate getName] value_pin $value_pin \
    value_net [$value_net getName] select_net [$select_net getName]]
  return $edits
}

# Edits on the database. A spare's pin leaves its tie first, and a tie that drives nothing more stays in place.
proc apply_edits {edits} {
  set block [ord::get_db_block]
  set ::changed_nets [dict create]
  set held {}
  foreach edit $edits {
    lassign $edit action inst pin net
    if {[$inst isDoNotTouch]} {
      $inst setDoNotTouch 0
      lappend held $inst
    }
    set iterm [pin $inst $pin]
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] isDoNotTouch]} {
      [$iterm getNet] setDoNotTouch 0
    }
    if {$action eq "disconnect"} {
      dict set ::changed_nets [[$iterm getNet] getName] 1
      $iterm disconnect
      continue
    }
    if {[$iterm getNet] ne "NULL"} {
      dict set ::changed_nets [[$iterm getNet] getName] 1
      $iterm disconnect
    }
    if {![string match {_*_p_odb__dbNet} $net]} {
      set name $net
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSigType SIGNAL
      }
    }
    $iterm connect $net
    dict set ::changed_nets [$net getName] 1
  }
  foreach inst [lsort -unique $held] {
    $inst setDoNotTouch 1
  }
  lmap name [dict keys $::changed_nets] { $block findNet $name }
}

proc write_used {file_name} {
  set file [open $file_name w]
  puts $file "cluster\tcell\tmaster\trole"
  foreach entry $::used {
    puts $file [join $entry \t]
  }
  close $file
}

# the scan chains with the new flip-flop between the pair that it joins
proc write_chains {file_name} {
  array set choice $::flag_choice
  set flag_name [lindex [lsearch -inline -index 3 -all $::used $::new_register] 0 1]
  set file [open $file_name w]
  foreach chain [lsort -integer [dict keys $::chain_members]] {
    foreach name [dict get $::chain_members $chain] {
      puts $file "$chain $name"
      if {$name eq $choice(previous)} {
        puts $file "$chain $flag_name"
      }
    }
  }
  close $file
}
