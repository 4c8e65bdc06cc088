# ----------------------------------------------------------------------------
# views.tcl  -  abstract and timing views of the routed block
# ----------------------------------------------------------------------------
# VIEW names the view: abstract, or the corner of a timing view (ss, tt or
# ff). Views are written to build/view_work, from where make copies them.
source flow/settings.tcl
set out_dir [stage_dir view_work]
set view    $::env(VIEW)

if {$view eq "abstract"} {

  # --------------------------------------------------------------------------
  # Abstract
  # --------------------------------------------------------------------------
  read_db $build_dir/eco/$top_module.odb
  write_abstract_lef $out_dir/$top_module.lef

} else {

  # --------------------------------------------------------------------------
  # Libraries and parasitics of the corner
  # --------------------------------------------------------------------------
  # One corner is loaded a session, because with several loaded every view
  # gets the slow clock-to-output. The macro has a typical view only, which
  # serves every corner.
  set corner_tag [string toupper $view]
  foreach lib $slow_libs {
    read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
  }

  read_db $build_dir/eco/$top_module.odb
  read_spef $build_dir/eco/$top_module.spef

  # --------------------------------------------------------------------------
  # Constraints
  # --------------------------------------------------------------------------
  # The model counts the clock port's driving cell into every arc, so the
  # view is written from a copy of the constraints without driving cells.
  set view_sdc $out_dir/func_$view.sdc
  set handle [open $view_sdc w]
  puts -nonewline $handle [regsub -all -line {^set_driving_cell .*\n} [file_text $func_sdc] ""]
  close $handle

  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]

  # The enable is left free, as in the router's repair, so that the view
  # also holds its arcs and those of the shift paths.
  unset_case_analysis [get_ports scan_en]

  # --------------------------------------------------------------------------
  # Timing model
  # --------------------------------------------------------------------------
  write_timing_model -library_name ${top_module}_$view $out_dir/${top_module}_$view.lib
}
