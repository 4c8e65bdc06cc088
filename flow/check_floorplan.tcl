# ----------------------------------------------------------------------------
# check_floorplan.tcl  -  placed design against floorplan and scan targets
# ----------------------------------------------------------------------------
source flow/settings.tcl

# Inputs, which PLACED_DEF and FLOORPLAN_DEF can replace
set placed_def    $build_dir/place/$top_module.def
set floorplan_def $build_dir/floorplan/$top_module.def
if {[info exists ::env(PLACED_DEF)]}    { set placed_def    $::env(PLACED_DEF) }
if {[info exists ::env(FLOORPLAN_DEF)]} { set floorplan_def $::env(FLOORPLAN_DEF) }

# Items that signoff/pending lists as check_floorplan.ITEM are reported as
# pending and do not fail the check.
set pending {}
if {[file exists signoff/pending]} {
  foreach line [split [file_text signoff/pending] "\n"] {
    if {[regexp {^check_floorplan\.(\S+)} $line -> item]} {
      lappend pending $item
    }
  }
}

set failures 0
proc result {item passed detail} {
  if {$passed} {
    puts [format "PASS     %-14s %s" $item $detail]
  } elseif {$item in $::pending} {
    puts [format "PENDING  %-14s %s" $item $detail]
  } else {
    puts [format "FAIL     %-14s %s" $item $detail]
    incr ::failures
  }
}

foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}

if {![file readable $placed_def]} {
  error "Check: cannot read $placed_def"
}
read_def $placed_def
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set core_width  [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
proc um2 {value} { expr {$value / double($::dbu) / $::dbu} }

# ----------------------------------------------------------------------------
# Utilization at the floorplan
# ----------------------------------------------------------------------------
# Cells as synthesized plus macros, over the core, from the components of
# the floorplan, before scan and repair.
if {![file readable $floorplan_def]} {
  error "Check: cannot read $floorplan_def"
}
set text [file_text $floorplan_def]
set cell_area  0.0
set macro_area 0.0
foreach {match master_name} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} \
    [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]] {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "Check: $master_name of the floorplan is in no LEF"
  }
  set area [um2 [expr {[$master getWidth] * [$master getHeight]}]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [um2 [$core area]]
set floorplan_utilization [expr {($cell_area + $macro_area) / $core_area}]
result utilization [expr {abs($floorplan_utilization - $utilization) <= 0.01}] \
  [format "%.1f %% (cells %.0f um2, macros %.0f um2, core %.0f um2; target %.0f %%)" \
    [expr {100 * $floorplan_utilization}] $cell_area $macro_area $core_area [expr {100 * $utilization}]]

# ----------------------------------------------------------------------------
# Placed design
# ----------------------------------------------------------------------------
# Outline
set aspect [expr {$core_height / $core_width}]
result aspect [expr {abs($aspect - $aspect_ratio) <= 0.02}] \
  [format "core %.2f x %.2f um, %.3f:1 north-south (target %.1f:1)" $core_width $core_height $aspect $aspect_ratio]

# Macros, their rows and orientations
set expected {
  re_buffer 0 south {R180} re_buffer 1 south {MX}   re_buffer 2 south {R180}
  re_buffer 3 south {MX}   re_buffer 4 north {MY}   re_buffer 5 north {R0}
  re_buffer 6 north {MY}   packer    0 south {MX}   packer    1 north {R0}
}
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set wrong {}
foreach {unit index row orientations} $expected {
  set found {}
  foreach inst $macros {
    set name [$inst getName]
    if {[string match *${unit}* $name]} {
      lappend found $name $inst
    }
  }
  set names [lsort -dictionary [dict keys $found]]
  if {$index >= [llength $names]} {
    lappend wrong "$unit $index missing"
    continue
  }
  set inst [dict get $found [lindex $names $index]]
  set box  [$inst getBBox]
  set at_row [expr {$row eq "south" ? [$box yMin] == [$core yMin] : [$core yMax] - [$box yMax] < 2 * $row_step}]
  if {[$inst getOrient] ni $orientations || !$at_row} {
    lappend wrong "[$inst getName] [$inst getOrient] at y [expr {[$box yMin] / double($dbu)}]"
  }
}
result macros [expr {[llength $macros] == 9 && ![llength $wrong]}] \
  [expr {[llength $wrong] ? [join $wrong "; "] : "9 macros in their rows and orientations"}]

# Keep-outs: a halo on every macro and no row under it
set bare {}
foreach inst $macros {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    lappend bare [$inst getName]
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - [$halo xMin]}]
  set y0 [expr {[$box yMin] - [$halo yMin]}]
  set x1 [expr {[$box xMax] + [$halo xMax]}]
  set y1 [expr {[$box yMax] + [$halo yMax]}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      lappend bare "[$inst getName] (row [$row getName])"
      break
    }
  }
}
result keepouts [expr {![llength $bare]}] \
  [expr {[llength $bare] ? "no keep-out: [join $bare {, }]" : "halo on all [llength $macros] macros, no row inside"}]

