# ----------------------------------------------------------------------------
# llr_symmetric.tcl  -  symmetric LLR saturation on the released layout
# ----------------------------------------------------------------------------
source flow/settings.tcl
set out_dir   [stage_dir llr_symmetric/layout]
set start_dir $build_dir/eco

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

read_db $start_dir/$top_module.odb
source $rc_tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M5-M6

proc read_extraction {path} {
  read_spef -corner slow $path
  read_spef -corner fast $path
}

# The extraction is read ahead of the constraints, as at sign-off, because
# the port delays take their reference register from the clock arrivals.
read_extraction $start_dir/$top_module.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Saturation registers
# ----------------------------------------------------------------------------
# Each LLR register by its name without the bit index
set registers [dict create]
foreach cell [get_cells -hierarchical *.u_scale.llr_*] {
  if {[regexp {^(.+\.u_scale\.llr_(re|im))\[([0-5])\]} [get_full_name $cell] -> name part bit]} {
    dict set registers $name $bit $cell
  }
}
if {![dict size $registers]} {
  error "LLR ECO: no register matches *.u_scale.llr_re or *.u_scale.llr_im"
}
dict for {name bits} $registers {
  if {[lsort [dict keys $bits]] ne {0 1 2 3 4 5}} {
    error "LLR ECO: $name has bits [lsort [dict keys $bits]], not 0 to 5"
  }
  dict for {bit cell} $bits {
    if {![string match SDF* [get_property $cell ref_name]]} {
      error "LLR ECO: [get_full_name $cell] is a [get_property $cell ref_name], not a scan flop"
    }
  }
}
puts "LLR ECO: [dict size $registers] registers, [join [dict keys $registers] {, }]"

set register_pins {}
dict for {name bits} $registers {
  foreach bit {0 1 2 3 4 5} {
    lappend register_pins [get_pins -of_objects [dict get $bits $bit] -filter "lib_pin_name == D"]
  }
}

# ----------------------------------------------------------------------------
# Timing report
# ----------------------------------------------------------------------------
# Worst slacks by mode and corner, the limits, and the slacks of the
# registers' D pins in the functional mode. Returns the figures by name.
proc pin_slack {pin delay scene} {
  set path [find_timing_paths -to $pin -path_delay $delay -scenes $scene]
  if {![llength $path]} {
    error "LLR ECO: no $delay path to [get_full_name $pin] at the $scene corner"
  }
  get_property [lindex $path 0] slack
}

