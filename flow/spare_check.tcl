# ----------------------------------------------------------------------------
# spare_check.tcl  -  spare cell islands of the final database
# ----------------------------------------------------------------------------
source flow/settings.tcl

# Inputs, of which SPARE_DATABASE can replace the database by another
# database or by a DEF
set database    $build_dir/eco/$top_module.odb
set island_file $build_dir/place/spare_islands.rpt
set chain_file  $build_dir/stitch/scan_chains.txt
if {[info exists ::env(SPARE_DATABASE)] && $::env(SPARE_DATABASE) ne ""} {
  set database $::env(SPARE_DATABASE)
}

# Spare cells taken by an ECO, from the settings and from SPARE_USED
if {![info exists spare_used]} {
  set spare_used {}
}
if {[info exists ::env(SPARE_USED)]} {
  lappend spare_used {*}$::env(SPARE_USED)
}

# Largest distance in um from an island's centre to the centre of one of
# its cells
set island_radius 5.0

set failures 0
proc result {item passed detail} {
  if {$passed} {
    puts [format "PASS %-9s %s" $item $detail]
  } else {
    puts [format "FAIL %-9s %s" $item $detail]
    incr ::failures
  }
}

proc first_faults {faults} {
  set text [join [lrange $faults 0 4] "; "]
  if {[llength $faults] > 5} {
    append text "; [expr {[llength $faults] - 5}] more"
  }
  return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set unreadable {}
foreach path [list $database $island_file $chain_file] {
  if {![file readable $path]} {
    lappend unreadable $path
  }
}
foreach name {spare_prefix spare_kinds spare_tie spare_reach} {
  if {![info exists $name]} {
    lappend unreadable "setting $name"
  }
}
if {[llength $unreadable]} {
  result inputs 0 "cannot read [join $unreadable {, }]"
  exit 1
}

# Kinds as a flat list of kind, base master and count
if {[llength [lindex $spare_kinds 0]] == 3} {
  set spare_kinds [concat {*}$spare_kinds]
}
set kinds [dict create]
foreach {kind master count} $spare_kinds {
  if {![string is integer -strict $count] || $count < 1} {
    result inputs 0 "spare_kinds gives $kind the count '$count'"
    exit 1
  }
  dict set kinds $kind [list $master $count]
}
if {![dict size $kinds] || [llength $spare_kinds] % 3 || ![string is double -strict $spare_reach]} {
  result inputs 0 "spare_kinds '$spare_kinds' or spare_reach '$spare_reach' cannot be read"
  exit 1
}

# Islands, one line each after the header, whose column names are read
set vt_names {R R L L SL SL RVT R LVT L SLVT SL}
set lines   [split [file_text $island_file] "\n"]
set header  [regexp -all -inline {\S+} [lindex $lines 0]]
set columns [lmap column {island x_um y_um clock vt} { lsearch -exact $header $column }]
if {-1 in $columns} {
  result inputs 0 "$island_file: header '[lindex $lines 0]' lacks island, x_um, y_um, clock or vt"
  exit 1
}
set islands [dict create]
set unread {}
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  lassign [lmap column $columns { lindex $fields $column }] island x y clock vt
  if {[regexp {^i\d+$} $island] && ![dict exists $islands $island]
      && [string is double -strict $x] && [string is double -strict $y]
      && $clock in {clk ring_clk} && [dict exists $vt_names $vt]} {
    dict set islands $island [dict create x $x y $y clock $clock vt [dict get $vt_names $vt]]
  } else {
    lappend unread [string trim $line]
  }
}
if {[llength $unread] || ![dict size $islands]} {
  result inputs 0 "$island_file: [dict size $islands] islands, [llength $unread] lines not read, first '[lindex $unread 0]'"
  exit 1
}

# Scan chains, each flop with the clocks of the chains that hold it
set chained [dict create]
set chain_clock ""
foreach line [split [file_text $chain_file] "\n"] {
  if {[regexp {^chain \d+ (\S+) \S+ \S+ \d+$} $line -> chain_clock]} continue
  if {[regexp {^\s+\d+ (\S+) [01]$} $line -> name] && $chain_clock ne ""} {
    dict lappend chained $name $chain_clock
  }
}
if {![dict size $chained]} {
  result inputs 0 "$chain_file lists no chained flop"
  exit 1
}

