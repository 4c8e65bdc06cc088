# ----------------------------------------------------------------------------
# cts.tcl  -  clock trees, macro clock lead and repair
# ----------------------------------------------------------------------------
source flow/settings.tcl
set out_dir [stage_dir cts]

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------
# Fast views take the slow ones' file names with FF for SS. Two of them are
# written as copies under build/lib, which the later stages read too.
set fast_lib_dir $build_dir/lib
file mkdir $fast_lib_dir

proc read_text {path} {
  set handle [open $path rb]
  set data [read $handle]
  close $handle
  if {[string match *.gz $path]} {
    set data [zlib gunzip $data]
  }
  return $data
}

# {first last} of a cell's group in a library's text
proc cell_span {text cell} {
  set start [string first "\n  cell ($cell)" $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end [string length $text]
  }
  list $start [expr {$end - 1}]
}

# The cell's group with every timing group that has no condition left out
proc without_unconditional_arcs {body} {
  set kept ""
  set at 0
  while {[regexp -indices -start $at {timing \(\) \{} $body found]} {
    set depth 1
    for {set close [expr {[lindex $found 1] + 1}]} {$depth > 0} {incr close} {
      switch -- [string index $body $close] {
        "\{" { incr depth }
        "\}" { incr depth -1 }
      }
    }
    set group [string range $body [lindex $found 0] [expr {$close - 1}]]
    append kept [string range $body $at [expr {[lindex $found 0] - 1}]]
    if {[string first "when :" $group] >= 0} {
      append kept $group
    }
    set at $close
  }
  append kept [string range $body $at end]
}

proc matched_fast_view {slow_path fast_path} {
  set slow [read_text $slow_path]
  set fast [read_text $fast_path]
  foreach {match cell} [regexp -all -inline {\n  cell \(([^)]+)\)} $fast] {
    set slow_span [cell_span $slow $cell]
    if {![llength $slow_span]} continue
    set slow_body [string range $slow {*}$slow_span]
    lassign [cell_span $fast $cell] first last
    set fast_body [string range $fast $first $last]
    set trimmed [without_unconditional_arcs $fast_body]
    if {$trimmed ne $fast_body && [without_unconditional_arcs $slow_body] eq $slow_body} {
      set fast [string replace $fast $first $last $trimmed]
    }
  }
  return $fast
}

# The macro has one view, and a second read of one library name is refused,
# so its copy gets a name of its own. The kit's fast SIMPLE RVT file is a
# link to a later release, which gives some gates unconditional arcs that
# the slow view lacks. The timer would drop them with a warning, so the copy
# leaves them out, and the conditional arcs still time these gates fully.
set fast_libs {}
foreach lib $slow_libs {
  set fast [string map {_SS_ _FF_} $lib]
  set copy $fast_lib_dir/[file rootname [file tail [string map {.gz ""} $fast]]].lib
  if {$fast eq $lib} {
    set text [read_text $lib]
    regsub {library\s*\(\s*([^)\s]+)\s*\)} $text {library(\1_fast)} text
  } elseif {[file type $fast] eq "link"} {
    set text [matched_fast_view $lib $fast]
  } else {
    lappend fast_libs $fast
    continue
  }
  set handle [open $copy w]
  puts -nonewline $handle $text
  close $handle
  lappend fast_libs $copy
}

define_corners slow fast
foreach lib $slow_libs fast $fast_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast $fast
}

read_db $build_dir/stitch/$top_module.odb
read_sdc $func_sdc
source $rc_tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# Clock trunks are routed on M5 and M6, and estimated on M5, whose
# resistance is under half of what the platform gives clock wires.
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock M5-M6
set_wire_rc -clock -layer M5

