# ----------------------------------------------------------------------------
# spare_plan.tcl  -  islands of spare cells after global placement
# ----------------------------------------------------------------------------
source flow/settings.tcl
set out_dir [stage_dir place]

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/place/$top_module.odb
read_sdc $func_sdc
source $rc_tcl
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc distance {x0 y0 x1 y1} {
  expr {hypot($x1 - $x0, $y1 - $y0)}
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------
# Each register's clock port is found through clock gates and repeaters.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
        set next [$input getNet]
      }
    }
    set net $next
  }
  return ""
}

# A register is a control register where its unit is all control, or where
# its group of bits, the name without indices, is narrow.
set group_width [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  set name [string map {\\ ""} [$inst getName]]
  regsub -all {\[[0-9]+\]} $name "" group
  regsub {\$.*$} $group "" group
  dict incr group_width $group
}

set registers {}
foreach cell [get_cells *] {
  if {![string match SDFH* [get_property $cell ref_name]]} continue
  set inst [sta::sta_to_db_inst $cell]
  set name [string map {\\ ""} [$inst getName]]
  set unit [lindex [split $name .] 0]
  regsub -all {\[[0-9]+\]} $name "" group
  regsub {\$.*$} $group "" group
  set control [expr {$unit in $spare_control_units ||
                     ($unit in $spare_control_groups && [dict get $group_width $group] <= $spare_control_width)}]
  set slack 1e30
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "output" || [get_property $pin lib_pin_name] eq "D"} {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
  }
  set box [$inst getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend registers [list $name $x $y [clock_port [$inst findITerm CLK]] $control $slack]
}
puts [format "Spare plan: %d registers, %d of them control" [llength $registers] \
  [llength [lsearch -all -index 4 $registers 1]]]

# ----------------------------------------------------------------------------
# Island places
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
}

proc in_macro {x y} {
  foreach box $::macro_boxes {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 - 2.0 && $x < $x1 + 2.0 && $y > $y0 - 2.0 && $y < $y1 + 2.0} {
      return 1
    }
  }
  return 0
}

