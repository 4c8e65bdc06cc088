# ----------------------------------------------------------------------------
# views_sdc.tcl  -  hand-off constraints and their comparison
# ----------------------------------------------------------------------------
# SDC_RUN names the mode and the corner (func_ss), and SDC_SOURCE the
# constraints to time: original, the committed file, or view, the written one.
# LAYOUT_DIR and VIEW_WORK can replace the routed database's folder and the
# work folder.
source flow/settings.tcl
set out_dir $build_dir/view_work
if {[info exists ::env(VIEW_WORK)]} { set out_dir $::env(VIEW_WORK) }
file mkdir $out_dir
set run     $::env(SDC_RUN)
set source  $::env(SDC_SOURCE)
lassign [split $run _] mode corner
set view_sdc $out_dir/${top_module}_$mode.sdc

# The hand-off SDC is written at this corner, where the written file must time
# as the committed one, to within the tolerance in ps
set write_corner ss
set tolerance    0.5

# ----------------------------------------------------------------------------
# Design and parasitics
# ----------------------------------------------------------------------------
# One corner a session, as in sign-off's session of a mode and corner. The
# extraction is read ahead of the constraints, whose port delays take their
# reference register from the clock arrivals timed while they are read.
set corner_tag [string toupper $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}
set layout_dir $build_dir/eco
if {[info exists ::env(LAYOUT_DIR)]} { set layout_dir $::env(LAYOUT_DIR) }
read_db $layout_dir/$top_module.odb
read_spef $layout_dir/$top_module.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
if {$source eq "original"} {
  read_sdc [set ${mode}_sdc]
  set_propagated_clock [all_clocks]
} else {
  read_sdc $view_sdc
}
foreach clock [all_clocks] {
  if {![$clock is_propagated]} {
    error "SDC $run ($source): clock [get_name $clock] is not propagated"
  }
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------
# The worst setup and hold slack of the mode, and of the paths through each
# port, in ps; none where no path is timed.
set slacks [dict create]
dict set slacks "worst max" [format %.3f [worst_slack -max]]
dict set slacks "worst min" [format %.3f [worst_slack -min]]
foreach port [get_ports *] {
  foreach side {max min} {
    set ends [find_timing_paths -path_delay $side -through $port -sort_by_slack]
    set slack none
    if {[llength $ends]} {
      set slack [format %.3f [get_property [lindex $ends 0] slack]]
    }
    dict set slacks "[get_full_name $port] $side" $slack
  }
}

# The slack file is the make target, so it is written last, once the run
# has passed.
proc write_slacks {path slacks} {
  set handle [open $path w]
  dict for {key slack} $slacks {
    puts $handle "$key $slack"
  }
  close $handle
}

if {$source eq "original"} {

  # --------------------------------------------------------------------------
  # Hand-off SDC
  # --------------------------------------------------------------------------
  # The loaded constraints are written out, so the clock helper that the
  # committed file sources is resolved into reference pins.
  if {$corner eq $write_corner} {
    set raw_sdc $out_dir/${top_module}_${mode}_raw.sdc
    write_sdc $raw_sdc
    set header [list \
      "# $top_module, $mode mode: the committed constraints as read on the routed" \
      "# block after the clock tree, written out by the timer with clocks" \
      "# propagated. Port delays count from the clock arrival at the register" \
      "# named by -reference_pin, which the committed constraints choose nearest" \
      "# the mean arrival at the [string toupper $write_corner] corner." \
      "#"]
    set handle [open $view_sdc w]
    puts $handle [join $header "\n"]
    puts -nonewline $handle [file_text $raw_sdc]
    close $handle
    puts "SDC $mode: [llength [split [string trim [file_text $view_sdc]] \n]] lines written"
  }
  write_slacks $out_dir/${run}_original.slack $slacks

} else {

  # --------------------------------------------------------------------------
  # Comparison
  # --------------------------------------------------------------------------
  # At other corners the committed constraints choose their reference
  # register anew, and the clock path that it shares with each port register
  # changes the pessimism removed. Their differences are reported, not
  # judged.
  set original [dict create]
  foreach line [split [string trim [file_text $out_dir/${run}_original.slack]] "\n"] {
    if {![regexp {^(.+) (\S+)$} $line -> key slack]} {
      error "SDC $run: unreadable line in ${run}_original.slack: $line"
    }
    dict set original $key $slack
  }
  set lines [list "SDC of the $mode mode at the $corner_tag corner, committed against written" "" \
    [format "%-32s %12s %12s %10s" figure committed written difference]]
  set failures {}
  set largest 0.0
  foreach key [lsort -unique [concat [dict keys $original] [dict keys $slacks]]] {
    set before [expr {[dict exists $original $key] ? [dict get $original $key] : "missing"}]
    set after  [expr {[dict exists $slacks $key] ? [dict get $slacks $key] : "missing"}]
    set difference -
    if {[string is double -strict $before] && [string is double -strict $after]} {
      set difference [format %.3f [expr {$after - $before}]]
      set largest [expr {max($largest, abs($difference))}]
      if {abs($difference) > $tolerance} {
        lappend failures "$key $before -> $after"
      }
    } elseif {$before ne $after} {
      lappend failures "$key $before -> $after"
    }
    if {[string match "worst *" $key] || $before ne $after} {
      lappend lines [format "%-32s %12s %12s %10s" $key $before $after $difference]
    }
  }
  lappend lines "" [format "%d figures, largest difference %.3f ps, %d over %.1f ps" \
    [dict size $slacks] $largest [llength $failures] $tolerance]
  set handle [open $out_dir/${run}_compare.rpt w]
  puts $handle [join $lines "\n"]
  close $handle
  puts [lindex $lines end]

  if {$corner eq $write_corner && [llength $failures]} {
    error "SDC $run: the written constraints time differently: [join [lrange $failures 0 4] {; }]"
  }
  write_slacks $out_dir/${run}_view.slack $slacks
}
