# ----------------------------------------------------------------------------
# picture.tcl  -  small PNG of the routed layout
# ----------------------------------------------------------------------------
source flow/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/eco/$top_module.def

# Supply straps hidden, since the M9 grid would cover the cells
save_image -width 400 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build_dir/$top_module.png