# An island goes to the centre of the registers of a grid square, or onto the
# register nearest that centre when the centre falls on a macro.
proc grid_islands {pitch members min_count} {
  set squares [dict create]
  foreach register $members {
    lassign $register name x y
    set key [list [expr {int(($x - $::core_x0) / $pitch)}] [expr {int(($y - $::core_y0) / $pitch)}]]
    dict lappend squares $key $register
  }
  set places {}
  dict for {key group} $squares {
    if {[llength $group] < $min_count} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach register $group {
      set sum_x [expr {$sum_x + [lindex $register 1]}]
      set sum_y [expr {$sum_y + [lindex $register 2]}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    if {[in_macro $x $y]} {
      set best 1e30
      foreach register $group {
        set gap [distance $x $y [lindex $register 1] [lindex $register 2]]
        if {$gap < $best} {
          set best $gap
          set place [lrange $register 1 2]
        }
      }
      lassign $place x y
    }
    lappend places [list $x $y]
  }
  return $places
}

proc nearest_gap {x y places} {
  set best 1e30
  foreach place $places {
    set gap [distance $x $y {*}$place]
    if {$gap < $best} {
      set best $gap
    }
  }
  return $best
}

set places [grid_islands $spare_pitch $registers 1]
set base_count [llength $places]

set control_registers {}
foreach register $registers {
  if {[lindex $register 4]} {
    lappend control_registers $register
  }
}
foreach place [grid_islands [expr {$spare_pitch / 2}] $control_registers $spare_control_min] {
  if {[nearest_gap {*}$place $places] > $spare_pitch / 4} {
    lappend places $place
  }
}
set control_count [expr {[llength $places] - $base_count}]

# Registers still beyond the reach get an island of their own, the farthest
# first.
while 1 {
  set worst 0.0
  foreach register $registers {
    set gap [nearest_gap [lindex $register 1] [lindex $register 2] $places]
    if {$gap > $worst} {
      set worst $gap
      set farthest [lrange $register 1 2]
    }
  }
  if {$worst <= $spare_reach} break
  lappend places $farthest
}
set reach_count [expr {[llength $places] - $base_count - $control_count}]
puts [format "Spare plan: %d islands, %d on the grid, %d for control, %d for reach" \
  [llength $places] $base_count $control_count $reach_count]

# ----------------------------------------------------------------------------
# Clock and Vt of each island
# ----------------------------------------------------------------------------
set islands {}
set index 0
foreach place $places {
  lassign $place x y
  set votes [dict create clk 0 ring_clk 0]
  set slacks {}
  foreach register $registers {
    lassign $register name register_x register_y clock control slack
    if {[distance $x $y $register_x $register_y] > $spare_reach} continue
    if {[dict exists $votes $clock]} {
      dict incr votes $clock
    }
    if {$slack < 1e29} {
      lappend slacks $slack
    }
  }
  set clock [expr {[dict get $votes ring_clk] > [dict get $votes clk] ? "ring_clk" : "clk"}]
  set slacks [lsort -real $slacks]
  set typical [lindex $slacks [expr {int([llength $slacks] * $spare_slack_quantile)}]]
  if {$typical eq ""} {
    set typical 1e30
  }
  if {$typical - [dict get $spare_eco_delay R] >= $spare_vt_margin} {
    set vt R
  } elseif {$typical - [dict get $spare_eco_delay L] >= $spare_vt_margin} {
    set vt L
  } else {
    set vt SL
  }
  lappend islands [list [format i%02d $index] $x $y $clock $vt $typical [lindex $slacks 0]]
  incr index
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# An island's cells stand in two rows around its place, and detailed
# placement then legalizes them with their neighbours.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set scan_enable [[$block findBTerm scan_en] getNet]

set spare_cells {}
set spare_area 0.0
foreach island $islands {
  lassign $island island x y clock vt
  set tie_master [$db findMaster ${spare_tie}_ASAP7_75t_$vt]
  set tie [odb::dbInst_create $block $tie_master ${spare_prefix}${island}_tie]
  set low [odb::dbNet_create $block ${spare_prefix}${island}_low]
  [$tie findITerm L] connect $low
  set members [list $tie]

  foreach {kind base count} $spare_kinds {
    set master [$db findMaster ${base}_ASAP7_75t_$vt]
    if {$master eq "NULL"} {
      error "Spare plan: no master ${base}_ASAP7_75t_$vt"
    }
    for {set number 0} {$number < $count} {incr number} {
      set name ${spare_prefix}${island}_${kind}_$number
      set inst [odb::dbInst_create $block $master $name]
      if {$kind eq "flop"} {
        [$inst findITerm D] connect $low
        [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
        [$inst findITerm SE] connect $scan_enable
        set loop [odb::dbNet_create $block ${name}_scan_loop]
        [$inst findITerm QN] connect $loop
        [$inst findITerm SI] connect $loop
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $low
          }
        }
        $inst setDoNotTouch 1
      }
      lappend members $inst
    }
  }
  $tie setDoNotTouch 1
  $low setDoNotTouch 1

  set half [expr {([llength $members] + 1) / 2}]
  set rows [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]]
  set row_y [expr {round($y * $dbu) - $row_height}]
  foreach row $rows {
    set width 0
    foreach inst $row {
      incr width [[$inst getMaster] getWidth]
    }
    set cell_x [expr {round($x * $dbu) - $width / 2}]
    set cell_x [expr {$cell_x - $cell_x % $site_width}]
    foreach inst $row {
      $inst setLocation $cell_x [expr {$row_y - $row_y % $row_height}]
      $inst setPlacementStatus PLACED
      incr cell_x [[$inst getMaster] getWidth]
      set spare_area [expr {$spare_area + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
    }
    incr row_y $row_height
  }
  set spare_cells [concat $spare_cells $members]
}

global_connect
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}

set worst_reach 0.0
foreach register $registers {
  set gap [nearest_gap [lindex $register 1] [lindex $register 2] $places]
  if {$gap > $worst_reach} {
    set worst_reach $gap
  }
}

set handle [open $out_dir/spare_islands.rpt w]
puts $handle [format "%-8s %8s %8s %-9s %-3s %17s %15s" island x_um y_um clock vt typical_slack_ps worst_slack_ps]
foreach island $islands {
  lassign $island name x y clock vt typical worst
  puts $handle [format "%-8s %8.2f %8.2f %-9s %-3s %17.1f %15.1f" $name $x $y $clock $vt $typical $worst]
}
close $handle

set vt_count [dict create R 0 L 0 SL 0]
foreach island $islands {
  dict incr vt_count [lindex $island 4]
}
puts [format "Spare plan: %d cells, %.1f um^2, %.2f %% of the standard-cell area, worst reach %.1f um" \
  [llength $spare_cells] $spare_area [expr {100.0 * $spare_area / $cell_area}] $worst_reach]
puts [format "Spare plan: islands by Vt, RVT %d, LVT %d, SLVT %d" \
  [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL]]

estimate_parasitics -placement
report_wns -digits 1 > $out_dir/spare_summary.rpt
report_tns -digits 1 >> $out_dir/spare_summary.rpt
report_design_area   >> $out_dir/spare_summary.rpt
puts [file_text $out_dir/spare_summary.rpt]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db      $out_dir/$top_module.odb
write_def     $out_dir/$top_module.def
write_verilog -remove_cells [list $tap_cell] $out_dir/$top_module.v