if {[file extension $database] eq ".def"} {
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Netlist queries
# ----------------------------------------------------------------------------
proc is_clock_gate {inst} {
  expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}
}

proc is_register {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"}
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {($direction eq "input" && [$iterm isInputSignal]) ||
        ($direction eq "output" && [$iterm isOutputSignal])} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master findMTerm CLK] eq "NULL" && ![is_clock_gate $inst]
        && [llength [signal_iterms $inst input]] == 1 && [llength [signal_iterms $inst output]] == 1}
}

proc center_um {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

# Base master and Vt of a kit cell
proc master_parts {inst} {
  set name [[$inst getMaster] getName]
  if {[regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
    return [list $base $vt]
  }
  return [list $name ""]
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Members by island and kind, the tie as kind tie
set members [dict create]
set strangers {}
set spare_insts {}
set spare_names [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string first $spare_prefix $name] != 0} continue
  set kind ""
  set island ""
  if {[regexp {^(i\d+)_(\w+)$} [string range $name [string length $spare_prefix] end] -> island rest]} {
    if {$rest eq "tie"} {
      set kind tie
    } elseif {[regexp {^([a-z0-9]+)_\d+$} $rest -> kind_name] && [dict exists $kinds $kind_name]} {
      set kind $kind_name
    }
  }
  if {$kind eq "" || ![dict exists $islands $island]} {
    lappend strangers $name
    continue
  }
  dict lappend members [list $island $kind] $inst
  lappend spare_insts $inst
  dict set spare_names $name $island
}

proc members_of {island kind} {
  set key [list $island $kind]
  expr {[dict exists $::members $key] ? [dict get $::members $key] : {}}
}

set used [dict create]
set unknown_used {}
foreach name $spare_used {
  if {[dict exists $spare_names $name]} {
    dict set used $name 1
  } else {
    lappend unknown_used $name
  }
}

# ----------------------------------------------------------------------------
# Islands: kinds, counts, place and Vt
# ----------------------------------------------------------------------------
# Missing and foreign cells are listed ahead of wrong masters, Vts and places
set expected [dict merge $kinds [dict create tie [list $spare_tie 1]]]
set faults [dict create count {} master {} vt {} place {}]
dict for {island entry} $islands {
  set x  [dict get $entry x]
  set y  [dict get $entry y]
  set vt [dict get $entry vt]
  dict for {kind target} $expected {
    lassign $target base count
    set insts [members_of $island $kind]
    if {[llength $insts] != $count} {
      dict lappend faults count "$island has [llength $insts] of $count $kind"
    }
    foreach inst $insts {
      lassign [master_parts $inst] cell_base cell_vt
      if {$cell_base ne $base} {
        dict lappend faults master "[$inst getName] is [[$inst getMaster] getName], not $base"
      }
      if {$cell_vt ne $vt} {
        dict lappend faults vt "[$inst getName] is [[$inst getMaster] getName], island $island is $vt"
      }
      lassign [center_um $inst] cell_x cell_y
      set distance [expr {hypot($cell_x - $x, $cell_y - $y)}]
      if {$distance > $island_radius} {
        dict lappend faults place [format "%s lies %.1f um from the centre of %s" [$inst getName] $distance $island]
      }
    }
  }
}
if {[llength $strangers]} {
  dict lappend faults count "[llength $strangers] instances named $spare_prefix* in no island or of no kind, first [lindex $strangers 0]"
}
set faults [concat {*}[dict values $faults]]
set island_cells [expr {1 + [tcl::mathop::+ {*}[lmap {kind target} $kinds { lindex $target 1 }]]}]
result islands [expr {![llength $faults]}] [expr {[llength $faults] ? [first_faults $faults] :
  [format "%d islands of %d cells (%d kinds and a tie), no other instance named %s*, every cell within %.1f um of its island's centre and in its Vt" \
    [dict size $islands] $island_cells [dict size $kinds] $spare_prefix $island_radius]}]

# ----------------------------------------------------------------------------
# Tie nets
# ----------------------------------------------------------------------------
# Every input of a spare logic cell and the D of a spare flop take the tie
# net, which the tie cell alone drives and which reaches no other island.
set faults {}
set tied_pins 0
dict for {island entry} $islands {
  set tie_name ${spare_prefix}${island}_low
  set tie_net [$block findNet $tie_name]
  if {$tie_net eq "NULL"} {
    lappend faults "no net $tie_name"
    continue
  }
  set drivers {}
  foreach iterm [$tie_net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend drivers [$inst getName]
    } elseif {![dict exists $spare_names [$inst getName]] || [dict get $spare_names [$inst getName]] ne $island} {
      lappend faults "$tie_name reaches [pin_name $iterm]"
    }
  }
  if {[llength [$tie_net getBTerms]]} {
    lappend faults "$tie_name reaches a port"
  }
  set tie_inst [lindex [members_of $island tie] 0]
  if {$tie_inst eq "" || $drivers ne [list [$tie_inst getName]]} {
    lappend faults "$tie_name is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not by its tie"
  }

  foreach kind [dict keys $kinds] {
    foreach inst [members_of $island $kind] {
      if {[dict exists $used [$inst getName]]} continue
      if {$kind eq "flop"} {
        set pins [list [$inst findITerm D]]
      } else {
        set pins [signal_iterms $inst input]
      }
      foreach iterm $pins {
        if {$iterm eq "NULL"} {
          lappend faults "[$inst getName] has no D"
        } elseif {[$iterm getNet] ne $tie_net} {
          lappend faults "[pin_name $iterm] on [net_name $iterm], not $tie_name"
        } else {
          incr tied_pins
        }
      }
    }
  }
}
result tied [expr {![llength $faults]}] [expr {[llength $faults] ? [first_faults $faults] :
  "$tied_pins spare inputs on their island's tie net, each tie net driven by its tie cell alone"}]

