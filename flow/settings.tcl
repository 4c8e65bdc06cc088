# ----------------------------------------------------------------------------
# settings.tcl  -  kit files and settings of each layout stage
# ----------------------------------------------------------------------------

set top_module  mawenzi_pdcch
set build_dir   $::env(BUILD_DIR)
set threads     4

set_thread_count $threads

# ----------------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------------
set platform    $::env(FLOW_HOME)/platforms/asap7
set lib_dir     $platform/lib/NLDM

set tech_lef    $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs   [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs  [list $platform/lef/fakeram_256x128.lef]

# Slow corner libraries, macro last
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend slow_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  lappend slow_libs [glob $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
lappend slow_libs $lib_dir/fakeram_256x128.lib

set site        asap7sc7p5t
set tap_cell    TAPCELL_ASAP7_75t_R
set tracks_tcl  $platform/openRoad/make_tracks.tcl
set rc_tcl      $platform/setRC.tcl

set func_sdc    constraints/func.sdc
set shift_sdc   constraints/shift.sdc

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set utilization      0.56
set aspect_ratio     1.6
set core_margin      1.08
set macro_master     fakeram_256x128
set channel_width    12.0
set macro_halo_x     1.0
set macro_halo_y     0.54
set band_density     65
set tap_distance     25

set pin_layer_horizontal M4
set pin_layer_vertical   M5

# A DEF whose signal pins are copied, at their places, layers and sizes,
# instead of being placed by the pin placer. Empty: the placer places them.
# The pins of release 1.0's hand-off are kept in flow/pins.def, because the
# placer moves them whenever the netlist changes.
set pin_source_def       flow/pins.def

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
set signal_layer_bottom  M2
set signal_layer_top     M7
set supply_layers        {M8 M9}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width       0.018
set m8_width         1.6
set m8_pitch         10.0
set m9_width         1.6
set m9_pitch         8.0

# The kit's technology file gives M8 and M9 no resistance, so the grid
# check stops (PSM-0021) unless they get the extraction rules' values.
set m8_resistance    8.4e-3
set m9_resistance    8.9e-3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density    0.60
set place_seed       1

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Root buffer, buffer masters, skew target in ps and sink clustering of the
# register trees. A build's own settings file may set its own.
set cts_root_buffer       BUFx12_ASAP7_75t_L
set cts_buffers           {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_max_skew          30
set cts_cluster_size      24
set cts_cluster_diameter  40

# ----------------------------------------------------------------------------
# Threshold voltages
# ----------------------------------------------------------------------------
# The margin in ps by stage of the rule in flow/vt_rule.tcl, which alone
# places LVT and SLVT cells. Empty: synthesis and repair choose the Vt.
set vt_rule_margin   {}
set vt_rule_rounds   4
set vt_rule_recover  {}

# Instance name patterns that the rule never swaps
set vt_rule_keep     {}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Name prefix of the spare cells. Empty: the build has none.
set spare_prefix     ""

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Every build's abstract leaves each signal pin's layer open from the pin
# to the die's edge and blocks the rest (open). The closed form blocks every
# layer over the whole die, pins included, where a top router that honours
# the obstruction may not reach a pin. The opening clears the pin by the
# kit's spacing between wide metal and a minimum-width wire on M4 and M5,
# because the obstruction around it is wide metal.
set abstract_pin_access     open
set abstract_pin_clearance  0.072

# ----------------------------------------------------------------------------
# Common procedures
# ----------------------------------------------------------------------------
proc read_kit {} {
  foreach lef [concat [list $::tech_lef] $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc file_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc stage_dir {name} {
  set dir $::build_dir/$name
  file mkdir $dir
  return $dir
}

# The parts of an area that no rectangle covers, as rectangles of integer
# coordinates {x0 y0 x1 y1}
proc uncovered {area rects} {
  lassign $area x0 y0 x1 y1
  set ys [list $y0 $y1]
  foreach rect $rects {
    foreach y [list [lindex $rect 1] [lindex $rect 3]] {
      if {$y > $y0 && $y < $y1} {
        lappend ys $y
      }
    }
  }
  set ys [lsort -integer -unique $ys]

  # Free spans of each band, merged with the same span of the band below
  set pieces {}
  set open [dict create]
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set covered {}
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      if {$ry0 <= $low && $ry1 >= $high && $rx1 > $x0 && $rx0 < $x1} {
        lappend covered [list [expr {max($rx0, $x0)}] [expr {min($rx1, $x1)}]]
      }
    }
    set next [dict create]
    set x $x0
    foreach span [lsort -integer -index 0 $covered] {
      lassign $span start end
      if {$start > $x} {
        dict set next [list $x $start] $low
      }
      set x [expr {max($x, $end)}]
    }
    if {$x < $x1} {
      dict set next [list $x $x1] $low
    }
    dict for {span start} $open {
      if {[dict exists $next $span]} {
        dict set next $span $start
      } else {
        lappend pieces [list [lindex $span 0] $start [lindex $span 1] $low]
      }
    }
    set open $next
  }
  dict for {span start} $open {
    lappend pieces [list [lindex $span 0] $start [lindex $span 1] $y1]
  }
  return [lsort -integer -index 1 [lsort -integer -index 0 $pieces]]
}

# The opening of a pin shape on the die's edge: the shape grown by the
# clearance within the die. Empty for a shape off the edges.
proc pin_opening {shape die clearance} {
  lassign $shape x0 y0 x1 y1
  lassign $die die_x0 die_y0 die_x1 die_y1
  if {$x0 != $die_x0 && $y0 != $die_y0 && $x1 != $die_x1 && $y1 != $die_y1} {
    return {}
  }
  return [list [expr {max($x0 - $clearance, $die_x0)}] [expr {max($y0 - $clearance, $die_y0)}] \
               [expr {min($x1 + $clearance, $die_x1)}] [expr {min($y1 + $clearance, $die_y1)}]]
}

source flow/vt_rule.tcl

# Spare flops join the clock tree as free sinks, and are then held so that
# no repair changes their masters. Spare logic is held from its creation.
proc hold_spare_flops {} {
  if {$::spare_prefix eq ""} {
    return
  }
  set held 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ${::spare_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      incr held
    }
  }
  puts "Spares: $held spare flops held"
}

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------
# A speed grade's build names its own settings file, which is read last, so
# that each setting it gives replaces the release's.
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
  source $::env(GRADE_SETTINGS)
}
