# ----------------------------------------------------------------------------
# eco.tcl  -  hold and setup repair of the routed layout
# ----------------------------------------------------------------------------
source flow/settings.tcl
set out_dir   [stage_dir eco]
set route_dir $build_dir/route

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

read_db $route_dir/$top_module.odb
source $rc_tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M5-M6

# The extraction is read ahead of the constraints, as at sign-off. The port
# delays take their reference register from the clock arrivals timed while
# the constraints are read, and with estimated clock wires the reference
# lands 4 to 8 ps later than sign-off's on the input hold paths.
read_spef -corner slow $route_dir/$top_module.spef
read_spef -corner fast $route_dir/$top_module.spef

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------
# Shift mode differs from the functional one for hold only by scan_en, so
# it is timed here from the functional constraints with scan_en at 1.
# Returns the figures by name, in ps and counts.
proc timing_report {path title} {
  set_case_analysis 1 [get_ports scan_en]
  dict set figures shift_hold_fast [worst_slack -min -scene fast]
  dict set figures shift_hold_slow [worst_slack -min -scene slow]
  set_case_analysis 0 [get_ports scan_en]

  dict set figures func_setup_slow [worst_slack -max -scene slow]
  dict set figures func_setup_tns  [total_negative_slack -max]
  dict set figures func_hold_fast  [worst_slack -min -scene fast]
  dict set figures func_hold_slow  [worst_slack -min -scene slow]
  dict set figures func_hold_tns   [total_negative_slack -min]
  dict set figures max_slew        [sta::max_slew_violation_count]
  dict set figures max_capacitance [sta::max_capacitance_violation_count]
  dict set figures max_fanout      [sta::max_fanout_violation_count]

  set lines [list $title "" [format "%-32s %10s" figure ps]]
  foreach {key label} {
    func_setup_slow "func setup, slow corner"
    func_setup_tns  "func setup TNS"
    func_hold_fast  "func hold, fast corner"
    func_hold_slow  "func hold, slow corner"
    func_hold_tns   "func hold TNS"
    shift_hold_fast "shift hold, fast corner"
    shift_hold_slow "shift hold, slow corner"
  } {
    lappend lines [format "%-32s %10.1f" $label [dict get $figures $key]]
  }
  lappend lines "" [format "%-32s %10s" limit violations]
  foreach key {max_slew max_capacitance max_fanout} {
    lappend lines [format "%-32s %10d" [string map {_ " "} $key] [dict get $figures $key]]
  }

  # Worst hold endpoints, functional mode
  set ends [lrange [find_timing_paths -path_delay min -scenes fast -group_path_count 20 \
    -endpoint_path_count 1 -sort_by_slack] 0 19]
  lappend lines "" "20 worst hold endpoints, func, fast corner" ""
  lappend lines [format "%8s  %-56s  %s" slack_ps endpoint startpoint]
  foreach end $ends {
    lappend lines [format "%8.1f  %-56s  %s" [get_property $end slack] \
      [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]]]
  }

  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  return $figures
}

set before [timing_report $out_dir/before.rpt "Before the ECO: router extraction of the routed layout"]

# ----------------------------------------------------------------------------
# Layout before the edits
# ----------------------------------------------------------------------------
# Cells by master and place, and each net's pins
proc inst_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap term [$net getITerms] {
    string cat [[$term getInst] getName] / [[$term getMTerm] getName]
  }]
}

set fill_pattern {^(FILLER|FILLERxp5|DECAPx\d+)_ASAP7_75t_(R|L|SL)$}

set cells_before [dict create]
foreach inst [$block getInsts] {
  if {![regexp $fill_pattern [[$inst getMaster] getName]]} {
    dict set cells_before [$inst getName] [inst_state $inst]
  }
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# ----------------------------------------------------------------------------
# Fill removal
# ----------------------------------------------------------------------------
# Fill by row, taken out by box
set fill_rows [dict create]
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend fill_rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  }
}
set fill_removed 0

