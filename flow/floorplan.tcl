# ----------------------------------------------------------------------------
# floorplan.tcl  -  outline, macros, pins, taps and band blockage
# ----------------------------------------------------------------------------
source flow/settings.tcl
set out_dir [stage_dir floorplan]

read_kit
read_verilog $build_dir/synth/$top_module.v
link_design $top_module
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------
# 6,209.3 um2 of cells after the scan swap and 12,640.3 um2 of macros at 56 %
# utilization and 1.6:1, rounded up to whole sites and rows.
set core_width  145.044
set core_height 232.200

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set row_height [expr {[$found getHeight] / double($dbu)}]
    break
  }
}

set die_width  [expr {$core_width  + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $tracks_tcl

set core   [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_h [expr {[$core dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# RE and LLR buffer macros, in index order
set re_macros  {}
set llr_macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} continue
  set name [$inst getName]
  if {[string match *re_buffer* $name]} {
    lappend re_macros $name
  } elseif {[string match *packer* $name]} {
    lappend llr_macros $name
  } else {
    error "Floorplan: $name is neither an RE buffer nor an LLR buffer"
  }
}
set re_macros  [lsort -dictionary $re_macros]
set llr_macros [lsort -dictionary $llr_macros]
if {[llength $re_macros] != 7 || [llength $llr_macros] != 2} {
  error "Floorplan: found [llength $re_macros] RE and [llength $llr_macros] LLR macros, expected 7 and 2"
}
lassign $re_macros  re0 re1 re2 re3 re4 re5 re6
lassign $llr_macros llr0 llr1

set macro_width  [expr {[[[ord::get_db] findMaster $macro_master] getWidth]  / double($dbu)}]
set macro_height [expr {[[[ord::get_db] findMaster $macro_master] getHeight] / double($dbu)}]

# The macro pins lie on one long edge. The south row is flipped about the
# x axis so that the read data faces the band, and within each row a pair
# mirrors about y so that both face the channel between them.
set south_width [expr {5 * $macro_width + 3 * $channel_width}]
set spare [expr {$core_w - $south_width}]
if {$spare < 0} {
  error [format "Floorplan: the south row needs %.2f um, the core is %.2f um wide" $south_width $core_w]
}
set pair_width [expr {2 * $macro_width + $channel_width}]
set south_y $core_y
set south [list \
  $re0  [expr {$core_x}]                                              R180 \
  $re1  [expr {$core_x + $macro_width + $channel_width}]              MX \
  $re2  [expr {$core_x + $pair_width + $spare / 2}]                   R180 \
  $re3  [expr {$core_x + $pair_width + $spare / 2 + $macro_width + $channel_width}] MX \
  $llr0 [expr {$core_x + $core_w - $macro_width}]                     MX]

# One row below the core's top edge, because place_macro moves a macro onto
# the pin tracks and may lift it by up to a track.
set north_y [expr {$core_y + $core_h - $macro_height - $row_height}]
set north [list \
  $re4  [expr {$core_x}]                                              MY \
  $re5  [expr {$core_x + $macro_width + $channel_width}]              R0 \
  $re6  [expr {$core_x + $core_w - $pair_width}]                      MY \
  $llr1 [expr {$core_x + $core_w - $macro_width}]                     R0]

foreach {row y} [list $south $south_y $north $north_y] {
  foreach {name x orientation} $row {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# Macros inside the core, on grid and apart
set grid  [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach name [concat $re_macros $llr_macros] {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "Floorplan: $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "Floorplan: $name is off the manufacturing grid"
  }
  foreach {other x0 y0 x1 y1} $boxes {
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      error "Floorplan: $name overlaps $other"
    }
  }
  lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Macros held in place, with halos
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach name [concat $re_macros $llr_macros] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# ----------------------------------------------------------------------------
# Band between the macro rows
# ----------------------------------------------------------------------------
# Scan, the clock tree, hold buffers and repair add 8 to 24 % of cell area
# after placement, so the band is held to 65 % at the floorplan.
set band_bottom [expr {$south_y + $macro_height + $macro_halo_y}]
set band_top    [expr {$north_y - $macro_halo_y}]
create_blockage -region [list $core_x $band_bottom [expr {$core_x + $core_w}] $band_top] \
  -max_density $band_density

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return $names
}

# Every signal pin of the design at the place, layer and size that the given
# DEF gives it. A pin that the DEF lacks, or a pin of the DEF that the design
# lacks, stops the stage.
proc place_pins_from_def {path} {
  set dbu   [[ord::get_db_block] getDefUnits]
  set text  [file_text $path]
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "Floorplan: $path has no PINS section"
  }
  set placed {}
  foreach entry [split $section ";"] {
    if {![regexp {^\s*-\s+(\S+)\s} $entry -> name]} continue
    if {[regexp {USE (POWER|GROUND)} $entry]} continue
    if {![regexp {LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer x0 y0 x1 y1] ||
        ![regexp {PLACED \( (-?\d+) (-?\d+) \) (\S+)} $entry -> px py orient]} {
      error "Floorplan: cannot read pin $name of $path"
    }
    if {$orient ne "N"} {
      error "Floorplan: pin $name of $path is turned ($orient)"
    }
    set name [string map {\\ {}} $name]
    if {[llength [get_ports -quiet $name]] != 1} {
      error "Floorplan: pin $name of $path is not a port of the design"
    }
    set cx [expr {($px + ($x0 + $x1) / 2.0) / $dbu}]
    set cy [expr {($py + ($y0 + $y1) / 2.0) / $dbu}]
    set w  [expr {($x1 - $x0) / double($dbu)}]
    set h  [expr {($y1 - $y0) / double($dbu)}]
    place_pin -pin_name $name -layer $layer -location [list $cx $cy] -pin_size [list $w $h]
    foreach bpin [[[ord::get_db_block] findBTerm $name] getBPins] {
      $bpin setPlacementStatus PLACED
    }
    lappend placed $name
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} continue
    if {$name ni $placed} {
      error "Floorplan: port $name has no pin in $path"
    }
  }
  puts "Floorplan: [llength $placed] pins placed as $path gives them"
}

# Regions by interface
set band_span  [format "%.3f-%.3f" $band_bottom $band_top]
set north_gap  [format "%.3f-%.3f" [expr {$core_x + $pair_width + $macro_halo_x}] \
                                   [expr {$core_x + $core_w - $pair_width - $macro_halo_x}]]
set south_gap  [format "%.3f-%.3f" [expr {$core_x + $pair_width + $macro_halo_x}] \
                                   [expr {$core_x + $pair_width + $spare / 2 - $macro_halo_x}]]

set_io_pin_constraint -region left:$band_span   -pin_names [port_names {fft_*}]
set_io_pin_constraint -region right:$band_span  -pin_names [port_names {llr_* cand_*}]
set_io_pin_constraint -region top:$north_gap    -pin_names [port_names {ring_*}]
set_io_pin_constraint -region bottom:$south_gap -pin_names [port_names {clk rst_n scan_*}]

if {$pin_source_def eq ""} {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
  place_pins_from_def $pin_source_def
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db  $out_dir/$top_module.odb
write_def $out_dir/$top_module.def
