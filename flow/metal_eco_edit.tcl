# ----------------------------------------------------------------------------
# metal_eco_edit.tcl  -  netlist edits of a metal-only ECO
# ----------------------------------------------------------------------------
source flow/settings.tcl
set base_dir $::env(METAL_ECO_BASE)
set eco_dir  $::env(METAL_ECO_DIR)
file mkdir $eco_dir

read_db $base_dir/$top_module.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edit list
# ----------------------------------------------------------------------------
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "metal ECO: no instance $name"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set inst [find_inst $inst_name]
  if {[$inst isDoNotTouch]} {
    error "metal ECO: $inst_name is dont_touch, release it first"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getSigType] ne "SIGNAL"} {
    error "metal ECO: $inst_name has no signal pin $pin"
  }
  return $iterm
}

# Clock nets and dont_touch nets stay as they are, but for the tie nets of
# spares, whose inputs the ECO takes
proc tie_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc check_net {net} {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || ([$net isDoNotTouch] && ![tie_net $net])} {
    error "metal ECO: net [$net getName] is [$net getSigType], special or dont_touch"
  }
}

# A dont_touch tie net is freed only while the pin is taken off it
proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  check_net $net
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

set released {}
set edits 0
foreach line [split [file_text $::env(METAL_ECO_EDITS)] "\n"] {
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} continue
  incr edits
  lassign $words command first second third
  switch -- $command {
    release {
      [find_inst $first] setDoNotTouch 0
      lappend released $first
    }
    create_net {
      if {[$block findNet $first] ne "NULL"} {
        error "metal ECO: net $first exists"
      }
      odb::dbNet_create $block $first
    }
    disconnect {
      detach [find_iterm $first $second]
    }
    connect {
      set net [$block findNet $third]
      if {$net eq "NULL"} {
        error "metal ECO: no net $third"
      }
      check_net $net
      set iterm [find_iterm $first $second]
      detach $iterm
      $iterm connect $net
    }
    default {
      error "metal ECO: unknown edit '$line'"
    }
  }
}
puts "metal ECO: $edits edits, [llength $released] cells released"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
write_db $eco_dir/edited.odb
write_def $eco_dir/edited.def
