# Report, not a check: the data checks on each macro port's test enable (BIST_EN) on the routed layout at the slow
# corner in func, with the hold that the slow Liberty's inputs would ask (0.91 ns) beside the 0.4 ns that the
# constraints ask. The constraints set the margins; this prints each pin's setup and hold slack and, for hold, the
# slack against 0.91 ns, which the constraints do not ask (specification, Timing exceptions of release 1.5).
source scripts/routed_timing.tcl
load_routed 1
set slow_input_hold 0.91
set asked_hold 0.4
set pins [get_pins {*/A_BIST_EN */B_BIST_EN}]
set expected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach port {A_BIST_EN B_BIST_EN} {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] findMTerm $port] ne "NULL"} {
      incr expected
    }
  }
}
if {$expected == 0 || [llength $pins] != $expected} {
  error "the timer finds [llength $pins] test enable pins, the macros have $expected"
}
set worst_hold 1e9
set worst_setup 1e9
puts [format "%-40s %10s %10s %18s" pin setup_ns hold_ns hold_at_0.91_ns]
foreach pin $pins {
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  if {![string is double -strict $setup] || ![string is double -strict $hold] || $setup > 1e6 || $hold > 1e6} {
    error "[get_full_name $pin]: no timed data check (setup '$setup', hold '$hold')"
  }
  set at_slow [expr {$hold - ($slow_input_hold - $asked_hold)}]
  puts [format "%-40s %+10.3f %+10.3f %+18.3f" [get_full_name $pin] $setup $hold $at_slow]
  set worst_hold [expr {min($worst_hold, $hold)}]
  set worst_setup [expr {min($worst_setup, $setup)}]
}
puts [format "worst setup %+.3f ns, worst hold %+.3f ns (asked 0.4 ns), worst hold against 0.91 ns %+.3f ns" \
  $worst_setup $worst_hold [expr {$worst_hold - ($slow_input_hold - $asked_hold)}]]
