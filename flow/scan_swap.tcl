source flow/settings.tcl
source flow/load.tcl

read_db $build_dir/floorplan/$top.odb
set block [ord::get_db_block]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan swap: the port scan_en drives no net"
}

# each flop becomes its scan twin under the same name, with SCE on scan_en and SCD open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master_name]] $name]
  dict for {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en
  incr swapped
}

save_stage scan_swap
set report [open $build_dir/scan_swap/scan_swap.txt w]
puts $report "scan_flops $swapped"
close $report