# Estimates follow the extraction rules, through the router's hook, which
# come closer to the routed wires than the wire values do.
source $::env(ESTIMATE_HOOK)

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# ----------------------------------------------------------------------------
# Macro clock pins off the clock net
# ----------------------------------------------------------------------------
# The tree builder would put the SRAMs on a branch of their own, clocked far
# from their registers. They are hung on the register tree afterwards.
set macro_clock_pins {}
foreach clock {clk ring_clk} {
  foreach iterm [[[$block findBTerm $clock] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_clock_pins [list $iterm $clock]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $macro_clock_pins] macro clock pins held back"

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------
# The root buffer, buffer list, skew target and clustering are settings
clock_tree_synthesis \
  -root_buf                     $cts_root_buffer \
  -buf_list                     $cts_buffers \
  -max_skew                     $cts_max_skew \
  -sink_clustering_size         $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter

hold_spare_flops
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Macro clock lead
# ----------------------------------------------------------------------------
# Each macro is clocked about 60 ps ahead of the mean arrival at the
# registers that feed it, at SS, with arrivals taken as the clock report
# takes them. Its clock pin lies at the die's edge, up to 250 um
# from the clock port, so each macro gets a branch of its own from the root
# buffer, with repeaters about every 100 um and a driver beside the pin.
# The first repeater and the delay buffers of each branch stand 15 um from
# the root towards its macro, because all of them beside the root drew
# enough current in one row to drop its ground by 3 %.
set macro_clock_lead     60.0
set macro_delay_offset   15.0
set macro_repeater_pitch 100.0
set macro_max_stages     12
set macro_wire_driver    BUFx12_ASAP7_75t_L
set macro_delay_buffer   BUFx2_ASAP7_75t_R
set macro_faster_delays  {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set register_delay_cell  BUFx12_ASAP7_75t_L

# The arrival of a pin's rising clock edge at SS, midway between its early
# and late arrival, as the clock report takes it. The late arrival alone
# makes the lead 6 to 8 ps longer, because the registers' paths are longer
# than the branches.
proc edge_arrival {pin_name clock} {
  with_output_to_variable text [list report_arrival -scene slow -digits 4 [get_pins $pin_name]]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "Clock tree: no rising arrival of $clock at $pin_name"
  }
  expr {($early + $late) / 2.0}
}

proc has_clock_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return 1
    }
  }
  return 0
}

proc um {dbu_value} {
  expr {$dbu_value / double([$::block getDefUnits])}
}

proc inst_center_um {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Root buffer, the clock port's only load once the tree is built
proc root_buffer {clock} {
  set loads {}
  foreach iterm [[[$::block findBTerm $clock] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || [has_clock_pin [lindex $loads 0]]} {
    error "Clock tree: $clock drives [llength $loads] cells, not one root buffer"
  }
  lindex $loads 0
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc feeding_registers {macro clock_pin} {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
    if {[get_full_name $pin] ne $clock_pin} {
      lappend inputs $pin
    }
  }
  set clock_pins {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $start} cell] || ![llength $cell]} continue
    set inst [$::block findInst [get_full_name $cell]]
    if {$inst ne "NULL" && [has_clock_pin $inst]} {
      lappend clock_pins "[$inst getName]/CLK"
    }
  }
  lsort -unique $clock_pins
}

proc mean_arrival {pins clock} {
  expr {[tcl::mathop::+ {*}[lmap pin $pins { edge_arrival $pin $clock }]] / [llength $pins]}
}

proc macro_arrival {macro} {
  edge_arrival [dict get $macro pin] [dict get $macro clock]
}

# The arrival at which a macro leads its registers by the target
proc macro_target {macro} {
  expr {[mean_arrival [dict get $macro registers] [dict get $macro clock]] - $::macro_clock_lead}
}

# Lead still missing at the macro that is furthest from its target
proc lead_shortfall {macros} {
  set worst -1e9
  foreach macro $macros {
    set worst [expr {max($worst, [macro_arrival $macro] - [macro_target $macro])}]
  }
  return $worst
}

