# ----------------------------------------------------------------------------
# status_fallback_timing.tcl  -  timing of the metal-only ECO against its base
# ----------------------------------------------------------------------------
source flow/settings.tcl
set out_dir  $::env(FALLBACK_LAYOUT)
set base_dir $::env(SPARES_BUILD)

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Fast views from the base's copies, as its ECO stage read them
define_corners slow fast
foreach lib $slow_libs {
  set fast [string map {_SS_ _FF_} $lib]
  set copy $base_dir/lib/[file rootname [file tail [string map {.gz ""} $fast]]].lib
  read_liberty -corner slow $lib
  read_liberty -corner fast [expr {[file exists $copy] ? $copy : $fast}]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------
# Returns the worst slacks in ps of both modes, shift timed from the
# functional constraints with scan_en at 1, as the release's ECO stage does.
proc figures {} {
  set_case_analysis 1 [get_ports scan_en]
  dict set result shift_hold_fast [worst_slack -min -scene fast]
  set_case_analysis 0 [get_ports scan_en]
  dict set result func_setup_slow [worst_slack -max -scene slow]
  dict set result func_hold_fast  [worst_slack -min -scene fast]
  dict set result func_hold_slow  [worst_slack -min -scene slow]
  dict set result max_slew        [sta::max_slew_violation_count]
  dict set result max_capacitance [sta::max_capacitance_violation_count]
  return $result
}

# ----------------------------------------------------------------------------
# Base
# ----------------------------------------------------------------------------
# The base's figures as its own ECO stage gave them after extraction
set labels {
  func_setup_slow "func setup, slow corner"
  func_hold_fast  "func hold, fast corner"
  func_hold_slow  "func hold, slow corner"
  shift_hold_fast "shift hold, fast corner"
  max_slew        "max slew"
  max_capacitance "max capacitance"
}
set report [file_text $base_dir/eco/after.rpt]
set before [dict create]
dict for {key label} $labels {
  if {![regexp -line "^$label +(-?\\d+(\\.\\d+)?)\\s*$" $report -> value]} {
    error "ECO timing: no '$label' in $base_dir/eco/after.rpt"
  }
  dict set before $key $value
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
read_db $out_dir/$top_module.odb
source $rc_tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/$top_module.spef
write_verilog $out_dir/$top_module.v
read_spef -corner slow $out_dir/$top_module.spef
read_spef -corner fast $out_dir/$top_module.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set after [figures]

# Paths through the ECO's cells, setup at SS and hold at FF
set used {}
foreach line [split [file_text $out_dir/edits.txt] "\n"] {
  if {[lindex $line 0] eq "connect" && [string match ${spare_prefix}* [lindex $line 1]]} {
    if {[lindex $line 1] ni $used} {
      lappend used [lindex $line 1]
    }
  }
}
set eco_pins {}
foreach name $used {
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
    lappend eco_pins $pin
  }
}
set flop_names {}
foreach name $used {
  if {[string match *_flop_* $name]} {
    lappend flop_names $name
  }
}
set flops [get_cells $flop_names]
report_checks -path_delay max -scenes slow -through $eco_pins -group_path_count 10 -digits 1 \
  -fields {slew capacitance} > $out_dir/eco_setup_paths.rpt
report_checks -path_delay max -scenes slow -to [get_pins -of_objects $flops -filter "name == D"] \
  -group_path_count 5 -digits 1 >> $out_dir/eco_setup_paths.rpt
report_checks -path_delay min -scenes fast -through $eco_pins -group_path_count 10 -digits 1 \
  > $out_dir/eco_hold_paths.rpt
report_checks -path_delay min -scenes fast -to [get_pins -of_objects $flops -filter "name == D"] \
  -group_path_count 5 -digits 1 >> $out_dir/eco_hold_paths.rpt

set eco_setup 1e30
set eco_hold  1e30
foreach path [find_timing_paths -path_delay max -scenes slow -through $eco_pins -group_path_count 100] {
  set eco_setup [expr {min($eco_setup, [get_property $path slack])}]
}
foreach path [find_timing_paths -path_delay max -scenes slow -to [get_pins -of_objects $flops -filter "name == D"] \
                -group_path_count 100] {
  set eco_setup [expr {min($eco_setup, [get_property $path slack])}]
}
foreach path [find_timing_paths -path_delay min -scenes fast -through $eco_pins -group_path_count 100] {
  set eco_hold [expr {min($eco_hold, [get_property $path slack])}]
}
foreach path [find_timing_paths -path_delay min -scenes fast -to [get_pins -of_objects $flops -filter "name == D"] \
                -group_path_count 100] {
  set eco_hold [expr {min($eco_hold, [get_property $path slack])}]
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines [list "Timing of the ECO against its base: router extraction" "" \
  [format "%-28s %10s %10s" figure base eco]]
foreach {key label} {
  func_setup_slow "func setup, slow corner"
  func_hold_fast  "func hold, fast corner"
  func_hold_slow  "func hold, slow corner"
  shift_hold_fast "shift hold, fast corner"
} {
  lappend lines [format "%-28s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
foreach key {max_slew max_capacitance} {
  lappend lines [format "%-28s %10d %10d" "$key violations" [dict get $before $key] [dict get $after $key]]
}
lappend lines "" [format "%-28s %10.1f" "ECO paths, setup at SS" $eco_setup] \
  [format "%-28s %10.1f" "ECO paths, hold at FF" $eco_hold] \
  "" "spares used: [llength $used]" {*}[lmap name $used { format "  %s %s" $name [get_property [get_cells $name] ref_name] }]
set handle [open $out_dir/timing.rpt w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

# ----------------------------------------------------------------------------
# Closing checks
# ----------------------------------------------------------------------------
# The worst setup and hold may lose at most 1 ps against the base, and no
# limit may gain a violation.
set failures {}
foreach key {func_setup_slow func_hold_fast shift_hold_fast} {
  if {[dict get $after $key] < [dict get $before $key] - 1.0} {
    lappend failures [format "%s %.1f ps against the base's %.1f ps" $key [dict get $after $key] [dict get $before $key]]
  }
}
foreach key {max_slew max_capacitance} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend failures "$key violations rose from [dict get $before $key] to [dict get $after $key]"
  }
}
if {[llength $failures]} {
  error "ECO timing: [join $failures {; }]"
}
puts "ECO timing: within 1 ps of the base"
