# ----------------------------------------------------------------------------
# views.tcl  -  abstract, netlist and timing views of the routed block
# ----------------------------------------------------------------------------
# VIEW names the view: abstract, netlist, or the corner of a timing view (ss,
# tt or ff). Views are written to VIEW_WORK, by default build/view_work, from
# where make copies them. Every view starts from the routed database in
# LAYOUT_DIR, by default the ECO stage's.
source flow/settings.tcl
set view       $::env(VIEW)
set layout_dir $build_dir/eco
set out_dir    $build_dir/view_work
if {[info exists ::env(LAYOUT_DIR)]} { set layout_dir $::env(LAYOUT_DIR) }
if {[info exists ::env(VIEW_WORK)]}  { set out_dir    $::env(VIEW_WORK) }
file mkdir $out_dir
set database $layout_dir/$top_module.odb

# Every shape of a layer in the LEF text between two lines, as {layer rect}
proc lef_shapes {text first last} {
  set start [string first $first $text]
  set end   [string first $last $text $start]
  if {$start < 0 || $end < 0} {
    return {}
  }
  set shapes {}
  set layer ""
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} continue
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend shapes [list $layer [list $x0 $y0 $x1 $y1]]
    }
  }
  return $shapes
}

# Text as comment lines of about 76 characters, each behind the prefix
proc wrap_lines {prefix text} {
  set lines {}
  set line ""
  foreach word [regexp -all -inline {\S+} $text] {
    if {$line ne "" && [string length "$prefix$line $word"] > 76} {
      lappend lines $prefix$line
      set line ""
    }
    set line [expr {$line eq "" ? $word : "$line $word"}]
  }
  if {$line ne ""} {
    lappend lines $prefix$line
  }
  return $lines
}