# ----------------------------------------------------------------------------
# Open outputs
# ----------------------------------------------------------------------------
set faults {}
set open_pins 0
foreach inst $spare_insts {
  set island [dict get $spare_names [$inst getName]]
  if {[dict exists $used [$inst getName]]} continue
  if {[$inst getName] eq "${spare_prefix}${island}_tie" || [is_register $inst]} continue
  foreach iterm [signal_iterms $inst output] {
    if {[$iterm getNet] ne "NULL"} {
      lappend faults "[pin_name $iterm] drives [net_name $iterm]"
    } else {
      incr open_pins
    }
  }
}
foreach name $unknown_used {
  lappend faults "spare_used names $name, which is no spare cell"
}
set skipped [lsort -dictionary [dict keys $used]]
set skipped_text [expr {[llength $skipped] ? "used cells skipped here and in tied ([llength $skipped]): [join $skipped {, }]" :
  "no used cell"}]
result outputs [expr {![llength $faults]}] [expr {[llength $faults] ? "[first_faults $faults] ($skipped_text)" :
  "$open_pins spare logic outputs unconnected, $skipped_text"}]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Clock of every register pin, through buffers, inverters and clock gates,
# with the first gate passed
set reached [dict create]
set missing_ports {}
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend missing_ports $clock
    continue
  }
  set pending [list [list [$port getNet] ""]]
  set seen [dict create]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net gate
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_register $inst]} {
        if {$pin eq "CLK"} {
          dict lappend reached [$inst getName] [list $clock $gate]
        }
        continue
      }
      if {[is_clock_gate $inst]} {
        if {$pin ne "CLK"} continue
        set next_gate [expr {$gate eq "" ? [$inst getName] : $gate}]
      } elseif {[is_repeater $inst]} {
        set next_gate $gate
      } else {
        continue
      }
      foreach output [signal_iterms $inst output] {
        if {[$output getNet] ne "NULL"} {
          lappend pending [list [$output getNet] $next_gate]
        }
      }
    }
  }
}

