source flow/settings.tcl
source flow/load.tcl

# A broken copy of the global route's input, in ROUTE_BUILD: routing blockages on every signal layer over the
# 60 um square that holds the most cells, whose nets the router can then lead only through full gcells.
set out_dir $::env(ROUTE_BUILD)/cts_repair
read_db $build_dir/cts_repair/$top.odb
set block [ord::get_db_block]

set bin 60.0
set counts [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict incr counts "[expr {int([microns $x] / $bin)}] [expr {int([microns $y] / $bin)}]"
}
set busiest ""
set most 0
dict for {key count} $counts {
  if {$count > $most} {
    set busiest $key
    set most $count
  }
}
lassign $busiest column row
set lx [ord::microns_to_dbu [expr {$column * $bin}]]
set ly [ord::microns_to_dbu [expr {$row * $bin}]]
set ux [ord::microns_to_dbu [expr {($column + 1) * $bin}]]
set uy [ord::microns_to_dbu [expr {($row + 1) * $bin}]]
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $lx $ly $ux $uy
}
puts "routing blockages on Metal2 to Metal5 over [expr {$column * $bin}] [expr {$row * $bin}] to\
  [expr {($column + 1) * $bin}] [expr {($row + 1) * $bin}] um, over $most cells"

file mkdir $out_dir
write_db $out_dir/$top.odb
