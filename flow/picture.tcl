# ----------------------------------------------------------------------------
# picture.tcl  -  small PNG of the routed layout
# ----------------------------------------------------------------------------
source flow/settings.tcl

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $build_dir/route/$top_module.def

save_image -width 800 $build_dir/$top_module.png
