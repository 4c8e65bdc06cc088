# ----------------------------------------------------------------------------
# synth.tcl  -  gatesyn synthesis of the demodulator
# ----------------------------------------------------------------------------

# Output folder, constraints and RTL files
set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set platform $::env(FLOW_HOME)/platforms/asap7

foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
  }
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef

# Flops without a scan twin of the same polarity, latches and the scan
# flops themselves stay out, because the layout swaps every flop for its
# SDFH twin after the floorplan.
set_dont_use {DFFHQx4_* DFFL* DFFASRHQN* SDF* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# Registers keep their names and stored polarity, so that the layout's scan
# swap and the equivalence check can pair them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Array bits keep the default names by element (low_q[1][24]). Names over
# the whole array (-arrays bits) also join the rows of arrays with constant
# indexes, which the sign-off RTL comparison reads as separate words.
read_rtl -top mawenzi_pdcch {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gate cells stay as the wrapper instantiates them
set_dont_touch [get_cells *.u_icg]

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

write_netlist $out_dir/mawenzi_pdcch.v

report_results                > $out_dir/results.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_design_area            > $out_dir/area.rpt
report_checks -path_count 20  > $out_dir/paths.rpt

# ----------------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------------
set counts [dict create R 0 L 0 SL 0]
set handle [open $out_dir/cells.rpt]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(\d+)\s+[\d.]+\s+\S+_ASAP7_75t_(R|L|SL)$} $line -> count vt]} {
    dict incr counts $vt $count
  }
}
close $handle

set total 0
foreach count [dict values $counts] {
  incr total $count
}
set handle [open $out_dir/vt.rpt w]
foreach {vt name} {R RVT L LVT SL SLVT} {
  puts $handle [format "%-5s %7d  %5.1f %%" $name [dict get $counts $vt] [expr {100.0 * [dict get $counts $vt] / $total}]]
}
close $handle