set faults [lmap clock $missing_ports { string cat "no clock port $clock" }]
set spare_flops {}
dict for {island entry} $islands {
  foreach inst [members_of $island flop] {
    lappend spare_flops $inst $island
  }
}
set flop_count [expr {[llength $spare_flops] / 2}]
foreach {inst island} $spare_flops {
  set clock [dict get $islands $island clock]
  set name  [$inst getName]
  if {![dict exists $reached $name]} {
    lappend faults "$name/CLK on [net_name [$inst findITerm CLK]], reached from no clock port"
    continue
  }
  foreach arrival [dict get $reached $name] {
    lassign $arrival from gate
    if {$from ne $clock} {
      lappend faults "$name/CLK on $from, island $island is on $clock"
    } elseif {$gate ne ""} {
      lappend faults "$name/CLK on $from behind clock gate $gate"
    }
  }
}
result clocks [expr {![llength $faults]}] [expr {[llength $faults] ? [first_faults $faults] :
  "$flop_count spare flops clocked from their island's clock port through buffers and inverters alone"}]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Scan enable pins through the buffers from scan_en
set enabled [dict create]
set port [$block findBTerm scan_en]
set pending [expr {$port ne "NULL" && [$port getNet] ne "NULL" ? [list [$port getNet]] : {}}]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [signal_iterms $inst output] {
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      dict set enabled [$inst getName] 1
    }
  }
}

set faults {}
foreach {inst island} $spare_flops {
  set clock [dict get $islands $island clock]
  set name  [$inst getName]
  if {![dict exists $chained $name]} {
    lappend faults "$name is in no chain"
  } elseif {[dict get $chained $name] ne [list $clock]} {
    lappend faults "$name is in chains of [join [dict get $chained $name] { and }], island $island is on $clock"
  }
  foreach pin {SI QN} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      lappend faults "$name/$pin is open"
    }
  }
  if {![dict exists $enabled $name]} {
    lappend faults "$name/SE on [net_name [$inst findITerm SE]], not on the scan_en tree"
  }
}
result chains [expr {![llength $faults]}] [expr {[llength $faults] ? [first_faults $faults] :
  "$flop_count spare flops in chains of their island's clock, SI and QN connected, SE on the scan_en tree"}]

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Straight-line distance from the centre of every register but the spares
# to the nearest island centre, as the spare stage measures it
set centres [lmap {island entry} $islands { list $island [dict get $entry x] [dict get $entry y] }]
set worst -1.0
set worst_register ""
set worst_island ""
set registers 0
foreach inst [$block getInsts] {
  if {![is_register $inst] || [string first $spare_prefix [$inst getName]] == 0} continue
  incr registers
  lassign [center_um $inst] x y
  set nearest 1e30
  foreach centre $centres {
    lassign $centre island island_x island_y
    set distance [expr {hypot($x - $island_x, $y - $island_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set nearest_island $island
    }
  }
  if {$nearest > $worst} {
    set worst $nearest
    set worst_register [$inst getName]
    set worst_island $nearest_island
  }
}
result reach [expr {$registers > 0 && $worst <= $spare_reach}] [expr {$registers == 0 ? "no register found" :
  [format "worst %s at %.1f um from %s (bound %.1f um, %d registers)" \
    $worst_register $worst $worst_island $spare_reach $registers]}]

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
# Fill, tap and decap cells and macros are left out of the standard-cell area
proc master_area {inst} {
  set master [$inst getMaster]
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] ||
      [regexp {^(FILLER|FILLERxp5|DECAPx\d+|TAPCELL)_} [[$inst getMaster] getName]]} continue
  set cell_area [expr {$cell_area + [master_area $inst]}]
}
set spare_area [tcl::mathop::+ 0.0 {*}[lmap inst $spare_insts { master_area $inst }]]

if {$failures} {
  puts "FAIL spare_check: $failures of 6 items failed"
  exit 1
}
puts [format "PASS spare_check: %d islands, %d cells, %.1f um^2 (%.2f %% of the standard-cell area), worst reach %.1f um" \
  [dict size $islands] [llength $spare_insts] $spare_area [expr {100.0 * $spare_area / $cell_area}] $worst]
