# ----------------------------------------------------------------------------
# metal_eco_splice.tcl  -  spliced wiring into the edited database
# ----------------------------------------------------------------------------
source flow/settings.tcl
set eco_dir $::env(METAL_ECO_DIR)

read_db $eco_dir/edited.odb
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# Each net's paths as {LAYER {point x y} {via NAME} {rect x0 y0 x1 y1} ...}
set eco_wiring [dict create]
source $eco_dir/wiring.tcl

proc find_layer {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "metal ECO: no layer $name"
  }
  return $layer
}

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------
set encoder [odb::dbWireEncoder]
dict for {name paths} $eco_wiring {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "metal ECO: no net $name in the edited database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {![llength $paths]} continue
  $encoder begin [odb::dbWire_create $net]
  foreach path $paths {
    $encoder newPath [find_layer [lindex $path 0]] ROUTED
    foreach item [lrange $path 1 end] {
      switch -- [lindex $item 0] {
        point {
          if {[llength $item] != 3} {
            error "metal ECO: $name has a point with an extension, $item"
          }
          $encoder addPoint [lindex $item 1] [lindex $item 2]
        }
        via {
          set via [$tech findVia [lindex $item 1]]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
          } else {
            set via [$block findVia [lindex $item 1]]
            if {$via eq "NULL"} {
              error "metal ECO: no via [lindex $item 1]"
            }
            $encoder addVia $via
          }
        }
        rect {
          $encoder addRect {*}[lrange $item 1 4]
        }
      }
    }
  }
  $encoder end
}
puts "metal ECO: [dict size $eco_wiring] nets rewired"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $eco_dir/$top_module.odb
write_def $eco_dir/$top_module.def