# Shift mode is timed from the functional constraints with scan_en at 1,
# as in the hold and setup ECO. Its setup is therefore timed at the
# functional period and bounds the real one.
proc timing_report {path title} {
  foreach mode {shift func} level {1 0} {
    set_case_analysis $level [get_ports scan_en]
    foreach corner {slow fast} {
      dict set figures ${mode}_setup_$corner [worst_slack -max -scene $corner]
      dict set figures ${mode}_hold_$corner  [worst_slack -min -scene $corner]
    }
  }
  dict set figures func_setup_tns  [total_negative_slack -max]
  dict set figures func_hold_tns   [total_negative_slack -min]
  dict set figures max_slew        [sta::max_slew_violation_count]
  dict set figures max_capacitance [sta::max_capacitance_violation_count]
  dict set figures max_fanout      [sta::max_fanout_violation_count]

  set lines [list $title "" [format "%-24s %10s %10s" "worst slack, ps" slow fast]]
  foreach {label key} {
    "func setup"  func_setup
    "func hold"   func_hold
    "shift setup" shift_setup
    "shift hold"  shift_hold
  } {
    lappend lines [format "%-24s %10.1f %10.1f" $label \
      [dict get $figures ${key}_slow] [dict get $figures ${key}_fast]]
  }
  lappend lines [format "%-24s %10.1f" "func setup TNS" [dict get $figures func_setup_tns]]
  lappend lines [format "%-24s %10.1f" "func hold TNS" [dict get $figures func_hold_tns]]

  lappend lines "" [format "%-24s %10s" limit violations]
  foreach key {max_slew max_capacitance max_fanout} {
    lappend lines [format "%-24s %10d" [string map {_ " "} $key] [dict get $figures $key]]
  }

  # D pins of the saturation registers
  lappend lines "" "Saturation registers, D pin, func mode" ""
  lappend lines [format "%-44s %10s %10s %10s %10s" register setup_slow setup_fast hold_slow hold_fast]
  foreach pin $::register_pins {
    set row [list [get_full_name [get_cells -of_objects $pin]]]
    foreach {delay scene} {max slow max fast min slow min fast} {
      lappend row [pin_slack $pin $delay $scene]
    }
    lappend lines [format "%-44s %10.1f %10.1f %10.1f %10.1f" {*}$row]
  }

  set handle [open $path w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [join $lines "\n"]
  return $figures
}

set before [timing_report $out_dir/before.rpt "Before the change: router extraction of release 1.0"]

# ----------------------------------------------------------------------------
# Layout before the edit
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
# A net's wire by its length, shape count and box, to find the nets that
# the router changes beside the rewired ones
proc wire_state {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set box [$wire getBBox]
  list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

set nets_before [dict create]
set wires_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
    dict set wires_before [$net getName] [wire_state $net]
  }
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Single-row cells by the row they stand in, fill marked as free. Taller
# cells and placement blockages are kept as boxes.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set row_cells [dict create]
set obstacles {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] - [$box yMin] > $row_height} {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    continue
  }
  set fill [regexp $fill_pattern [[$inst getMaster] getName]]
  dict lappend row_cells [$box yMin] [list [$box xMin] [$box xMax] $fill [$inst getName]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set rows [lmap row [$block getRows] {
  set box [$row getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$row getOrient]
}]

# The nearest place for a cell of this width around x y, as
# {x y orient cost fill_names}. Fill that the cell would overlap is taken
# out, and the cost counts the distance and the width of fill taken out
# beyond the cell's own.
proc find_place {width x y reach} {
  set best {}
  foreach row $::rows {
    lassign $row row_low row_y row_high orient
    if {abs($row_y + $::row_height / 2 - $y) > $reach} continue
    set low  [expr {max($row_low, $x - $reach)}]
    set low  [expr {$row_low + (($low - $row_low + $::site_width - 1) / $::site_width) * $::site_width}]
    set high [expr {min($row_high, $x + $reach)}]
    set near {}
    if {[dict exists $::row_cells $row_y]} {
      foreach cell [dict get $::row_cells $row_y] {
        if {[lindex $cell 1] > $low && [lindex $cell 0] < $high} {
          lappend near $cell
        }
      }
    }
    for {set left $low} {$left + $width <= $high} {incr left $::site_width} {
      set right [expr {$left + $width}]
      set blocked 0
      set fills {}
      set span_low  $left
      set span_high $right
      foreach cell $near {
        lassign $cell cell_low cell_high fill name
        if {$cell_high <= $left || $cell_low >= $right} continue
        if {!$fill} {
          set blocked 1
          break
        }
        lappend fills $name
        set span_low  [expr {min($span_low, $cell_low)}]
        set span_high [expr {max($span_high, $cell_high)}]
      }
      if {$blocked} continue
      foreach box $::obstacles {
        lassign $box box_x0 box_y0 box_x1 box_y1
        if {$box_x0 < $right && $box_x1 > $left && $box_y0 < $row_y + $::row_height && $box_y1 > $row_y} {
          set blocked 1
          break
        }
      }
      if {$blocked} continue
      set cost [expr {abs($left + $width / 2 - $x) + abs($row_y + $::row_height / 2 - $y) \
                        + ($span_high - $span_low - $width)}]
      if {![llength $best] || $cost < [lindex $best 3]} {
        set best [list $left $row_y $orient $cost $fills]
      }
    }
  }
  return $best
}

# Places a new cell at the nearest free sites and takes out the fill there
set fill_removed {}
proc place_cell {inst x y} {
  set width [[$inst getMaster] getWidth]
  set place {}
  foreach reach {5000 10000 20000} {
    set place [find_place $width $x $y $reach]
    if {[llength $place]} break
  }
  if {![llength $place]} {
    error "LLR ECO: no free sites within 20 um of [$inst getName]"
  }
  lassign $place left row_y orient cost fills

  foreach name $fills {
    lappend ::fill_removed [[[$::block findInst $name] getMaster] getName]
    odb::dbInst_destroy [$::block findInst $name]
  }
  set kept {}
  foreach cell [dict get $::row_cells $row_y] {
    if {[lindex $cell 3] ni $fills} {
      lappend kept $cell
    }
  }
  lappend kept [list $left [expr {$left + $width}] 0 [$inst getName]]
  dict set ::row_cells $row_y $kept

  $inst setOrient $orient
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
  set count [llength $points]
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  list [expr {$x / $count}] [expr {$y / $count}]
}

proc driver_center {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      return [center [$term getInst]]
    }
  }
  error "LLR ECO: net [$net getName] has no driving cell"
}

