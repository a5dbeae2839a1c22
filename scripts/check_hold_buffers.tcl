# the hold repair names its cells with the prefix hold
source scripts/routed_timing.tcl

run_check "hold buffer area" {
  load_routed 0
  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
  }
  set share [expr {$hold_area / $cell_area}]
  puts "hold_cells $hold_cells"
  puts "hold_area_um2 [format %.1f $hold_area]"
  puts "cell_area_um2 [format %.1f $cell_area]"
  puts "hold_share_pct [format %.2f [expr {100 * $share}]] (under [expr {100 * $hold_share_max}])"
  expr {$share < $hold_share_max ? "" : "hold cells take [format %.2f [expr {100 * $share}]]% of the standard-cell area"}
}
