# ----------------------------------------------------------------------------
# route.tcl  -  global and detailed routing, fill and extraction
# ----------------------------------------------------------------------------
source flow/settings.tcl
set out_dir [stage_dir route]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Fast views from build/lib where the clock tree stage wrote a copy
define_corners slow fast
foreach lib $slow_libs {
  set fast [string map {_SS_ _FF_} $lib]
  set copy $build_dir/lib/[file rootname [file tail [string map {.gz ""} $fast]]].lib
  read_liberty -corner slow $lib
  read_liberty -corner fast [expr {[file exists $copy] ? $copy : $fast}]
}

read_db $build_dir/cts/$top_module.odb

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_tcl
set_wire_rc -clock -layer M5

# The enable stays free for repair, as in the clock tree stage
unset_case_analysis [get_ports scan_en]

set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M5-M6

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# Overflow stops the stage here, because detailed routing would not close.
# The congestion table goes to the log, and where overflow is left the
# report file names the crowded gcells.
global_route -verbose -congestion_report_file $out_dir/congestion_overflow.rpt

estimate_parasitics -global_routing
vt_rule_restrict
repair_design
repair_timing -setup
apply_vt_rule route
repair_timing -hold -hold_margin 5.0
vt_rule_release

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt

# Reports are of the functional mode, with the enable held again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 >  $out_dir/global_route.rpt
report_tns         -max -digits 1 >> $out_dir/global_route.rpt
report_worst_slack -min -digits 1 >> $out_dir/global_route.rpt
report_design_area                >> $out_dir/global_route.rpt
puts [read [open $out_dir/global_route.rpt]]

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
# Repair runs only where the technology LEF states antenna rules. The
# ASAP7 kit states none, and the check refuses to run without them.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    set antenna_rules 1
  }
}
if {$antenna_rules} {
  if {[check_antennas -report_file $out_dir/antenna_global.rpt] > 0} {
    repair_antennas
  }
} else {
  puts "Antennas: the technology LEF has no antenna rules, nothing to repair"
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
detailed_route \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer    $signal_layer_top \
  -output_drc           $out_dir/drc.rpt \
  -verbose              1

if {$antenna_rules} {
  check_antennas -report_file $out_dir/antenna.rpt
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Decap cells carry only supply metal, so they go in after routing with
# the plain fillers. Each threshold voltage has its own implant, so each
# gap takes fill of its neighbours' kind.
filler_placement {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $out_dir/$top_module.odb
write_def     $out_dir/$top_module.def
write_verilog $out_dir/$top_module.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$top_module.spef
read_spef -corner slow $out_dir/$top_module.spef
read_spef -corner fast $out_dir/$top_module.spef

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $out_dir/hold_paths_fast.rpt
report_worst_slack -max -digits 1 >  $out_dir/summary.rpt
report_tns         -max -digits 1 >> $out_dir/summary.rpt
report_worst_slack -min -digits 1 >> $out_dir/summary.rpt
report_tns         -min -digits 1 >> $out_dir/summary.rpt
report_design_area                >> $out_dir/summary.rpt
puts [read [open $out_dir/summary.rpt]]
