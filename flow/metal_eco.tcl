# ----------------------------------------------------------------------------
# metal_eco.tcl  -  route the ECO's new connections with all else held
# ----------------------------------------------------------------------------
source flow/settings.tcl
set eco_dir $::env(METAL_ECO_DIR)

# The scratch session reads the patched DEF, not a database, because the
# router has crashed on a routed database whose nets were made special.
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $eco_dir/patched.def
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------
# One line a net: name, kind (new or tap), then instance and pin pairs. A
# tap's pins are its new sinks and the old pin that the branch starts from.
set routes [dict create]
foreach line [split [file_text $eco_dir/routes.txt] "\n"] {
  set words [split $line "\t"]
  if {[llength $words] < 4} continue
  set pins {}
  foreach {inst pin} [lrange $words 2 end] {
    lappend pins $inst/$pin
  }
  dict set routes [lindex $words 0] [list [lindex $words 1] $pins]
}

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------
# Every wire becomes a special wire of its own net, so that the router
# neither reroutes nor moves it. A tap's net keeps its old wiring so too,
# while its new branch is routed as regular wiring.
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]

proc hold_wire {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      lassign [$::shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$::shape getBox]
      odb::dbSBox_create $swire [$::shape getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

set start [clock milliseconds]
set held_nets   0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  incr held_shapes [hold_wire $net]
  if {[dict exists $routes $name]} {
    set keep [lindex [dict get $routes $name] 1]
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $keep} {
        $iterm disconnect
      }
    }
    if {[llength [$net getITerms]] != [llength $keep]} {
      error "metal ECO: $name has [llength [$net getITerms]] of its [llength $keep] pins to route"
    }
  } else {
    $net setSpecial
    incr held_nets
  }
}
puts [format "metal ECO: %d nets held, %d shapes, %.1f s" $held_nets $held_shapes \
  [expr {([clock milliseconds] - $start) / 1000.0}]]

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
set eco_layer_bottom M2
set eco_layer_top    M4
set_routing_layers -signal $eco_layer_bottom-$eco_layer_top

# The scratch session holds no timing, so nets are routed without it
global_route -verbose -critical_nets_percentage 0 -congestion_report_file $eco_dir/congestion.rpt

detailed_route \
  -bottom_routing_layer $eco_layer_bottom \
  -top_routing_layer    $eco_layer_top \
  -output_drc           $eco_dir/route_drc.rpt \
  -verbose              1

# The router's own mending, where the tool set gives one
if {[info exists ::env(ROUTE_MEND_HOOK)] && $::env(ROUTE_MEND_HOOK) ne ""} {
  source $::env(ROUTE_MEND_HOOK)
}

# Routed nets only, so that the DEF stays small
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    $net destroySWires
  }
}
write_def $eco_dir/routed.def
