# ----------------------------------------------------------------------------
# handoff_report.tcl  -  clock insertion and port timing for the top
# ----------------------------------------------------------------------------
# HANDOFF_CORNER names the corner (ss or ff). The report is written to
# build/eco/handoff_<corner>.rpt.
source flow/settings.tcl
set corner      $::env(HANDOFF_CORNER)
set out_dir     $build_dir/eco
set database    $out_dir/$top_module.odb
set parasitics  $out_dir/$top_module.spef
set report_path $out_dir/handoff_$corner.rpt

foreach input [list $database $parasitics $func_sdc] {
  if {![file readable $input]} {
    error "Hand-off report: cannot read $input"
  }
}

# ----------------------------------------------------------------------------
# Libraries, design and parasitics
# ----------------------------------------------------------------------------
# One corner a session, as for the timing views. The macro's typical view
# serves every corner.
set corner_tag [string toupper $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
read_db $database
read_spef $parasitics

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every port budget is set to 0 against the clock at its port, so that each
# slack reads as the time that the top must allow. The drivers are left
# out, as in the timing views, and the clock uncertainty is the top's own.
set text [regsub -all -line {^set_driving_cell .*\n} [file_text $func_sdc] ""]
set text [regsub -all {\{\*\}\$core(\s+-m(?:ax|in))?\s+\d+} $text {-clock clk\1 0}]
set text [regsub -all {\{\*\}\$ring(\s+-m(?:ax|in))?\s+\d+} $text {-clock ring_clk\1 0}]
if {[string first "\{*\}\$" $text] >= 0} {
  error "Hand-off report: a port budget of $func_sdc is not of the form that is set to 0"
}
set report_sdc $out_dir/handoff_$corner.sdc
set handle [open $report_sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_sdc $report_sdc
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------
# Early and late arrival of the rising edge at each clock pin, from the
# edge at the clock port, with the constraints' derates.
proc edge_times {pin clock} {
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list $early $late]
  }
  return {}
}

proc sink_kind {pin} {
  set inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
  set master [$inst getMaster]
  if {[$master isBlock]} { return macro }
  if {[$master findMTerm GCLK] ne "NULL"} { return gate }
  return register
}

set lines {}
lappend lines "Hand-off report of $database, corner $corner_tag"
lappend lines "Port budgets 0 against the clock at its port, no uncertainty, no drivers"
lappend lines ""
lappend lines [format "%-9s %-9s %6s %9s %9s %9s" clock sinks count min_ps mean_ps max_ps]

foreach clock [all_clocks] {
  set name [get_name $clock]
  set times {register {} macro {}}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set kind [sink_kind $pin]
    if {$kind eq "gate"} continue
    set edge [edge_times $pin $name]
    if {![llength $edge]} continue
    dict lappend times $kind $edge
  }
  dict for {kind edges} $times {
    if {![llength $edges]} continue
    set early [lmap edge $edges { lindex $edge 0 }]
    set late  [lmap edge $edges { lindex $edge 1 }]
    set middle [lmap edge $edges { expr {([lindex $edge 0] + [lindex $edge 1]) / 2.0} }]
    lappend lines [format "%-9s %-9s %6d %9.1f %9.1f %9.1f" $name $kind [llength $edges] \
      [tcl::mathfunc::min {*}$early] [expr {[tcl::mathop::+ {*}$middle] / [llength $middle]}] \
      [tcl::mathfunc::max {*}$late]]
  }
}

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------
# An input's setup is the period less its worst setup slack, and its hold
# the negative of its worst hold slack. An output's clock-to-out is the
# period less its worst setup slack (max) and its worst hold slack (min).
proc worst_slack {ports clock delay} {
  if {[get_property [lindex $ports 0] direction] eq "input"} {
    set ends [list -from $ports -to [get_clocks $clock]]
  } else {
    set ends [list -from [get_clocks $clock] -to $ports]
  }
  set worst ""
  foreach path [find_timing_paths {*}$ends -path_delay $delay \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

set groups {
  fft_inputs     clk      {fft_valid fft_data* fft_first fft_slot*}
  fft_ready      clk      {fft_ready}
  cand_inputs    clk      {cand_valid cand_data* cand_last}
  cand_ready     clk      {cand_ready}
  llr_inputs     clk      {llr_req_valid llr_req_addr* llr_release}
  llr_req_ready  clk      {llr_req_ready}
  llr_response   clk      {llr_rsp_valid llr_rsp_data*}
  llr_events     clk      {llr_evt_*}
  ring_inputs    ring_clk {ring_in_valid ring_in_data*}
  ring_outputs   ring_clk {ring_out_valid ring_out_data*}
  scan_in_clk    clk      {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
  scan_out_clk   clk      {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
  scan_in_ring   ring_clk {scan_in[7]}
  scan_out_ring  ring_clk {scan_out[7]}
}
set scan_groups {scan_in_clk scan_out_clk scan_in_ring scan_out_ring}

proc group_rows {groups mode} {
  set rows {}
  foreach {group clock patterns} $groups {
    set ports [get_ports $patterns]
    set period [get_property [get_clocks $clock] period]
    set late  [worst_slack $ports $clock max]
    set early [worst_slack $ports $clock min]
    if {$late eq "" || $early eq ""} {
      error "Hand-off report: no timed path at $group ($mode)"
    }
    if {[get_property [lindex $ports 0] direction] eq "input"} {
      lappend rows [format "%-14s %-6s %-9s %-4s %5d %10.1f %10.1f" $group $mode $clock in \
        [llength $ports] [expr {$period - $late}] [expr {-$early}]]
    } else {
      lappend rows [format "%-14s %-6s %-9s %-4s %5d %10.1f %10.1f" $group $mode $clock out \
        [llength $ports] [expr {$period - $late}] $early]
    }
  }
  return $rows
}

lappend lines ""
lappend lines "in: setup_ps and hold_ps required at the port; out: clock-to-out max and min"
lappend lines [format "%-14s %-6s %-9s %-4s %5s %10s %10s" group mode clock dir ports setup/max hold/min]
set_case_analysis 0 [get_ports scan_en]
lappend lines {*}[group_rows $groups func]

set shift_groups {}
foreach {group clock patterns} $groups {
  if {$group in $scan_groups} {
    lappend shift_groups $group $clock $patterns
  }
}
set_case_analysis 1 [get_ports scan_en]
lappend lines {*}[group_rows $shift_groups shift]

# The enable is static in both modes and has no budget in the constraints.
# It is timed here against clk with the case analysis taken off.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0 [get_ports scan_en]
lappend lines {*}[group_rows {scan_en clk {scan_en}} free]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset is bounded to one period of its clock into its synchronizer.
lappend lines ""
lappend lines [format "%-14s %10s %10s %10s" reset bound_ps slack_ps path_ps]
foreach {port clock} {rst_n clk ring_rst_n ring_clk} {
  set bound [get_property [get_clocks $clock] period]
  set slack [worst_slack [get_ports $port] $clock max]
  lappend lines [format "%-14s %10.0f %10.1f %10.1f" $port $bound $slack [expr {$bound - $slack}]]
}

set handle [open $report_path w]
puts $handle [join $lines "\n"]
close $handle
puts [join $lines "\n"]
