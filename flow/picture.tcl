source flow/settings.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $build_dir/place/$top.def

# cells, macros and pins, without the supply straps
save_image -width 2400 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/place/layout.png
