# ----------------------------------------------------------------------------
# path_classes.tcl  -  worst setup paths by class, failing endpoints, Vt mix
# ----------------------------------------------------------------------------
# A stage without parasitics is timed on placement estimates, and placement
# with ideal clocks, as the stage itself times them.
source flow/settings.tcl
source flow/units.tcl

set stage $::env(PATH_STAGE)
set stage_path $build_dir/$stage
set database   $stage_path/$top_module.odb
set parasitics $stage_path/$top_module.spef
set report_path $stage_path/path_classes.rpt
set path_count 20

foreach input [list $database $func_sdc] {
  if {![file readable $input]} {
    error "Path classes: cannot read $input"
  }
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
source $rc_tcl
set_wire_rc -clock -layer M5

# Parasitics come before the constraints, whose port budgets follow the
# clock arrivals at the time they are read.
if {[file readable $parasitics]} {
  read_spef $parasitics
  set wires "extracted"
} else {
  set wires "placement estimates"
}
if {$stage ni {place stitch}} {
  set ::clock_tree_built 1
}
read_sdc $func_sdc
if {$stage ni {place stitch}} {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
} else {
  set clocks "ideal"
}
if {$wires ne "extracted"} {
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# A path's class is the module instance that holds its endpoint register,
# or the port for an output. Register names keep their hierarchy.
proc class_of {name} {
  set name [string map {\\ ""} $name]
  set dot [string last . $name]
  if {$dot < 0} {
    return "top"
  }
  return [string range $name 0 [expr {$dot - 1}]]
}

proc unit_title {class} {
  set module [lindex [split $class .] 0]
  set part [expr {[dict exists $::module_parts $module] ? [dict get $::module_parts $module] : "other"}]
  set unit [unit_of_part $part]
  dict get $::unit_titles $unit
}

proc vt_of {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
    return [dict get {R RVT L LVT SL SLVT} $vt]
  }
  return "macro"
}

# ----------------------------------------------------------------------------
# Failing endpoints by class
# ----------------------------------------------------------------------------
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 100000 \
  -endpoint_path_count 1 -slack_max 0]
set failing [dict create]
set tns 0.0
foreach end $ends {
  set class [class_of [get_full_name [get_property $end endpoint]]]
  dict incr failing $class
  set tns [expr {$tns + [get_property $end slack]}]
}

# ----------------------------------------------------------------------------
# Worst paths, one for each endpoint
# ----------------------------------------------------------------------------
set worst [find_timing_paths -path_delay max -sort_by_slack -group_path_count [expr {4 * $path_count}] \
  -endpoint_path_count 1]
set worst [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $worst]

set rows {}
foreach end [lrange $worst 0 [expr {$path_count - 1}]] {
  set points [get_property $end points]
  set first_pin [get_property [lindex $points 0] pin]
  set last_pin  [get_property [lindex $points end] pin]
  set start_cell [expr {[$first_pin is_top_level_port] ? "" : [get_full_name [$first_pin instance]]}]
  set end_cell   [expr {[$last_pin is_top_level_port] ? "" : [get_full_name [$last_pin instance]]}]
  set depth 0
  set vts [dict create RVT 0 LVT 0 SLVT 0]
  foreach point $points {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
    set cell [get_full_name [$pin instance]]
    if {$cell eq $start_cell || $cell eq $end_cell} continue
    incr depth
    set vt [vt_of [get_property [$pin instance] ref_name]]
    if {[dict exists $vts $vt]} {
      dict incr vts $vt
    }
  }
  lappend rows [list [format %.1f [get_property $end slack]] \
    [class_of [get_full_name [get_property $end endpoint]]] \
    [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]] $depth \
    "[dict get $vts RVT]/[dict get $vts LVT]/[dict get $vts SLVT]"]
}

# ----------------------------------------------------------------------------
# Vt mix of the standard cells, physical-only cells left out
# ----------------------------------------------------------------------------
set mix [dict create RVT 0 LVT 0 SLVT 0]
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set vt [vt_of $name]
  if {![dict exists $mix $vt]} continue
  dict incr mix $vt
  incr cells
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set lines {}
lappend lines "Path classes of $database, generated by flow/path_classes.tcl"
lappend lines "Constraints $func_sdc, SS, clocks $clocks, wires from $wires"
lappend lines ""
lappend lines [format "Worst setup slack  %8.1f ps" [sta::worst_slack -max]]
lappend lines [format "Setup TNS          %8.1f ps" $tns]
lappend lines [format "Failing endpoints  %8d" [llength $ends]]
lappend lines ""
lappend lines "Failing endpoints by unit and class"
foreach {class count} [lsort -stride 2 -index 1 -integer -decreasing $failing] {
  lappend lines [format "  %6d  %-28s %s" $count [unit_title $class] $class]
}
lappend lines ""
lappend lines "The $path_count worst paths, one per endpoint (depth: cells between the registers; Vt: RVT/LVT/SLVT cells of those)"
lappend lines [format "%8s  %-20s  %-36s  %5s  %-11s  %s" slack_ps unit class depth vt "startpoint -> endpoint"]
foreach row $rows {
  lassign $row slack class start endpoint depth vt
  lappend lines [format "%8s  %-20s  %-36s  %5d  %-11s  %s -> %s" $slack [unit_title $class] $class $depth $vt $start $endpoint]
}
lappend lines ""
lappend lines "Vt mix of $cells standard cells (fill, decap and taps left out)"
foreach vt {RVT LVT SLVT} {
  lappend lines [format "  %-5s %7d  %5.1f %%" $vt [dict get $mix $vt] [expr {100.0 * [dict get $mix $vt] / $cells}]]
}

set handle [open $report_path w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
