# ----------------------------------------------------------------------------
# status_fallback_map.tcl  -  STATUS FALLBACK mapped onto the base's spares
# ----------------------------------------------------------------------------
source flow/settings.tcl
set out_dir   $::env(FALLBACK_LAYOUT)
set base_dir  $::env(SPARES_BUILD)
file mkdir $out_dir

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $base_dir/eco/$top_module.odb
read_spef $base_dir/eco/$top_module.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::dbu}
}

proc center {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc register {name} {
  foreach inst [$::block getInsts] {
    set plain [string map {\\ ""} [$inst getName]]
    if {[string equal -length [string length "$name\$"] "$name\$" $plain]} {
      return $inst
    }
  }
  error "ECO map: no register $name"
}

# ----------------------------------------------------------------------------
# Nets to join
# ----------------------------------------------------------------------------
# Each target's nets come from flow/net_functions.py. Of those with the wanted
# polarity, the ECO takes the one with a pin nearest the gate that joins it.
set taps [dict create]
set handle [open $out_dir/taps.txt]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line target net polarity
  dict lappend taps "$target $polarity" $net
}
close $handle

# Each target's nets come from flow/net_functions.py. A new branch loads the
# net's driver, so a tap goes on the nearest net of the wanted polarity among
# those whose paths keep at least the tap slack at SS, or, where none does,
# on the net with the most slack.
set tap_slack   100.0
set tap_choices {}

proc driver_slack {net} {
  set slack 1e30
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {[string is double -strict $value]} {
      set slack [expr {min($slack, $value)}]
    }
  }
  return $slack
}

proc tap {target polarity x y} {
  if {![dict exists $::taps "$target $polarity"]} {
    error "ECO map: no net gives $target in $polarity polarity"
  }
  set candidates {}
  foreach name [dict get $::taps "$target $polarity"] {
    set net [$::block findNet $name]
    set gap 1e30
    foreach iterm [$net getITerms] {
      lassign [center [$iterm getInst]] pin_x pin_y
      set gap [expr {min($gap, abs($pin_x - $x) + abs($pin_y - $y))}]
    }
    lappend candidates [list $name [driver_slack $net] $gap]
  }
  set best_slack [tcl::mathfunc::max {*}[lmap candidate $candidates { lindex $candidate 1 }]]
  set floor [expr {min($best_slack, $::tap_slack)}]
  set chosen ""
  set chosen_gap 1e30
  foreach candidate $candidates {
    lassign $candidate name slack gap
    if {$slack >= $floor && $gap < $chosen_gap} {
      set chosen $name
      set chosen_gap $gap
    }
  }
  set slack [lindex [lindex $candidates [lsearch -index 0 $candidates $chosen]] 1]
  if {"$target $polarity $chosen" ni $::tap_choices} {
    lappend ::tap_choices "$target $polarity $chosen" [format "%.1f ps" $slack]
  }
  return $chosen
}

# ----------------------------------------------------------------------------
# Islands
# ----------------------------------------------------------------------------
set islands {}
set handle [open $base_dir/place/spare_islands.rpt]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line name x y clock vt
  lappend islands [list $name $x $y $clock $vt]
}
close $handle

# Islands passed over. On the base of release 1.5 the held wiring around the
# islands by the ring node and the fetch register left fewer M2 to M4 tracks
# than the ECO's new nets needed, and routing ended with 10 markers (run
# mend-3).
set islands_passed_over {i34 i35 i37 i38}
set islands [lsearch -all -inline -index 0 -not -regexp $islands "^([join $islands_passed_over |])\$"]

proc nearest_islands {x y clock count} {
  set ranked {}
  foreach island $::islands {
    lassign $island name island_x island_y island_clock
    if {$island_clock ne $clock} continue
    lappend ranked [list [expr {hypot($island_x - $x, $island_y - $y)}] $name]
  }
  lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] { lindex $entry 1 }
}

