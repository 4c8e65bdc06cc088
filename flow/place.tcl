# ----------------------------------------------------------------------------
# place.tcl  -  timing-driven global placement and placed timing
# ----------------------------------------------------------------------------
source flow/settings.tcl
set out_dir [stage_dir place]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/floorplan/${top_module}_pdn.odb
read_sdc $func_sdc
source $rc_tcl

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top

# ----------------------------------------------------------------------------
# Constraint checks
# ----------------------------------------------------------------------------
# Untimed endpoints stop the flow before placement
check_setup -verbose -unconstrained_endpoints -no_clock -loops > $out_dir/check_setup.rpt
if {[file size $out_dir/check_setup.rpt] > 0} {
  puts [file_text $out_dir/check_setup.rpt]
  error "Placement: the constraints leave endpoints or registers untimed"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Timing-driven placement resizes cells too, so the rule's restriction
# holds from here to the end of the stage.
vt_rule_restrict
vt_rule_reset
global_placement -timing_driven -density $place_density -random_seed $place_seed

# The band's density limit serves global placement only. Its partial
# blockage covers fixed taps, which check_placement refuses, so it is
# removed before legalization.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement

# scan_en is under case analysis and reaches every flop, so it is buffered
# here explicitly.
repair_design -case_ports

detailed_placement
global_connect

check_placement -verbose
check_power_grid -net VDD -error_file $out_dir/grid_VDD.rpt
check_power_grid -net VSS -error_file $out_dir/grid_VSS.rpt

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
estimate_parasitics -placement
apply_vt_rule place
vt_rule_release

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew capacitance fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out_dir/hold_paths.rpt
report_checks -path_delay max -format end -sort_by_slack -group_path_count 200 > $out_dir/setup_ends.rpt
report_wns -digits 1 > $out_dir/summary.rpt
report_tns -digits 1 >> $out_dir/summary.rpt
report_design_area   >> $out_dir/summary.rpt
puts [file_text $out_dir/summary.rpt]

set handle [open $out_dir/vt_mix.rpt w]
puts $handle [join [vt_mix_lines "Vt mix after placement"] "\n"]
close $handle

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $out_dir/$top_module.odb
write_def     $out_dir/$top_module.def
write_verilog -remove_cells [list $tap_cell] $out_dir/$top_module.v
