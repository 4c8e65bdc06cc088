# ----------------------------------------------------------------------------
# views_check.tcl  -  read-back of the hand-off views
# ----------------------------------------------------------------------------
# VIEW_CHECK names the part: func, shift or abstract. The views are read as
# they stand from VIEW_DIR, by default build/views, and the part's files are
# written to VIEW_CHECK_DIR, by default build/view_work/check.
source flow/settings.tcl
set view_dir  $build_dir/views
set check_dir $build_dir/view_work/check
if {[info exists ::env(VIEW_DIR)]}       { set view_dir  $::env(VIEW_DIR) }
if {[info exists ::env(VIEW_CHECK_DIR)]} { set check_dir $::env(VIEW_CHECK_DIR) }
file mkdir $check_dir
set part      $::env(VIEW_CHECK)

proc view_file {name} {
  set path $::view_dir/$name
  if {![file readable $path]} {
    error "$name is missing"
  }
  return $path
}

proc shifted {rect x y} {
  lassign $rect x0 y0 x1 y1
  return [list [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
}

proc summary {text} {
  set handle [open $::check_dir/$::part.txt w]
  puts $handle $text
  close $handle
  puts "views_check $::part: $text"
}

if {$part in {func shift}} {

  # --------------------------------------------------------------------------
  # Kit and netlist
  # --------------------------------------------------------------------------
  # The mode's timing on the kit's slow libraries, from the netlist, the
  # SPEF and the SDC alone
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_verilog [view_file $top_module.v]
  link_design $top_module

  # Ports of the netlist, for the abstract part
  set handle [open $check_dir/ports.txt w]
  foreach port [get_ports *] {
    puts $handle "[get_full_name $port] [get_property $port direction]"
  }
  close $handle

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  # Every driver whose net has a load must be annotated. Drivers without a
  # load, such as unused SRAM outputs and carry outputs, have no wire in the
  # extraction and are counted apart, as are outputs left unconnected.
  read_spef [view_file $top_module.spef]
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "no parasitic annotation report"
  }
  set loaded {}
  set open_drivers 0
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
      lappend loaded $name
    } else {
      incr open_drivers
    }
  }
  if {$open_drivers + [llength $loaded] != $unannotated} {
    error "$unannotated unannotated drivers reported, [expr {$open_drivers + [llength $loaded]}] listed"
  }
  if {[llength $loaded] || $partial} {
    error "[llength $loaded] loaded nets without parasitics\
      ([join [lrange $loaded 0 4] {, }]), $partial partly annotated"
  }

  # --------------------------------------------------------------------------
  # Constraints and timing
  # --------------------------------------------------------------------------
  read_sdc [view_file ${top_module}_$part.sdc]
  foreach clock [all_clocks] {
    if {![$clock is_propagated]} {
      error "clock [get_name $clock] is not propagated"
    }
  }
  with_output_to_variable gaps {check_setup}
  if {[string trim $gaps] ne ""} {
    error "check_setup reports [string trim $gaps]"
  }
  set setup [worst_slack -max]
  set hold  [worst_slack -min]
  summary [format "%s on %d ports and %d cells, %d nets with every loaded one in the SPEF (%d drivers without load), %d clocks propagated, setup %+.1f ps, hold %+.1f ps" \
    [file tail [view_file ${top_module}_$part.sdc]] [llength [get_ports *]] [llength [get_cells *]] \
    [llength [get_nets *]] $open_drivers [llength [all_clocks]] $setup $hold]

} elseif {$part eq "abstract"} {

  # --------------------------------------------------------------------------
  # Abstract and timing views
  # --------------------------------------------------------------------------
  # A small top holds the block by its LEF and Liberty alone. The first cell
  # library gives the placement site for the top's floorplan.
  set corners {ss tt ff}
  read_lef $tech_lef
  read_lef [lindex $cell_lefs 0]
  read_lef [view_file $top_module.lef]
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [view_file ${top_module}_$corner.lib]
  }

  set master [[ord::get_db] findMaster $top_module]
  if {$master eq "NULL"} {
    error "the LEF holds no macro $top_module"
  }
  set dbu    [[ord::get_db_tech] getDbUnitsPerMicron]
  set width  [$master getWidth]
  set height [$master getHeight]
  set failures {}

  # Netlist ports, as the timing part read them
  if {![file readable $check_dir/ports.txt]} {
    error "no port list of the netlist (the timing part did not link it)"
  }
  set netlist_ports [dict create]
  foreach line [split [string trim [file_text $check_dir/ports.txt]] "\n"] {
    dict set netlist_ports [lindex $line 0] [lindex $line 1]
  }

  # --------------------------------------------------------------------------
  # LEF pins: edges, layers and supplies
  # --------------------------------------------------------------------------
  set edges  {fft_* west llr_* east cand_* east ring_* north clk south rst_n south scan_* south}
  set layers [list west $pin_layer_horizontal east $pin_layer_horizontal \
                   north $pin_layer_vertical south $pin_layer_vertical]
  set lef_ports [dict create]
  set supplies  [dict create]
  set on_edge   [dict create west 0 east 0 north 0 south 0]
  set misplaced {}
  set pin_shapes [dict create]
  set supply_layer [lindex $supply_layers end]
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box
      }
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      set wrong 0
      foreach box $boxes {
        if {[[$box getTechLayer] getName] ne $supply_layer} {
          incr wrong
        }
      }
      set want [expr {$name eq "VDD" ? "POWER" : $name eq "VSS" ? "GROUND" : ""}]
      if {[$mterm getSigType] ne $want || ![llength $boxes] || $wrong} {
        lappend failures "supply pin $name of use [$mterm getSigType] with [llength $boxes] shapes,\
          $wrong off $supply_layer"
      }
      dict set supplies $name [llength $boxes]
      continue
    }
    dict set lef_ports $name [string tolower [$mterm getIoType]]
    set edge ""
    foreach {pattern side} $edges {
      if {[string match $pattern $name]} {
        set edge $side
        break
      }
    }
    set placed 0
    foreach box $boxes {
      dict lappend pin_shapes [[$box getTechLayer] getName] \
        [list $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      set at [dict create \
        west  [expr {[$box xMin] == 0}]      east  [expr {[$box xMax] == $width}] \
        south [expr {[$box yMin] == 0}]      north [expr {[$box yMax] == $height}]]
      if {$edge ne "" && [dict get $at $edge]
          && [[$box getTechLayer] getName] eq [dict get $layers $edge]} {
        set placed 1
      }
    }
    if {$placed} {
      dict incr on_edge $edge
    } else {
      lappend misplaced $name
    }
  }
  if {[llength $misplaced]} {
    lappend failures "pins off their edge or layer ([llength $misplaced]): [join [lrange $misplaced 0 4] {, }]"
  }
  if {[dict size $supplies] != 2} {
    lappend failures "supply pins VDD and VSS not both in the LEF"
  }

  # --------------------------------------------------------------------------
  # Obstructions
  # --------------------------------------------------------------------------
  # Every routing layer up to the supply straps' must be blocked over the
  # whole die, so that a top router cannot cross the block. With open pin
  # access, a layer with signal pins is blocked instead everywhere but in
  # the pins' openings, and no pin may lie under its obstruction. Those
  # findings are held until the top is routed, whose wires to the pins
  # show the same fault from the router's side.
  set blocked {}
  set obstructions [dict create]
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
      lappend blocked $layer
    }
    dict lappend obstructions $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set routing_layers {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      lappend routing_layers [$layer getName]
    }
    if {[$layer getName] eq $supply_layer} break
  }
  set access_failures {}
  set opened [expr {$abstract_pin_access eq "open" ? [lsort [dict keys $pin_shapes]] : {}}]
  set open_layers {}
  foreach layer $routing_layers {
    if {$layer ni $blocked && $layer ni $opened} {
      lappend open_layers $layer
    }
  }
  if {[llength $open_layers]} {
    lappend failures "layers not blocked over the die: [join $open_layers {, }]"
  }

  set die_box   [list 0 0 $width $height]
  set clearance [expr {round($abstract_pin_clearance * $dbu)}]
  foreach layer $opened {
    set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
    set openings {}
    set covered  {}
    foreach pin [dict get $pin_shapes $layer] {
      lassign $pin name rect
      set opening [pin_opening $rect $die_box $clearance]
      if {[llength $opening]} {
        lappend openings $opening
      }
      if {[uncovered $rect $rects] ne [list $rect]} {
        lappend covered $name
      }
    }
    if {[llength $covered]} {
      lappend access_failures "pins under the $layer obstruction ([llength $covered]): [join [lrange $covered 0 4] {, }]"
    }
    set stray {}
    foreach piece [uncovered $die_box $rects] {
      lappend stray {*}[uncovered $piece $openings]
    }
    if {[llength $stray]} {
      lappend access_failures "$layer open outside the pin openings in [llength $stray] places, first at\
        ([join [lmap value [lindex $stray 0] {format %.3f [expr {$value / double($dbu)}]}] { }])"
    }
  }

  # --------------------------------------------------------------------------
  # Pins of the three views
  # --------------------------------------------------------------------------
  # Each difference names the view that lacks or adds a pin, or gives it
  # another direction.
  proc differences {label reference others} {
    set found {}
    dict for {name direction} $reference {
      if {![dict exists $others $name]} {
        lappend found "$name not in the $label"
      } elseif {[dict get $others $name] ne $direction} {
        lappend found "$name is [dict get $others $name] in the $label"
      }
    }
    foreach name [dict keys $others] {
      if {![dict exists $reference $name]} {
        lappend found "$name only in the $label"
      }
    }
    return $found
  }
  set mismatches [differences "LEF" $netlist_ports $lef_ports]
  foreach corner $corners {
    set cell [get_lib_cells ${top_module}_$corner/$top_module]
    set lib_ports [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
      dict set lib_ports [get_name $pin] [get_property $pin direction]
    }
    set mismatches [concat $mismatches [differences "$corner Liberty" $netlist_ports $lib_ports]]
  }
  if {[llength $mismatches]} {
    lappend failures "pins that differ from the netlist ([llength $mismatches]): [join [lrange $mismatches 0 4] {, }]"
  }

  if {[llength $failures]} {
    error "[join $failures {; }]"
  }

  # --------------------------------------------------------------------------
  # Top
  # --------------------------------------------------------------------------
  # The top carries the block's ports and connects each to the pin of the
  # same name, with buses as in the netlist.
  set buses [dict create]
  dict for {name direction} $netlist_ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set bases [lsort [dict keys $buses]]
  set lines [list "module views_top ([join $bases {, }]);"]
  foreach base $bases {
    set bits [dict get $buses $base]
    set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
    lappend lines "  [dict get $directions $base] $range$base;"
  }
  lappend lines "  $top_module u_block ([join [lmap base $bases {string cat . $base ( $base )}] {, }]);" "endmodule"
  set top_verilog $check_dir/views_top.v
  set handle [open $top_verilog w]
  puts $handle [join $lines "\n"]
  close $handle

  read_verilog $top_verilog
  link_design views_top

  # --------------------------------------------------------------------------
  # Floorplan and routing of the top
  # --------------------------------------------------------------------------
  # A ring of 10.8 um around the block leaves room for the top's pins and
  # wires to every pin of the block.
  set margin [expr {round(10.8 * $dbu)}]
  set top_width  [expr {($width + 4 * $margin) / double($dbu)}]
  set top_height [expr {($height + 4 * $margin) / double($dbu)}]
  initialize_floorplan -site $site \
    -die_area  [list 0 0 $top_width $top_height] \
    -core_area [list [expr {$margin / double($dbu)}] [expr {$margin / double($dbu)}] \
                     [expr {$top_width - $margin / double($dbu)}] [expr {$top_height - $margin / double($dbu)}]]
  source $tracks_tcl
  set block [ord::get_db_block]
  set instance [$block findInst u_block]
  $instance setLocation [expr {2 * $margin}] [expr {2 * $margin}]
  $instance setPlacementStatus FIRM

  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
  source $rc_tcl
  source $::env(ESTIMATE_HOOK)
  set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
  global_route
  detailed_route -output_drc $check_dir/top_drc.rpt

  set violations [llength [regexp -all -inline {violation type} [file_text $check_dir/top_drc.rpt]]]
  set unrouted {}
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      lappend unrouted [$net getName]
    }
  }
  if {$violations || [llength $unrouted]} {
    lappend access_failures "the top has $violations routing violations and [llength $unrouted] unrouted nets\
      ([join [lrange $unrouted 0 4] {, }])"
  }

  # --------------------------------------------------------------------------
  # Wires through the openings
  # --------------------------------------------------------------------------
  # The router may run a wire over a block's obstruction onto its pin
  # without reporting it, so the wires are measured here. Each signal pin
  # must be touched by a wire of its net on the pin's layer, and no wire or
  # via of the top may come nearer the obstruction than its layer's spacing.
  if {[llength $opened]} {
    lassign [$instance getLocation] offset_x offset_y

    # Shapes of each top net by layer, vias as their boxes
    set wire_shapes [dict create]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      set iterator [odb::dbWireShapeItr]
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {![$shape isVia]} {
          dict lappend wire_shapes [$net getName] \
            [list [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set via_box [$via getBBox]
        set dx [expr {[$shape xMin] - [$via_box xMin]}]
        set dy [expr {[$shape yMin] - [$via_box yMin]}]
        foreach box [$via getBoxes] {
          dict lappend wire_shapes [$net getName] [list [[$box getTechLayer] getName] \
            [shifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $dx $dy]]
        }
      }
    }

    set unreached {}
    set crossing  {}
    foreach iterm [$instance getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set name [$mterm getName]
      set net  [$iterm getNet]
      set shapes [expr {$net ne "NULL" && [dict exists $wire_shapes [$net getName]]
                        ? [dict get $wire_shapes [$net getName]] : {}}]

      # A wire on the pin's layer that overlaps or abuts the pin shape
      set touched 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [[$box getTechLayer] getName]
          lassign [shifted [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $offset_x $offset_y] px0 py0 px1 py1
          foreach item $shapes {
            lassign $item wire_layer rect
            lassign $rect wx0 wy0 wx1 wy1
            if {$wire_layer eq $layer && $wx0 <= $px1 && $wx1 >= $px0 && $wy0 <= $py1 && $wy1 >= $py0
                && (min($wx1, $px1) > max($wx0, $px0) || min($wy1, $py1) > max($wy0, $py0))} {
              set touched 1
            }
          }
        }
      }
      if {!$touched} {
        lappend unreached $name
      }

      # Distance of every shape of the net to the obstruction of its layer
      foreach item $shapes {
        lassign $item wire_layer rect
        if {![dict exists $obstructions $wire_layer]} continue
        set spacing [[[ord::get_db_tech] findLayer $wire_layer] getSpacing]
        lassign $rect wx0 wy0 wx1 wy1
        foreach obstruction [dict get $obstructions $wire_layer] {
          lassign [shifted $obstruction $offset_x $offset_y] ox0 oy0 ox1 oy1
          set gap_x [expr {max($ox0 - $wx1, $wx0 - $ox1, 0)}]
          set gap_y [expr {max($oy0 - $wy1, $wy0 - $oy1, 0)}]
          if {$gap_x * $gap_x + $gap_y * $gap_y < $spacing * $spacing} {
            lappend crossing $name
            break
          }
        }
      }
    }
    set crossing [lsort -unique $crossing]
    if {[llength $unreached]} {
      lappend access_failures "pins that no wire of their net reaches on their layer ([llength $unreached]):\
        [join [lrange $unreached 0 4] {, }]"
    }
    if {[llength $crossing]} {
      lappend access_failures "pins whose net runs into the obstruction ([llength $crossing]):\
        [join [lrange $crossing 0 4] {, }]"
    }
  }

  if {[llength $access_failures]} {
    error "[join $access_failures {; }]"
  }

  set described "[lindex $routing_layers 0] to [lindex $routing_layers end] blocked"
  if {[llength $opened]} {
    append described " except the pin openings on [join $opened { and }],\
      every pin reached through its opening"
  }
  summary [format "LEF %.3f x %.3f um, %d signal pins (west %d, east %d, north %d, south %d) as in the netlist and the Liberty at %s, VDD and VSS on %s, %s, top routed to all %d nets" \
    [expr {$width / double($dbu)}] [expr {$height / double($dbu)}] [dict size $lef_ports] \
    [dict get $on_edge west] [dict get $on_edge east] [dict get $on_edge north] [dict get $on_edge south] \
    [join $corners {, }] $supply_layer $described [llength [$block getNets]]]

} else {
  error "no part $part"
}
