# ----------------------------------------------------------------------------
# vt_rule.tcl  -  the written rule that places LVT and SLVT cells
# ----------------------------------------------------------------------------
# Where vt_rule_margin is set, the Vt of every logic cell comes from this
# rule alone. Repair is held to RVT, and the clock tree, the clock gates and
# the hold cells keep the Vt they were given.

proc vt_rule_active {} {
  expr {[llength $::vt_rule_margin] > 0}
}

# Cells that repair may not use while the rule is active
proc vt_rule_fast_cells {} {
  get_lib_cells [list */*_ASAP7_75t_L */*_ASAP7_75t_SL]
}

proc vt_rule_restrict {} {
  if {[vt_rule_active]} {
    set_dont_use [vt_rule_fast_cells]
  }
}

proc vt_rule_release {} {
  if {[vt_rule_active]} {
    unset_dont_use [vt_rule_fast_cells]
  }
}

proc vt_suffix {master_name} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master_name -> suffix]} {
    return $suffix
  }
  return ""
}

proc vt_rule_kept {name} {
  foreach pattern $::vt_rule_keep {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The cells the rule may swap: standard logic cells and registers, not the
# clock tree, clock gates, hold delay cells, taps, fill or decap. Returns
# a list of timer cells, each with its output pins.
proc vt_rule_candidates {} {
  set candidates {}
  foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    if {[vt_suffix $name] eq "" || [regexp {^(TAPCELL|FILLER|DECAP|ICG|HB)} $name]} continue
    if {[vt_rule_kept [get_full_name $cell]]} continue
    set inst [sta::sta_to_db_inst $cell]
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && [$net getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} continue
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] == 0} continue
    lappend candidates [list $cell $outputs]
  }
  return $candidates
}

# Worst setup slack, in ps, of the paths through a cell's outputs
proc vt_cell_slack {outputs} {
  set worst 1e30
  foreach pin $outputs {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc vt_swap {cell to} {
  set name [get_property $cell ref_name]
  regsub {_ASAP7_75t_(R|L|SL)$} $name "_ASAP7_75t_$to" twin
  if {[llength [get_lib_cells -quiet */$twin]] == 0} {
    return 0
  }
  replace_cell $cell $twin
  return 1
}

# Every cell that the rule may swap goes to RVT, whatever Vt synthesis chose
proc vt_rule_reset {} {
  if {![vt_rule_active]} {
    return
  }
  set swapped 0
  foreach candidate [vt_rule_candidates] {
    set cell [lindex $candidate 0]
    if {[vt_suffix [get_property $cell ref_name]] ne "R"} {
      incr swapped [vt_swap $cell R]
    }
  }
  puts "Vt rule: $swapped cells set to RVT"
}

# Returns a dict of the swaps made: R_L, L_SL, SL_L and L_R
proc apply_vt_rule {stage} {
  set counts [dict create R_L 0 L_SL 0 SL_L 0 L_R 0]
  if {![vt_rule_active]} {
    return $counts
  }
  set margin [dict get $::vt_rule_margin $stage]

  # The later stages leave scan_en free for hold repair, which leaves the
  # clock gates' registers untimed, so the rule times the functional mode.
  set_case_analysis 0 [get_ports scan_en]

  # The stage holds the faster cells back from repair, and the swaps here
  # are the one place that puts them in.
  unset_dont_use [vt_rule_fast_cells]
  set candidates [vt_rule_candidates]

  foreach {from to key} {R L R_L L SL L_SL} {
    for {set round 0} {$round < $::vt_rule_rounds} {incr round} {
      if {[sta::worst_slack -max] >= $margin} break
      set chosen {}
      foreach candidate $candidates {
        lassign $candidate cell outputs
        if {[vt_suffix [get_property $cell ref_name]] ne $from} continue
        if {[vt_cell_slack $outputs] < $margin} {
          lappend chosen $cell
        }
      }
      set swapped 0
      foreach cell $chosen {
        incr swapped [vt_swap $cell $to]
      }
      dict incr counts $key $swapped
      if {$swapped == 0} break
    }
  }

  # Recovery, only where every path kept the margin. All cells above the
  # recovery slack move one step slower at once, and those whose paths then
  # miss the margin move back.
  if {[sta::worst_slack -max] >= $margin && [dict exists $::vt_rule_recover $stage]} {
    set recover [dict get $::vt_rule_recover $stage]
    foreach {from to key} {SL L SL_L L R L_R} {
      set chosen {}
      foreach candidate $candidates {
        lassign $candidate cell outputs
        if {[vt_suffix [get_property $cell ref_name]] ne $from} continue
        if {[vt_cell_slack $outputs] > $recover} {
          lappend chosen $candidate
        }
      }
      foreach candidate $chosen {
        vt_swap [lindex $candidate 0] $to
      }
      set kept 0
      foreach candidate $chosen {
        lassign $candidate cell outputs
        if {[vt_cell_slack $outputs] < $margin} {
          vt_swap $cell $from
        } else {
          incr kept
        }
      }
      dict incr counts $key $kept
    }
  }

  set_dont_use [vt_rule_fast_cells]
  puts [format "Vt rule (%s, margin %.1f ps): %d RVT to LVT, %d LVT to SLVT, %d SLVT to LVT, %d LVT to RVT; worst setup slack %.1f ps" \
    $stage $margin [dict get $counts R_L] [dict get $counts L_SL] [dict get $counts SL_L] [dict get $counts L_R] \
    [sta::worst_slack -max]]
  if {$stage ne "place"} {
    unset_case_analysis [get_ports scan_en]
  }
  return $counts
}

# Vt mix of the standard cells, physical-only cells left out, as lines
proc vt_mix_lines {title} {
  set mix [dict create R 0 L 0 SL 0]
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    set vt [vt_suffix $name]
    if {$vt eq ""} continue
    dict incr mix $vt
    incr cells
  }
  set lines [list "$title: $cells standard cells (fill, decap and taps left out)"]
  foreach {vt title} {R RVT L LVT SL SLVT} {
    lappend lines [format "  %-5s %7d  %5.1f %%" $title [dict get $mix $vt] [expr {100.0 * [dict get $mix $vt] / max($cells, 1)}]]
  }
  return $lines
}
