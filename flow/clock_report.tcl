# ----------------------------------------------------------------------------
# clock_report.tcl  -  insertion delay, skew and port register skew
# ----------------------------------------------------------------------------
source flow/settings.tcl

# Stage to report, eco unless CLOCK_STAGE names cts or route. LAYOUT_DIR
# can name another routed database's folder, and CLOCK_REPORT the report.
set stage_name eco
if {[info exists ::env(CLOCK_STAGE)]} {
  set stage_name $::env(CLOCK_STAGE)
}
set stage_dir_path $build_dir/$stage_name
if {[info exists ::env(LAYOUT_DIR)]} { set stage_dir_path $::env(LAYOUT_DIR) }
set database $stage_dir_path/$top_module.odb
set parasitics $stage_dir_path/$top_module.spef
set report_path $stage_dir_path/clock_report.rpt
if {[info exists ::env(CLOCK_REPORT)]} { set report_path $::env(CLOCK_REPORT) }

if {![file readable $database]} {
  error "Clock report: cannot read $database"
}
if {![file readable $func_sdc]} {
  error "Clock report: cannot read $func_sdc"
}

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
# Fast views from build/lib where the clock tree stage wrote a copy
define_corners slow fast
foreach lib $slow_libs {
  set fast [string map {_SS_ _FF_} $lib]
  set copy $build_dir/lib/[file rootname [file tail [string map {.gz ""} $fast]]].lib
  read_liberty -corner slow $lib
  read_liberty -corner fast [expr {[file exists $copy] ? $copy : $fast}]
}
read_db $database

set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
source $rc_tcl
set_wire_rc -clock -layer M5

if {[file readable $parasitics]} {
  read_spef -corner slow $parasitics
  read_spef -corner fast $parasitics
  set parasitics_source "extracted ($parasitics)"
} else {
  estimate_parasitics -placement
  set parasitics_source "estimated from the placement"
}

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------
# The arrival of a register's rising clock edge, midway between its early
# and late arrival, as the sign-off clock check takes it.
set block [ord::get_db_block]

proc edge_arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc is_macro_or_gate {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  expr {[[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

# Registers on paths from inputs or to outputs
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs {}
foreach port [get_ports -filter "direction == input"] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
  dict set port_registers [get_full_name $cell] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {[catch {get_cells -of_objects $pin} cell] || ![llength $cell]} continue
  dict set port_registers [get_full_name $cell] 1
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
# The port register limit is 5 % of the period or 30 ps, whichever is
# larger, at every corner.
set failures 0
set means {}
set lines {}
lappend lines "Clock report of $database"
lappend lines "Parasitics $parasitics_source"
lappend lines ""
lappend lines [format "%-9s %-6s %6s %9s %9s %9s %8s %6s %9s %8s  %s" \
  clock corner sinks min_ps mean_ps max_ps skew_ps ports port_ps limit_ps result]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  set sinks [lsearch -all -inline -not -exact \
    [lmap pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      expr {[is_macro_or_gate $pin] ? "" : $pin}
    }] ""]
  if {![llength $sinks]} {
    error "Clock report: $name reaches no register"
  }
  foreach corner {slow fast} {
    set arrivals {}
    foreach pin $sinks {
      set time [edge_arrival $pin $corner $name]
      if {$time ne ""} {
        dict set arrivals [get_full_name $pin] $time
      }
    }
    set values [dict values $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means $name $corner $mean
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]

    set worst 0.0
    set worst_pin ""
    set count 0
    dict for {pin time} $arrivals {
      if {![dict exists $port_registers [file dirname $pin]]} continue
      incr count
      set offset [expr {abs($time - $mean)}]
      if {$offset > $worst} {
        set worst $offset
        set worst_pin $pin
      }
    }
    set result [expr {$worst <= $limit ? "pass" : "FAIL $worst_pin"}]
    if {$worst > $limit} {
      incr failures
    }
    lappend lines [format "%-9s %-6s %6d %9.1f %9.1f %9.1f %8.1f %6d %9.1f %8.1f  %s" \
      $name $corner [llength $values] $low $mean $high [expr {$high - $low}] $count $worst $limit $result]
  }
}

# Macros against the registers that feed them
# The lead is the mean arrival at the registers that feed a macro's inputs
# less the arrival at its clock pin, as the clock tree stage sizes it.
proc feeding_clock_pins {inst} {
  set inputs [lsearch -all -inline -not -exact \
    [lmap pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
      expr {[llength [get_property $pin clocks]] ? "" : $pin}
    }] ""]
  set clock_pins {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[catch {get_cells -of_objects $start} cell] || ![llength $cell]} continue
    set register [$::block findInst [get_full_name $cell]]
    if {$register ne "NULL" && [$register findITerm CLK] ne "NULL"} {
      lappend clock_pins [get_pins [$register getName]/CLK]
    }
  }
  lsort -unique $clock_pins
}

# The lead must lie within 40 to 80 ps at SS, the tree's 60 ps target
# with the estimates' tolerance, and be at least 20 ps at FF for hold.
set lead_limits {slow {40.0 80.0} fast {20.0 1000.0}}

lappend lines ""
lappend lines [format "%-48s %-6s %9s %11s %10s %8s %8s %8s  %s" \
  macro corner registers register_ps arrival_ps lead_ps low_ps high_ps result]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set registers [feeding_clock_pins $inst]
  if {![llength $registers]} {
    error "Clock report: no register feeds [$inst getName]"
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} continue
    set clock [get_name [lindex $clocks 0]]
    foreach corner {slow fast} {
      set time [edge_arrival $pin $corner $clock]
      set register_times [lsearch -all -inline -not -exact \
        [lmap register $registers { edge_arrival $register $corner $clock }] ""]
      if {$time eq "" || ![llength $register_times]} {
        error "Clock report: no clock arrival at [$inst getName] or its registers ($corner)"
      }
      set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
      set lead [expr {$register_mean - $time}]
      lassign [dict get $lead_limits $corner] low high
      set result pass
      if {$lead < $low || $lead > $high} {
        set result FAIL
        incr failures
      }
      lappend lines [format "%-48s %-6s %9d %11.1f %10.1f %8.1f %8.1f %8.1f  %s" [$inst getName] $corner \
        [llength $register_times] $register_mean $time $lead $low $high $result]
    }
  }
}

set handle [open $report_path w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]

if {$failures} {
  error "Clock report: $failures port register skews or macro leads miss their limits"
}