switch -- $view {

  abstract {

    # ------------------------------------------------------------------------
    # Abstract
    # ------------------------------------------------------------------------
    # Each layer that the block uses is blocked over the whole die, so that
    # a top router can neither cross the block nor meet its wires. The pins
    # lie on the die's edges, where a router reaches them through the
    # blockage, or through an opening with open pin access, as the
    # read-back's top shows.
    read_db $database
    set lef $out_dir/$top_module.lef
    write_abstract_lef -bloat_occupied_layers $lef
    set text  [file_text $lef]
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set die_rect [list 0 0 [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]

    # ------------------------------------------------------------------------
    # Supply pins
    # ------------------------------------------------------------------------
    # Each M9 strap of the routed grid must stand in the abstract as a
    # rectangle of its supply pin, with the pin's use.
    set supply_layer [lindex $supply_layers end]
    set failures {}
    foreach {net use} {VDD POWER VSS GROUND} {
      set pin_text [string range $text [string first "  PIN $net\n" $text] [string first "  END $net\n" $text]]
      if {![regexp "USE $use ;" $pin_text]} {
        lappend failures "$net is not a pin of use $use"
        continue
      }
      set rects {}
      foreach shape [lef_shapes $text "  PIN $net\n" "  END $net\n"] {
        lassign $shape layer rect
        if {$layer eq $supply_layer} {
          lappend rects $rect
        }
      }
      set straps 0
      set missing 0
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne $supply_layer} continue
          incr straps
          set x0 [expr {[$box xMin] / double($dbu)}]
          set y0 [expr {[$box yMin] / double($dbu)}]
          set x1 [expr {[$box xMax] / double($dbu)}]
          set y1 [expr {[$box yMax] / double($dbu)}]
          set found 0
          foreach rect $rects {
            lassign $rect rx0 ry0 rx1 ry1
            if {$rx0 <= $x0 && $ry0 <= $y0 && $rx1 >= $x1 && $ry1 >= $y1} {
              set found 1
              break
            }
          }
          if {!$found} {
            incr missing
          }
        }
      }
      if {$straps == 0 || $missing > 0} {
        lappend failures "$net has $missing of $straps $supply_layer straps outside its pin"
      }
      puts [format "Abstract: %s pin, use %s, %d rectangles on %s for %d straps" \
        $net $use [llength $rects] $supply_layer $straps]
    }

    # ------------------------------------------------------------------------
    # Pin openings
    # ------------------------------------------------------------------------
    # With open pin access, each signal pin's layer is cut out of the
    # obstruction around the pin, up to the die's edge, so that a top router
    # reaches the pin by a wire on that layer. The other layers stay whole.
    set die_box  [list 0 0 [$die dx] [$die dy]]
    set openings [dict create]
    set pin_rects [dict create]
    if {$abstract_pin_access ni {closed open}} {
      error "Abstract: pin access $abstract_pin_access is neither closed nor open"
    }
    if {$abstract_pin_access eq "open"} {
      set clearance [expr {round($abstract_pin_clearance * $dbu)}]
      foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set rect [list [expr {[$box xMin] - [$die xMin]}] [expr {[$box yMin] - [$die yMin]}] \
                           [expr {[$box xMax] - [$die xMin]}] [expr {[$box yMax] - [$die yMin]}]]
            set opening [pin_opening $rect $die_box $clearance]
            if {![llength $opening]} {
              lappend failures "[$bterm getName] is off the die's edges"
              continue
            }
            dict lappend openings $layer $opening
            dict lappend pin_rects $layer [list [$bterm getName] $rect]
          }
        }
      }

      # The writer gives each layer one rectangle over the die, which is
      # replaced by the die less the layer's openings.
      set obs_start [string first "\n  OBS\n" $text]
      set obs_text  [string range $text $obs_start end]
      dict for {layer rects} $openings {
        set lines {}
        foreach rect [uncovered $die_box $rects] {
          lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" \
            {*}[lmap value $rect {expr {$value / double($dbu)}}]]
        }
        if {![regsub "(\n    LAYER $layer ;\n)     RECT  \[^\n\]*\n" $obs_text \
              "\\1[join $lines \n]\n" obs_text]} {
          lappend failures "$layer has no obstruction to open"
        }
      }
      set text [string cat [string range $text 0 [expr {$obs_start - 1}]] $obs_text]
      set handle [open $lef w]
      puts -nonewline $handle $text
      close $handle
    }

    # ------------------------------------------------------------------------
    # Obstructions
    # ------------------------------------------------------------------------
    # A layer without openings must be blocked by one rectangle over the die.
    # On a layer with openings, no pin may lie under the obstruction, and
    # the obstruction must cover the die outside the openings.
    set routing_layers {}
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "ROUTING"} {
        lappend routing_layers [$layer getName]
      }
      if {[$layer getName] eq $supply_layer} break
    }
    set blocked {}
    set obstructions [dict create]
    foreach shape [lef_shapes $text "  OBS\n" "  END\n"] {
      lassign $shape layer rect
      set whole 1
      foreach value $rect limit $die_rect {
        if {abs($value - $limit) > 1e-6} {
          set whole 0
        }
      }
      if {$whole} {
        lappend blocked $layer
      }
      dict lappend obstructions $layer [lmap value $rect {expr {round($value * $dbu)}}]
    }
    set opened {}
    foreach layer $routing_layers {
      if {![dict exists $openings $layer]} {
        if {$layer ni $blocked} {
          lappend failures "$layer is not blocked over the die"
        }
        continue
      }
      lappend opened $layer
      set rects [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}]
      set covered {}
      foreach pin [dict get $pin_rects $layer] {
        lassign $pin name rect
        if {[uncovered $rect $rects] ne [list $rect]} {
          lappend covered $name
        }
      }
      if {[llength $covered]} {
        lappend failures "[llength $covered] pins under the $layer obstruction ([join [lrange $covered 0 4] {, }])"
      }
      set stray 0
      foreach piece [uncovered $die_box $rects] {
        incr stray [llength [uncovered $piece [dict get $openings $layer]]]
      }
      if {$stray} {
        lappend failures "$layer open outside the pin openings in $stray places"
      }
      puts [format "Abstract: %s open at %d pins, %d obstruction rectangles" \
        $layer [llength [dict get $pin_rects $layer]] [llength $rects]]
    }
    set described [lmap layer $routing_layers {expr {$layer in $opened ? "$layer (open at pins)" : $layer}}]
    puts "Abstract: [join $described {, }] blocked over the die"

    if {[llength $failures]} {
      error "Abstract: [join $failures {; }]"
    }
  }

  netlist {

    # ------------------------------------------------------------------------
    # Netlists
    # ------------------------------------------------------------------------
    # The plain netlist leaves out fill, decap and tap cells. The physical
    # one keeps them, with the supply connections of every cell.
    foreach lib $slow_libs {
      read_liberty $lib
    }
    read_db $database
    write_verilog -remove_cells {FILLER* DECAP* TAPCELL*} $out_dir/$top_module.v
    write_verilog -include_pwr_gnd $out_dir/${top_module}_physical.v
  }

  default {

    # ------------------------------------------------------------------------
    # Libraries and parasitics of the corner
    # ------------------------------------------------------------------------
    # One corner is loaded a session, because with several loaded every view
    # gets the slow clock-to-output. The macro has a typical view only, which
    # serves every corner.
    set corner_tag [string toupper $view]
    foreach lib $slow_libs {
      read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
    }

    read_db $database
    read_spef $layout_dir/$top_module.spef

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    # The model counts the clock port's driving cell into every arc, so the
    # view is written from a copy of the constraints without driving cells.
    set view_sdc $out_dir/func_$view.sdc
    set handle [open $view_sdc w]
    puts -nonewline $handle [regsub -all -line {^set_driving_cell .*\n} [file_text $func_sdc] ""]
    close $handle

    set ::clock_tree_built 1
    read_sdc $view_sdc
    set_propagated_clock [all_clocks]

    # The enable is left free, as in the router's repair, so that the view
    # also holds its arcs and those of the shift paths.
    unset_case_analysis [get_ports scan_en]

    # ------------------------------------------------------------------------
    # Paths through the SRAMs
    # ------------------------------------------------------------------------
    # The SRAM has a typical view only, so any arc of the model that rests
    # on a path into or out of a macro is an estimate. The view's header
    # names such ports, and says whether a macro path sets the minimum
    # period, which the model takes from the worst internal path.
    set macro_pins [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"]]
    set sram_ports {}
    foreach end [concat \
        [find_timing_paths -from [all_inputs] -to $macro_pins -path_delay min_max \
           -group_path_count 100000 -endpoint_path_count 1] \
        [find_timing_paths -from $macro_pins -to [all_outputs] -path_delay min_max \
           -group_path_count 100000 -endpoint_path_count 1]] {
      foreach point [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {[get_property $point is_port]} {
          lappend sram_ports [get_full_name $point]
        }
      }
    }
    set sram_ports [lsort -unique $sram_ports]
    set sram_ends {}
    foreach direction {-to -from} {
      foreach end [find_timing_paths $direction $macro_pins -path_delay max -sort_by_slack] {
        lappend sram_ends [list [get_property $end slack] $end]
      }
    }
    lassign [lindex [lsort -real -index 0 $sram_ends] 0] sram_setup sram_end
    set sram_clock  [get_name [get_property $sram_end endpoint_clock]]
    set clock_setup [get_property [lindex [find_timing_paths -path_group $sram_clock -path_delay max \
      -sort_by_slack] 0] slack]

    # ------------------------------------------------------------------------
    # Timing model
    # ------------------------------------------------------------------------
    set raw_lib $out_dir/${top_module}_${view}_raw.lib
    write_timing_model -library_name ${top_module}_$view $raw_lib

    # Header notes, and the die's area in place of the cells' area, which a
    # top would otherwise count for the block
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set die   [$block getDieArea]
    set die_area [format %.3f [expr {[$die dx] * double([$die dy]) / $dbu / $dbu}]]
    if {[llength $sram_ports]} {
      set port_note "Arcs at [join $sram_ports {, }] rest on the typical-only view of\
        $macro_master, derated by 10 %, and are estimates."
    } else {
      set port_note "No port path enters or leaves a $macro_master macro, whose view\
        is typical only and derated by 10 %."
    }
    if {$sram_setup > $clock_setup} {
      set period_note [format "The minimum period of %s, which clocks the macros, follows a\
        path with %.1f ps of setup slack that does not touch a macro. Paths into\
        and out of the macros keep %.1f ps." $sram_clock $clock_setup $sram_setup]
    } else {
      set period_note [format "The minimum period of %s follows a path into or out of a\
        macro, with %.1f ps of setup slack, and is an estimate." $sram_clock $sram_setup]
    }
    set sram_note "$port_note $period_note The clock latencies include the load of\
      the macros' clock pins on the shared tree, and are estimates to that extent."
    set header [concat \
      [list "/*"] \
      [wrap_lines " * " "$top_module timing model at the $corner_tag corner, written from\
        the routed block's extraction with the functional constraints and scan_en\
        left free. The kit's extraction rules describe one corner, so the models\
        of every corner rest on the same parasitics."] \
      [list " *"] \
      [wrap_lines " * " $sram_note] \
      [list " */"]]
    set text [file_text $raw_lib]
    set first [string first "\n" $text]
    set text [string cat [string range $text 0 $first] [join $header "\n"] "\n" \
      [string range $text [expr {$first + 1}] end]]
    if {![regsub {\n  comment : "";} $text \
          "\n  comment : \"$corner_tag corner, timing through the SRAM macros estimated\";" text]} {
      error "Timing model: no library comment in $raw_lib"
    }
    if {![regsub {(\n    area : )[0-9.]+;} $text "\\1$die_area;" text]} {
      error "Timing model: no cell area in $raw_lib"
    }
    set handle [open $out_dir/${top_module}_$view.lib w]
    puts -nonewline $handle $text
    close $handle
    puts "Timing model: $corner_tag, area $die_area um2, [llength $sram_ports] ports with paths through the SRAMs"
  }
}