# ----------------------------------------------------------------------------
# Saturation at -31
# ----------------------------------------------------------------------------
# Only bit 0 of the next value changes. It is set where the old next value
# is 6'b100000, from a NOR4 of bits 1 to 4 and an AO21 with bits 5 and 0.
set nor_master [$db findMaster NOR4xp25_ASAP7_75t_R]
set ao_master  [$db findMaster AO21x1_ASAP7_75t_R]

# The rewired nets would keep extracted parasitics that lack their new
# pins, so every net is estimated from here to the new extraction.
estimate_parasitics -placement
global_route -start_incremental

set new_cells {}
dict for {name bits} $registers {
  set flops [lmap bit {0 1 2 3 4 5} {sta::sta_to_db_inst [dict get $bits $bit]}]
  set next  [lmap flop $flops {[$flop findITerm D] getNet}]
  set base  [string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]

  set low_zero [odb::dbNet_create $block ${base}_low_zero]
  set next_low [odb::dbNet_create $block ${base}_next_low]
  set nor [odb::dbInst_create $block $nor_master ${base}_low_nor]
  set ao  [odb::dbInst_create $block $ao_master ${base}_floor_or]
  if {"NULL" in [list $low_zero $next_low $nor $ao]} {
    error "LLR ECO: the names of ${base}'s new cells and nets are taken"
  }

  foreach pin {A B C D} net [lrange $next 1 4] {
    [$nor findITerm $pin] connect $net
  }
  [$nor findITerm Y] connect $low_zero
  [$ao findITerm A1] connect [lindex $next 5]
  [$ao findITerm A2] connect $low_zero
  [$ao findITerm B]  connect [lindex $next 0]
  [$ao findITerm Y]  connect $next_low
  set d_pin [[lindex $flops 0] findITerm D]
  $d_pin disconnect
  $d_pin connect $next_low

  # The NOR4 between the drivers of bits 1 to 4 and the flop of bit 0,
  # the AO21 between the flop and the NOR4 and drivers of bits 0 and 5
  set flop_point [center [lindex $flops 0]]
  set points [lmap net [lrange $next 1 4] {driver_center $net}]
  place_cell $nor {*}[mean_point [concat $points [list $flop_point $flop_point]]]
  set points [list $flop_point $flop_point [center $nor] \
                [driver_center [lindex $next 0]] [driver_center [lindex $next 5]]]
  place_cell $ao {*}[mean_point $points]

  lappend new_cells $nor $ao
}
puts "LLR ECO: [llength $new_cells] cells added, [llength $fill_removed] fill cells taken out"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Every cell but the new ones is locked, and the new ones must stay where
# they were put, because their fill is already out.
set new_names [lmap inst $new_cells {$inst getName}]
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[$inst getName] ni $new_names} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