proc clear_fill {x0 y0 x1 y1} {
  dict for {row cells} $::fill_rows {
    if {$row < $y0 || $row >= $y1} continue
    set kept {}
    foreach cell $cells {
      lassign $cell low high name
      if {$high < $x0 || $low > $x1} {
        lappend kept $cell
        continue
      }
      odb::dbInst_destroy [$::block findInst $name]
      incr ::fill_removed
    }
    dict set ::fill_rows $row $kept
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# A box around a cell, reach sites to each side and rows above and below
proc clear_fill_around {inst reach rows} {
  set box [$inst getBBox]
  set dx [expr {$reach * $::site_width}]
  set dy [expr {$rows * $::row_height}]
  clear_fill [expr {[$box xMin] - $dx}] [expr {[$box yMin] - $dy}] \
             [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Sign-off must see 5 ps of hold. On this layout sign-off read hold at most
# 1.7 ps under the router's extraction on register paths and 4.2 ps under
# it on input port paths, so hold is repaired to 10 ps here. Sign-off read
# setup 8 ps above the router, and 10 ps is kept at the slow corner.
set hold_margin  10.0
set setup_margin 10.0

global_route -start_incremental

# The enable stays free for repair, as in the routing stage, so that the
# shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# The rows are full of fill, so repair would find no room for hold cells.
# Fill is taken out six sites to each side of every register that misses
# the hold margin, and what the repair leaves unused is filled again later.
foreach end [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
               -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $end endpoint]
  clear_fill_around [$block findInst [get_full_name [get_cells -of_objects $pin]]] 6 0
}
puts "ECO: $fill_removed fill cells taken out beside the registers that miss hold"

vt_rule_restrict
repair_design
repair_timing -setup -setup_margin $setup_margin
apply_vt_rule eco

# Hold cells of the slower threshold voltages, to keep SLVT down. The
# weakest hold buffer is left out, because one placed away from its load
# drove a routed wire past the slew limit. A hold buffer goes only on the
# loads that miss hold, so setup is not judged here but after the ECO.
set fast_cells [get_lib_cells */*_ASAP7_75t_SL]
set weak_cells [get_lib_cells */HB1xp67_ASAP7_75t_*]
set_dont_use $fast_cells
set_dont_use $weak_cells
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
unset_dont_use $weak_cells
unset_dont_use $fast_cells
apply_vt_rule eco
vt_rule_release

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------
set new_cells     {}
set resized_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} continue
  if {![dict exists $cells_before $name]} {
    lappend new_cells $inst
  } elseif {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized_cells $inst
  }
}
set changed_cells [concat $new_cells $resized_cells]
set changed_names [dict create]
foreach inst $changed_cells {
  dict set changed_names [$inst getName] 1
}
puts "ECO: [llength $new_cells] new cells, [llength $resized_cells] resized cells"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Fill cleared beside the changed cells, every other cell locked
foreach inst $changed_cells {
  clear_fill_around $inst 1 0
}

set statuses [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $changed_names [$inst getName]]} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

detailed_placement

dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# Fill left under a cell that moved
foreach inst $changed_cells {
  clear_fill_around $inst 0 0
}
puts "ECO: $fill_removed fill cells taken out in all"

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# The new fill takes a prefix of its own, because the kept fill holds the
# default names. DECAPx2b is left out, as the routing stage's fill has none
# and the Vt check would count it as logic.
filler_placement -prefix ECO_FILL_ {
  DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# Nets to reroute, their wires taken off
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name 1
    continue
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set cell [$inst getName]
    if {[dict exists $cells_before $cell] && [dict get $cells_before $cell] ne [inst_state $inst]} {
      dict set touched $name 1
      break
    }
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rewired
  }
}
puts "ECO: [dict size $touched] nets touched, $rewired wires taken off"

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

detailed_route \
  -bottom_routing_layer $signal_layer_bottom \
  -top_routing_layer    $signal_layer_top \
  -output_drc           $out_dir/drc.rpt \
  -verbose              1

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

set after [timing_report $out_dir/after.rpt "After the ECO: router extraction of the repaired layout"]

# Cells that the ECO added or resized, by master
set masters [dict create]
foreach inst $new_cells {
  dict incr masters "new [[$inst getMaster] getName]"
}
foreach inst $resized_cells {
  dict incr masters "resized [[$inst getMaster] getName]"
}
set handle [open $out_dir/cells.rpt w]
puts $handle [format "%-8s %-28s %6s" change master count]
foreach key [lsort [dict keys $masters]] {
  puts $handle [format "%-8s %-28s %6d" {*}$key [dict get $masters $key]]
}
close $handle

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $out_dir/hold_paths_fast.rpt
report_worst_slack -max -digits 1 >  $out_dir/summary.rpt
report_tns         -max -digits 1 >> $out_dir/summary.rpt
report_worst_slack -min -digits 1 >> $out_dir/summary.rpt
report_tns         -min -digits 1 >> $out_dir/summary.rpt
report_design_area                >> $out_dir/summary.rpt
puts [read [open $out_dir/summary.rpt]]

# ----------------------------------------------------------------------------
# Closing checks
# ----------------------------------------------------------------------------
# Hold must clear sign-off's 5 ps with the 4.2 ps by which sign-off read
# input paths below the router, and setup the 10 ps kept. The limits may
# not gain a violation.
set hold_floor 9.2
set failures {}
foreach key {func_hold_fast shift_hold_fast} {
  if {[dict get $after $key] < $hold_floor} {
    lappend failures "$key [format %.1f [dict get $after $key]] ps is under $hold_floor ps"
  }
}
if {[dict get $after func_setup_slow] < $setup_margin} {
  lappend failures "func_setup_slow [format %.1f [dict get $after func_setup_slow]] ps is under $setup_margin ps"
}
foreach key {max_slew max_capacitance max_fanout} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend failures "$key violations rose from [dict get $before $key] to [dict get $after $key]"
  }
}
if {[llength $failures]} {
  error "ECO: [join $failures {; }]"
}
puts "ECO: hold, setup and limits met"