# Branches from the root
set macros {}
set register_side {}
foreach entry $macro_clock_pins {
  lassign $entry iterm clock
  set macro [$iterm getInst]
  set pin   "[$macro getName]/[[$iterm getMTerm] getName]"
  regsub -all {[^A-Za-z0-9_]+} [$macro getName] _ name
  set root  [root_buffer $clock]
  set root_net [[output_of $root] getNet]
  if {![dict exists $register_side $clock]} {
    dict set register_side $clock [lmap load [$root_net getITerms] {
      if {![$load isInputSignal]} continue
      get_full_name [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
    }]
  }

  set registers [feeding_registers $macro $pin]
  if {![llength $registers]} {
    error "Clock tree: no register feeds [$macro getName]"
  }
  $iterm connect $root_net

  lassign [$iterm getAvgXY] found pin_x pin_y
  set pin_um  [list [um $pin_x] [um $pin_y]]
  set root_um [inst_center_um $root]
  set length [expr {abs([lindex $root_um 0] - [lindex $pin_um 0]) + abs([lindex $root_um 1] - [lindex $pin_um 1])}]
  set segments [expr {max(1, int(ceil($length / $macro_repeater_pitch)))}]

  set offset [expr {min(0.5, $macro_delay_offset / max($length, 1.0))}]
  set load [get_pins $pin]
  for {set step $segments} {$step >= 0} {incr step -1} {
    set share [expr {max($offset, double($step) / $segments)}]
    set location [list \
      [expr {[lindex $root_um 0] + $share * ([lindex $pin_um 0] - [lindex $root_um 0])}] \
      [expr {[lindex $root_um 1] + $share * ([lindex $pin_um 1] - [lindex $root_um 1])}]]
    set head [insert_buffer -buffer_cell $macro_wire_driver -load_pins $load \
      -location $location -buffer_name "${name}_clock" -net_name "${name}_clock"]
    set load [get_pins -of_objects $head -filter "direction == input"]
  }
  set delay_um [list \
    [expr {[lindex $root_um 0] + $offset * ([lindex $pin_um 0] - [lindex $root_um 0])}] \
    [expr {[lindex $root_um 1] + $offset * ([lindex $pin_um 1] - [lindex $root_um 1])}]]
  lappend macros [dict create name [$macro getName] label $name pin $pin clock $clock registers $registers head $head \
    location $delay_um stages [expr {$segments + 1}]]
}

# The branches are sized on global routes, timed from the extraction rules.
# Placement estimates put the registers' clock 13 to 15 ps later than
# routing does, through the register trees' long trunk nets, and the
# macros' two-pin branches within 5 ps of routed, so that they overstate
# the lead by up to 14 ps. Global routes give it within a few ps of the
# routed lead. Repeaters that landed on a
# macro move out first.
detailed_placement
global_route
estimate_parasitics -global_routing

# Register side later where a macro cannot lead
set register_stages 0
while {[llength $macros] && [lead_shortfall $macros] > 0 && $register_stages < $macro_max_stages} {
  global_route -start_incremental
  dict for {clock loads} $register_side {
    set root [root_buffer $clock]
    set buffer [insert_buffer -buffer_cell $register_delay_cell -load_pins [get_pins $loads] \
      -location [inst_center_um $root] -buffer_name "${clock}_register_delay" -net_name "${clock}_register_delay"]
    dict set register_side $clock [get_full_name [get_pins -of_objects $buffer -filter "direction == input"]]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  incr register_stages
}
puts "Clock tree: $register_stages delay buffers below the root on the register side"

# Each macro's branch up to its target, a delay buffer a round on every
# branch that still leads by more than half its last buffer's delay
foreach macro $macros {
  set label [dict get $macro label]
  set branch_head($label)   [dict get $macro head]
  set branch_stages($label) [dict get $macro stages]
  set branch_base($label)   $branch_stages($label)
  set branch_step($label)   20.0
}
set growing $macros
while {[llength $growing]} {
  set grown {}
  global_route -start_incremental
  foreach macro $growing {
    set label [dict get $macro label]
    set arrival [macro_arrival $macro]
    if {[macro_target $macro] - $arrival > $branch_step($label) / 2 && $branch_stages($label) < $macro_max_stages} {
      set input [get_pins -of_objects $branch_head($label) -filter "direction == input"]
      set branch_head($label) [insert_buffer -buffer_cell $macro_delay_buffer -load_pins $input \
        -location [dict get $macro location] -buffer_name "${label}_clock_delay" -net_name "${label}_clock_delay"]
      set branch_before($label) $arrival
      incr branch_stages($label)
      lappend grown $macro
    }
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  foreach macro $grown {
    set label [dict get $macro label]
    set branch_step($label) [expr {[macro_arrival $macro] - $branch_before($label)}]
  }
  set growing $grown
}

# A late last delay buffer goes to a faster threshold voltage, and back
# where that takes the macro further from its target
foreach faster $macro_faster_delays {
  set tried {}
  global_route -start_incremental
  foreach macro $macros {
    set label [dict get $macro label]
    if {$branch_stages($label) == $branch_base($label) || [info exists branch_settled($label)]} continue
    set miss [expr {[macro_arrival $macro] - [macro_target $macro]}]
    if {$miss <= $branch_step($label) / 4} {
      set branch_settled($label) 1
      continue
    }
    set branch_kept($label) [get_property $branch_head($label) ref_name]
    set branch_missed($label) $miss
    replace_cell [get_full_name $branch_head($label)] $faster
    lappend tried $macro
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  set worse {}
  foreach macro $tried {
    set label [dict get $macro label]
    if {abs([macro_arrival $macro] - [macro_target $macro]) > abs($branch_missed($label))} {
      lappend worse $macro
    }
  }
  if {[llength $worse]} {
    global_route -start_incremental
    foreach macro $worse {
      set label [dict get $macro label]
      replace_cell [get_full_name $branch_head($label)] $branch_kept($label)
      set branch_settled($label) 1
    }
    global_route -end_incremental
    estimate_parasitics -global_routing
  }
}

# Macro lead report, at SS on the global routes
set lead_file [open $out_dir/macro_lead.rpt w]
puts $lead_file "Macro clock lead at SS on global routes, arrivals midway between early and late"
puts $lead_file [format "%-48s %9s %12s %12s %8s %7s" macro registers register_ps macro_ps lead_ps buffers]
foreach macro $macros {
  set mean [mean_arrival [dict get $macro registers] [dict get $macro clock]]
  set arrival [macro_arrival $macro]
  puts $lead_file [format "%-48s %9d %12.1f %12.1f %8.1f %7d" [dict get $macro name] \
    [llength [dict get $macro registers]] $mean $arrival [expr {$mean - $arrival}] $branch_stages([dict get $macro label])]
}
close $lead_file
puts [read [open $out_dir/macro_lead.rpt]]

detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The constraints hold scan_en at 0. It is left free during repair, so
# that the scan shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
vt_rule_restrict
repair_design
repair_timing -setup
apply_vt_rule cts
repair_timing -hold -hold_margin 5.0
vt_rule_release
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports and results
# ----------------------------------------------------------------------------
# Reports are of the functional mode, with the enable held again
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement

report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} \
  -digits 1 > $out_dir/setup_paths.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $out_dir/hold_paths_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 5 -digits 1 > $out_dir/hold_paths_slow.rpt
report_clock_skew -digits 1 > $out_dir/clock_skew.rpt
report_worst_slack -max -digits 1 >  $out_dir/summary.rpt
report_tns         -max -digits 1 >> $out_dir/summary.rpt
report_worst_slack -min -digits 1 >> $out_dir/summary.rpt
report_tns         -min -digits 1 >> $out_dir/summary.rpt
report_design_area                >> $out_dir/summary.rpt
puts [read [open $out_dir/summary.rpt]]

set handle [open $out_dir/vt_mix.rpt w]
puts $handle [join [vt_mix_lines "Vt mix after the clock tree and its repair"] "\n"]
close $handle

write_db  $out_dir/$top_module.odb
write_def $out_dir/$top_module.def