set placed [lmap inst $new_cells {inst_state $inst}]
detailed_placement

dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $new_cells state $placed {
  if {[inst_state $inst] ne $state} {
    error "LLR ECO: legalization moved [$inst getName] from $state to [inst_state $inst]"
  }
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# New fill takes a prefix of its own, as in the hold and setup ECO, and
# DECAPx2b stays out for the same reason.
filler_placement -prefix LLR_FILL_ {
  DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement

set fill_added {}
foreach inst [$block getInsts] {
  if {[string match LLR_FILL_* [$inst getName]]} {
    lappend fill_added [[$inst getMaster] getName]
  }
}

# ----------------------------------------------------------------------------
# Incremental route
# ----------------------------------------------------------------------------
# Nets whose pins changed, their wires taken off
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    dict set touched $name [llength [$net getITerms]]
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
puts "LLR ECO: [dict size $touched] nets touched, $rewired wires taken off"

# Endpoints behind the rewired nets
set touched_nets [lmap name [dict keys $touched] {sta::db_net_to_sta [$block findNet $name]}]
set touched_ends [get_fanout -from $touched_nets -endpoints_only -flat]
if {![llength $touched_ends]} {
  error "LLR ECO: the rewired nets reach no endpoint"
}
puts "LLR ECO: [llength $touched_ends] endpoints behind them"

global_route -end_incremental -congestion_report_file $out_dir/congestion.rpt

# ----------------------------------------------------------------------------
# Repair of the touched paths
# ----------------------------------------------------------------------------
# Timed from the global routes until the new extraction. The edit only
# lengthens these paths, so hold can only gain, and only setup is
# repaired: the new cells take a faster threshold voltage, which keeps
# their footprint, their place and their guides.
set setup_margin 10.0
set hold_margin  10.0
estimate_parasitics -global_routing

proc touched_slack {delay scene} {
  set worst 1e30
  foreach pin $::touched_ends {
    set worst [expr {min($worst, [pin_slack $pin $delay $scene])}]
  }
  return $worst
}

set swaps {}
puts [format "LLR ECO: touched setup %.1f ps at global route" [touched_slack max slow]]
foreach flavour {L SL} {
  if {[touched_slack max slow] >= $setup_margin} break
  foreach inst $new_cells {
    set master [regsub {_(R|L)$} [[$inst getMaster] getName] _$flavour]
    replace_cell [sta::db_inst_to_sta $inst] $master
    lappend swaps "[$inst getName] $master"
  }
}
puts [format "LLR ECO: touched setup %.1f ps after %d threshold swaps" \
  [touched_slack max slow] [llength $swaps]]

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
read_extraction $out_dir/$top_module.spef

set after [timing_report $out_dir/after.rpt "After the change: router extraction of the edited layout"]

# Added cells and fill
set lines [list [format "%-44s %-24s %10s %10s %s" cell master x_um y_um orient]]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  lappend lines [format "%-44s %-24s %10.3f %10.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double([$block getDefUnits])}] [expr {$y / double([$block getDefUnits])}] [$inst getOrient]]
}
foreach {label masters} [list "fill taken out" $fill_removed "fill put in" $fill_added] {
  set counts [dict create]
  foreach master $masters {
    dict incr counts $master
  }
  lappend lines "" [format "%-44s %6d" $label [llength $masters]]
  foreach master [lsort [dict keys $counts]] {
    lappend lines [format "  %-42s %6d" $master [dict get $counts $master]]
  }
}
set handle [open $out_dir/cells.rpt w]
puts $handle [join $lines "\n"]
close $handle

# Rewired nets, and nets whose wires the router changed on its own
set moved_wires {}
dict for {name state} $wires_before {
  if {![dict exists $touched $name] && [wire_state [$block findNet $name]] ne $state} {
    lappend moved_wires $name
  }
}
set handle [open $out_dir/nets.rpt w]
puts $handle [format "%-48s %6s" "rewired net" pins]
foreach name [lsort [dict keys $touched]] {
  puts $handle [format "%-48s %6d" $name [dict get $touched $name]]
}
puts $handle "\n[format "%-48s %6d" "other nets with new wires" [llength $moved_wires]]"
foreach name [lsort $moved_wires] {
  puts $handle $name
}
close $handle

report_checks -path_delay max -scenes slow -through [get_nets *_next_low] -digits 1 \
  -fields {slew capacitance fanout} > $out_dir/register_paths.rpt

# ----------------------------------------------------------------------------
# Closing checks
# ----------------------------------------------------------------------------
# The touched paths must keep the stage's margins. The whole block may
# lose at most 1 ps of setup at the slow corner and of hold at the fast
# one, and the limits may not gain a violation. No cell of the start other
# than fill may move, change or go.
set failures {}
set touched_setup [touched_slack max slow]
set touched_hold  [touched_slack min fast]
if {$touched_setup < $setup_margin} {
  lappend failures [format "touched setup %.1f ps is under %.1f ps" $touched_setup $setup_margin]
}
if {$touched_hold < $hold_margin} {
  lappend failures [format "touched hold %.1f ps is under %.1f ps" $touched_hold $hold_margin]
}
foreach key {func_setup_slow func_hold_fast shift_hold_fast} {
  if {[dict get $after $key] < [dict get $before $key] - 1.0} {
    lappend failures [format "%s fell from %.1f to %.1f ps" $key [dict get $before $key] [dict get $after $key]]
  }
}
foreach key {max_slew max_capacitance max_fanout} {
  if {[dict get $after $key] > [dict get $before $key]} {
    lappend failures "$key violations rose from [dict get $before $key] to [dict get $after $key]"
  }
}
set moved 0
dict for {name state} $cells_before {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [inst_state $inst] ne $state} {
    incr moved
  }
}
if {$moved} {
  lappend failures "$moved cells of the start moved, changed or went"
}

set lines [list "Symmetric LLR saturation" ""]
lappend lines [format "%-28s %10s %10s" "worst slack, ps" before after]
foreach {label key} {
  "func setup, slow corner"  func_setup_slow
  "func setup, fast corner"  func_setup_fast
  "func hold, slow corner"   func_hold_slow
  "func hold, fast corner"   func_hold_fast
  "shift setup, slow corner" shift_setup_slow
  "shift hold, fast corner"  shift_hold_fast
} {
  lappend lines [format "%-28s %10.1f %10.1f" $label [dict get $before $key] [dict get $after $key]]
}
lappend lines "" \
  [format "%-28s %10d" "cells added" [llength $new_cells]] \
  [format "%-28s %10d" "threshold swaps" [llength $swaps]] \
  [format "%-28s %10d" "fill taken out" [llength $fill_removed]] \
  [format "%-28s %10d" "fill put in" [llength $fill_added]] \
  [format "%-28s %10d" "nets rewired" [dict size $touched]] \
  [format "%-28s %10d" "other nets rerouted" [llength $moved_wires]] \
  [format "%-28s %10d" "start cells moved" $moved] \
  [format "%-28s %10d" "touched endpoints" [llength $touched_ends]] \
  [format "%-28s %10.1f" "touched setup, slow corner" $touched_setup] \
  [format "%-28s %10.1f" "touched hold, fast corner" $touched_hold]
set handle [open $out_dir/summary.rpt w]
puts $handle [join $lines "\n"]
close $handle

if {[llength $failures]} {
  error "LLR ECO: [join $failures {; }]"
}
puts "LLR ECO: margins, slacks, limits and placement met"
