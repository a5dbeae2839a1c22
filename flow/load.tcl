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
