# ----------------------------------------------------------------------------
# port_slack.tcl  -  setup slack of every port, against a base
# ----------------------------------------------------------------------------
source flow/settings.tcl
set database $::env(PORT_DATABASE)
set out_file $::env(PORT_OUT)

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
read_spef [file rootname $database].spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The committed constraints count the port delays from the register whose
# clock arrival lies nearest the mean. New coupling on the clock wires can
# move that choice and shift every port of a clock by the change in the
# pessimism removed, so the base writes its constraints with the registers
# resolved (PORT_SDC_OUT), and the run against it reads them (PORT_SDC).
set ::clock_tree_built 1
if {[info exists ::env(PORT_SDC)]} {
  read_sdc $::env(PORT_SDC)
} else {
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "Port slack: clock [get_name $clock] is not propagated"
  }
}
if {[info exists ::env(PORT_SDC_OUT)]} {
  write_sdc $::env(PORT_SDC_OUT)
}
set_case_analysis 0 [get_ports scan_en]

# Worst setup slack at SS through each signal port
set clock_ports [get_ports {clk ring_clk}]
set slacks [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
  if {$port in $clock_ports} continue
  set name [get_name $port]
  set from_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst ""
  foreach path [find_timing_paths $from_to $port -path_delay max -group_path_count 1] {
    set worst [get_property $path slack]
  }
  if {$worst ne ""} {
    dict set slacks $name $worst
  }
}
set handle [open $out_file w]
dict for {name slack} $slacks {
  puts $handle [format "%-24s %10.1f" $name $slack]
}
close $handle
puts "Port slack: [dict size $slacks] timed ports written to $out_file"

# ----------------------------------------------------------------------------
# Against the base
# ----------------------------------------------------------------------------
# A change may take a port's slack down by at most the limit, or by a tenth
# of the base's slack where that is more, because the base's timing views,
# which chip integration reads, do not show the loss.
if {[info exists ::env(PORT_BASE)]} {
  set limit $::env(PORT_LIMIT_PS)
  set lost {}
  set changed 0
  foreach line [split [string trim [file_text $::env(PORT_BASE)]] "\n"] {
    lassign $line name before
    if {![dict exists $slacks $name]} {
      lappend lost "$name no longer timed"
      continue
    }
    set after [dict get $slacks $name]
    if {abs($after - $before) >= 1.0} {
      incr changed
      puts [format "Port slack: %-24s %10.1f %10.1f ps" $name $before $after]
    }
    if {$before - $after > max($limit, 0.1 * $before)} {
      lappend lost [format "%s %.1f ps, from %.1f to %.1f" $name [expr {$before - $after}] $before $after]
    }
  }
  if {[llength $lost]} {
    error "Port slack: [llength $lost] ports lost more than $limit ps and a tenth of their slack: [join $lost {; }]"
  }
  puts "Port slack: $changed ports changed, none lost more than $limit ps or a tenth of its slack"
}