# Band density between the macro rows
set south_top [$core yMin]
set north_bottom [$core yMax]
foreach inst $macros {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : [$halo yMax]}]
  if {[$box yMin] == [$core yMin]} {
    set south_top [expr {max($south_top, [$box yMax] + $margin)}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin] - $margin)}]
  }
}
set band_cells 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set overlap [expr {min([$box yMax], $north_bottom) - max([$box yMin], $south_top)}]
  if {$overlap > 0} {
    set band_cells [expr {$band_cells + [$box getDX] * double($overlap)}]
  }
}
set band_area [expr {[$core dx] * double($north_bottom - $south_top)}]
set band [expr {$band_area > 0 ? 100 * $band_cells / $band_area : 100.0}]
result band_density [expr {$band <= $band_density}] \
  [format "%.1f %% of %.0f um2 between the rows (at most %d %%)" $band [um2 $band_area] $band_density]

# Pins on their edges
set edges {fft_* west llr_* east cand_* east ring_* north clk south rst_n south scan_* south}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set edge ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  set box [$bterm getBBox]
  set at [dict create \
    west  [expr {[$box xMin] == [$die xMin]}] east  [expr {[$box xMax] == [$die xMax]}] \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}]]
  if {$edge eq "" || ![dict get $at $edge]} {
    lappend misplaced "$name (wants [expr {$edge eq {} ? {no edge} : $edge}])"
  }
  incr checked
}
result pins [expr {![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] off their edge: [join [lrange $misplaced 0 9] {, }]" : "$checked ports on their edges"}]

# Layers: settings and supply wires. Patches that fill a via stack to the
# minimum area are no straps.
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order $signal_layer_top]
set supply_wires {}
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getWireShapeType] eq "DRCFILL"} continue
      dict incr supply_wires [[$sbox getTechLayer] getName]
    }
  }
}
set strap_layers [lsort [dict keys $supply_wires]]
set layers_ok [expr {$top_index == 6 && [lsearch $layer_order $signal_layer_bottom] >= 0
                     && $supply_layers eq {M8 M9} && $strap_layers eq {M1 M2 M8 M9}}]
result layers $layers_ok \
  "signals $signal_layer_bottom to $signal_layer_top, supply straps on [join $supply_layers {, }], supply wires on [join $strap_layers {, }]"

# Scan flops
set plain {}
set scan 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain [$inst getName]
  } elseif {[string match SDFH* $master]} {
    incr scan
  }
}
result scan_flops [expr {![llength $plain] && $scan > 0}] \
  [expr {[llength $plain] ? "[llength $plain] plain flops left, first [lindex $plain 0]" : "$scan SDFH flops, no plain flop"}]

# Scan chains: each scan input drives a scan input pin, and each scan
# output is driven from a flop, through buffers at most.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set in_net  [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set head 0
  if {$in_net ne "NULL"} {
    foreach iterm [$in_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} { set head 1 }
    }
  }
  set tail 0
  set net $out_net
  for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} break
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDFH* $master]} { set tail 1; break }
    if {![regexp {^(BUF|INV)} $master]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$head && $tail} { incr stitched }
}
result chains [expr {$stitched == 8}] \
  [expr {$stitched == 8 ? "8 chains from scan_in to scan_out" : "not stitched yet ($stitched of 8 chains)"}]

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
