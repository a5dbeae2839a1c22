source flow/settings.tcl
source flow/load.tcl

read_db $build_dir/pins/$top.odb

# supplies of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Metal5 straps sit on row boundaries of their own supply, VDD on the odd ones. They form a grid of their own, so
# the rails reach TopMetal1 through stacks and no via runs the length of a rail under a strap.
lassign [site_size] site_width row_height
set topmetal1_offset [expr {$topmetal1_strap_pitch / 4}]
set topmetal1_spacing [expr {$topmetal1_strap_pitch / 2 - $topmetal1_strap_width}]

# rails
define_pdn_grid -name rails -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid rails -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid rails -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset $topmetal1_offset -spacing $topmetal1_spacing
add_pdn_connect -grid rails -layers {Metal1 TopMetal1}

# mesh over the whole block
define_pdn_grid -name mesh -voltage_domains Core -pins $supply_pin_layer
add_pdn_stripe -grid mesh -layer Metal5 -width $metal5_strap_width -pitch $metal5_strap_pitch -starts_with POWER \
  -offset [expr {$row_height - $metal5_strap_width / 2}] -spacing [expr {$row_height - $metal5_strap_width}]
add_pdn_stripe -grid mesh -layer TopMetal1 -width $topmetal1_strap_width -pitch $topmetal1_strap_pitch \
  -offset $topmetal1_offset -spacing $topmetal1_spacing
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# macros: their upright Metal4 supply pins meet the Metal5 straps
define_pdn_grid -macro -name macros -cells $macro_masters
add_pdn_connect -grid macros -layers {Metal4 Metal5}

pdngen
save_stage power_grid
