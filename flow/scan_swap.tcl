# ----------------------------------------------------------------------------
# scan_swap.tcl  -  swap every flop for its scan twin
# ----------------------------------------------------------------------------
source flow/settings.tcl
set out_dir [stage_dir floorplan]

read_db $build_dir/floorplan/$top_module.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Synthesis maps every register to DFFHQNx1 to x3, whose SDFH twin has the
# same QN output, so stored polarity is unchanged. Any other flop or latch
# has no twin here and stops the stage.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
      error "Scan swap: no scan twin for $master_name"
    }
    set name      [$inst getName]
    set placement [$inst getLocation]
    set orient    [$inst getOrient]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} {
      set net [dict get $nets $pin]
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable

    # Until the chains are stitched, each flop shifts its own output back
    # in, so that no scan input is left open or untimed.
    set output [dict get $nets QN]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "${name}_scan_loop"]
      [$scan_inst findITerm QN] connect $output
    }
    [$scan_inst findITerm SI] connect $output
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$placement
    incr swapped
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    error "Scan swap: [$inst getName] is a $master_name, which has no scan twin of the same polarity"
  }
}
puts "Scan swap: $swapped flops replaced by SDFH"

write_db $out_dir/${top_module}_scan.odb