proc centroid {names} {
  set sum_x 0.0
  set sum_y 0.0
  foreach name $names {
    lassign [center [register $name]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
}

# The flag's clear is the fetch request's rise, which the fetch request's
# register and a spare flop give, so no ECO net lies on a path from the FFT
# port. The flag, its clear and its read stand by the fetch request's
# register and take both flops of their island. The delayed event bit sits
# by the event port's registers, on another island, and the holding bit by
# the status mirror's core side.
lassign [center [register u_ingest.cfg_fetch]] flag_x flag_y
set flag_island [lindex [nearest_islands $flag_x $flag_y clk 1] 0]
lassign [center [register u_events.llr_evt_flags[3]]] set_x set_y
set set_island [lindex [lsearch -all -inline -not -exact [nearest_islands $set_x $set_y clk 2] $flag_island] 0]
lassign [centroid {u_cfg_core.st_data[8] u_cfg_core.st_req}] hold_x hold_y
set hold_island [lindex [lsearch -all -inline -not -exact [nearest_islands $hold_x $hold_y clk 2] $flag_island] 0]
set hold_number [expr {$hold_island eq $set_island ? 1 : 0}]

# The mirror bit and the read path sit by the ring side of the mirror and
# the ring output register of bit 3.
lassign [centroid {u_ring_node.core_status[8] u_ring_node.ring_out_data[3]}] ring_x ring_y
lassign [nearest_islands $ring_x $ring_y ring_clk 2] ring_island ring_second

proc spare {island kind number} {
  set name ${::spare_prefix}${island}_${kind}_$number
  if {[$::block findInst $name] eq "NULL"} {
    error "ECO map: no spare $name"
  }
  return $name
}

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------
# The five new registers keep the RTL's polarity, so each spare flop stores
# the RTL register's value and its QN gives the complement.
set flag_flop     [spare $flag_island flop 0]
set fetch_flop    [spare $flag_island flop 1]
set event_flop    [spare $set_island flop 0]
set hold_flop     [spare $hold_island flop $hold_number]
set mirror_flop   [spare $ring_island flop 0]
set read_register [register u_ring_node.ring_out_data[3]]
set flag_n        [[[$block findInst $flag_flop] findITerm QN] getNet]
set fetch_n       [[[$block findInst $fetch_flop] findITerm QN] getNet]
set event_n       [[[$block findInst $event_flop] findITerm QN] getNet]
set hold_n        [[[$block findInst $hold_flop] findITerm QN] getNet]
set mirror_n      [[[$block findInst $mirror_flop] findITerm QN] getNet]
set read_old      [[$read_register findITerm D] getNet]

set flag_n        [$flag_n getName]
set fetch_n       [$fetch_n getName]
set event_n       [$event_n getName]
set hold_n        [$hold_n getName]
set mirror_n      [$mirror_n getName]
set read_old      [$read_old getName]

# Each gate: instance, then pin and net pairs, output last
# The flag as read (RTL slot_fallback) is the fetch rise's choice between the
# delayed event bit and the kept flag; the kept flag takes the event bit or
# the flag as read, and the core reset.
# The netlist holds the fetch request only in its complement, and the
# island's two inverters serve the fetch rise and the flag's complement, so
# a NAND2 with both inputs on the complement gives the fetch request.
set fetch_net_n [tap cfg_fetch complement $flag_x $flag_y]

# The event bit drives the output port llr_evt_flags[3] through a weak
# inverter and the port's buffer. A branch before the buffer slowed the port
# by 15 to 39 ps at SS, so the bit is taken from the port's own net behind
# the buffer, by the event island, whose inverter drives the long net to the
# flag's island.
set event_net {llr_evt_flags[3]}
if {$event_net ni [dict get $taps "event_fallback true"]} {
  error "ECO map: $event_net does not carry the event port's FALLBACK flag"
}
lappend tap_choices "event_fallback true $event_net" [format "%.1f ps" [driver_slack [$block findNet $event_net]]]
set gates [list \
  [list [spare $flag_island nand2 1] A $fetch_net_n B $fetch_net_n Y eco_fetch] \
  [list $fetch_flop D eco_fetch] \
  [list [spare $flag_island nand2 0] A eco_fetch B $fetch_n Y eco_started_n] \
  [list [spare $flag_island inv 0] A eco_started_n Y eco_started] \
  [list $event_flop D $event_net] \
  [list [spare $set_island inv 0] A $event_net Y eco_event_n] \
  [list [spare $flag_island aoi22 0] \
     A1 eco_started A2 $event_n B1 eco_started_n B2 $flag_n Y eco_fallback] \
  [list [spare $flag_island inv 1] A eco_fallback Y eco_fallback_n] \
  [list [spare $flag_island aoi21 0] \
     A1 eco_event_n A2 eco_fallback_n B [tap core_reset true $flag_x $flag_y] \
     Y eco_fallback_d] \
  [list $flag_flop D eco_fallback_d] \
  [list [spare $hold_island aoi22 0] \
     A1 [tap store true $hold_x $hold_y] A2 eco_fallback_n B1 [tap store complement $hold_x $hold_y] B2 $hold_n \
     Y eco_hold_d] \
  [list $hold_flop D eco_hold_d] \
  [list [spare $ring_island nor2 0] A $hold_n B [tap ring_reset true $ring_x $ring_y] Y eco_mirror_new] \
  [list [spare $ring_island inv 0] A eco_mirror_new Y eco_mirror_new_n] \
  [list [spare $ring_island inv 1] A [tap mirror_hold true $ring_x $ring_y] Y eco_mirror_take] \
  [list [spare $ring_island aoi22 0] \
     A1 [tap mirror_hold true $ring_x $ring_y] A2 $mirror_n B1 eco_mirror_take B2 eco_mirror_new_n \
     Y eco_mirror_d] \
  [list $mirror_flop D eco_mirror_d] \
  [list [spare $ring_island nor2 1] \
     A [tap read_hit complement $ring_x $ring_y] B [tap status_address complement $ring_x $ring_y] \
     Y eco_status_read] \
  [list [spare $ring_second inv 0] A $mirror_n Y eco_mirror_q] \
  [list [spare $ring_island aoi21 0] A1 eco_status_read A2 eco_mirror_q B $read_old Y eco_read_bit_n] \
  [list [spare $ring_second inv 1] A eco_read_bit_n Y eco_read_bit]]

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------
set edits {}
set new_nets {}
foreach gate $gates {
  set name [lindex $gate 0]
  set inst [$block findInst $name]
  if {[$inst isDoNotTouch]} {
    lappend edits "release $name"
  }
  foreach {pin net} [lrange $gate 1 end] {
    if {[string match eco_* $net] && $net ni $new_nets} {
      lappend new_nets $net
      lappend edits "create_net $net"
    }
    if {[[$inst findITerm $pin] getNet] ne "NULL"} {
      lappend edits "disconnect $name $pin"
    }
    lappend edits "connect $name $pin $net"
  }
}
lappend edits "disconnect [$read_register getName] D"
lappend edits "connect [$read_register getName] D eco_read_bit"

set handle [open $out_dir/edits.txt w]
puts $handle "# STATUS FALLBACK on the base's spares, written by flow/status_fallback_map.tcl"
puts $handle [join $edits "\n"]
close $handle

set handle [open $out_dir/mapping.rpt w]
puts $handle [format "flag island %s by %.1f %.1f um, event island %s by %.1f %.1f um" \
  $flag_island $flag_x $flag_y $set_island $set_x $set_y]
puts $handle [format "holding island %s by %.1f %.1f um" $hold_island $hold_x $hold_y]
puts $handle [format "ring islands %s and %s by %.1f %.1f um" $ring_island $ring_second $ring_x $ring_y]
foreach {choice slack} $tap_choices {
  puts $handle [format "tap %-46s slack %s" $choice $slack]
}
foreach gate $gates {
  set inst [$block findInst [lindex $gate 0]]
  puts $handle [format "%-24s %-20s %s" [lindex $gate 0] [[$inst getMaster] getName] [lrange $gate 1 end]]
}
close $handle
puts [file_text $out_dir/mapping.rpt]
puts "ECO map: [llength $gates] cells, [llength $new_nets] new nets, [llength $edits] edits"
