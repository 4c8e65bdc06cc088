# ----------------------------------------------------------------------------
# port_model_slack.tcl  -  port slacks of a block's timing model
# ----------------------------------------------------------------------------
source flow/settings.tcl
set step     $::env(PORT_MODEL_STEP)
set corner   $::env(PORT_MODEL_CORNER)
set sdc_file $::env(PORT_MODEL_SDC)
set out_file $::env(PORT_MODEL_OUT)

if {![file readable $sdc_file]} {
  error "Port model: cannot read $sdc_file"
}

# Kit libraries of the corner, for the port drivers and the netlist
set corner_tag [string toupper $corner]
foreach lib $slow_libs {
  read_liberty [string map [list _SS_ _${corner_tag}_] $lib]
}

# Reference registers of the hand-off SDC, one a clock
set sdc_text [file_text $sdc_file]
set references [dict create]
foreach {line clock pin} [regexp -all -inline -line -- \
    {-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{(\S+)\}\]} $sdc_text] {
  dict set references $clock $pin 1
}
if {![dict size $references]} {
  error "Port model: no port delay of $sdc_file names a reference register"
}
dict for {clock pins} $references {
  if {[dict size $pins] != 1} {
    error "Port model: $clock has [dict size $pins] reference registers in $sdc_file"
  }
}

switch -- $step {

  reference {

    # ------------------------------------------------------------------------
    # Reference latency
    # ------------------------------------------------------------------------
    # The early and late arrival of the rising edge at each reference
    # register, on the block's netlist and extraction with the hand-off SDC.
    # The model holds no register, so the wrapper counts the port delays from
    # these figures.
    read_verilog $::env(PORT_MODEL_NETLIST)
    link_design $top_module
    read_spef $::env(PORT_MODEL_SPEF)
    read_sdc $sdc_file

    set handle [open $out_file w]
    dict for {clock pins} $references {
      set pin [lindex [dict keys $pins] 0]
      with_output_to_variable text {report_arrival -digits 3 [get_pins $pin]}
      if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "Port model: no rising arrival of $clock at $pin"
      }
      puts $handle [format "%-10s %10.3f %10.3f %s" $clock $early $late $pin]
      puts [format "Port model: %s reference %s, early %.3f ps, late %.3f ps" $clock $pin $early $late]
    }
    close $handle
  }

  ports {

    # ------------------------------------------------------------------------
    # Wrapper of the model
    # ------------------------------------------------------------------------
    # Every pin of the model cell is brought out to a port of the same name,
    # with buses as in the block.
    read_liberty $::env(PORT_MODEL_LIB)
    set cell [get_lib_cells -quiet */$top_module]
    if {[llength $cell] != 1} {
      error "Port model: $::env(PORT_MODEL_LIB) holds no cell $top_module"
    }
    set buses [dict create]
    set directions [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
      set name [get_name $pin]
      if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
      } else {
        set base $name
        dict set buses $base {}
      }
      dict set directions $base [get_property $pin direction]
    }
    set bases [lsort [dict keys $buses]]
    set wrapper ${top_module}_model_top
    set lines [list "module $wrapper ([join $bases {, }]);"]
    foreach base $bases {
      set bits [dict get $buses $base]
      set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
      lappend lines "  [dict get $directions $base] $range$base;"
    }
    lappend lines "  $top_module u_block ([join [lmap base $bases {string cat . $base ( $base )}] {, }]);" \
      "endmodule"
    set wrapper_file [file rootname $out_file]_top.v
    set handle [open $wrapper_file w]
    puts $handle [join $lines "\n"]
    close $handle
    read_verilog $wrapper_file
    link_design $wrapper

    # ------------------------------------------------------------------------
    # Constraints
    # ------------------------------------------------------------------------
    # The hand-off SDC as written, but for the port delays and the case
    # analysis. Each delay counts from its reference register, whose latency
    # is added to it: the late arrival where the register launches (input
    # max) or captures for hold (output min), the early one otherwise. The
    # model was written with scan_en free and holds no gate that a constant
    # could switch, so its case analysis is left out.
    set latency [dict create]
    foreach line [split [string trim [file_text $::env(PORT_MODEL_REFERENCE)]] "\n"] {
      lassign $line clock early late
      dict set latency $clock [dict create early $early late $late]
    }
    set pattern {^(set_(input|output)_delay) (-?[0-9.]+) (-clock \[get_clocks \{(\S+)\}\]) (?:-(min|max) )?(.*)-reference_pin \[get_pins \{\S+\}\] (.*)$}
    set written {}
    set moved 0
    foreach line [split $sdc_text "\n"] {
      if {[string match "current_design *" $line] || [string match "set_case_analysis *" $line]} continue
      if {[string match "#*" $line] || [string first -reference_pin $line] < 0} {
        lappend written $line
        continue
      }
      if {![regexp $pattern $line -> command direction value clock_words clock sides middle ports]} {
        error "Port model: unread port delay in $sdc_file: $line"
      }
      if {![dict exists $latency $clock]} {
        error "Port model: no reference latency of $clock"
      }
      if {$sides eq ""} {
        set sides {max min}
      }
      foreach side $sides {
        set late_side [expr {($direction eq "input") == ($side eq "max")}]
        set shift [dict get $latency $clock [expr {$late_side ? "late" : "early"}]]
        set moved_value [expr {$direction eq "input" ? $value + $shift : $value - $shift}]
        lappend written [format "%s %.4f %s -%s %s%s" $command $moved_value $clock_words $side $middle $ports]
      }
      incr moved
    }
    set wrapper_sdc [file rootname $out_file]_top.sdc
    set handle [open $wrapper_sdc w]
    puts $handle [join $written "\n"]
    close $handle
    puts "Port model: $moved port delays moved to the clock ports"

    read_sdc $wrapper_sdc

    # ------------------------------------------------------------------------
    # Slack of every signal port
    # ------------------------------------------------------------------------
    # Setup at SS and hold at FF in ps, or none where no path is timed
    set side [expr {$corner eq "ff" ? "min" : "max"}]
    set clock_ports {}
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
      }
    }
    set ports [dict create]
    foreach port [concat [all_inputs] [all_outputs]] {
      set name [get_full_name $port]
      if {$name ni $clock_ports} {
        dict set ports $name $port
      }
    }
    set handle [open $out_file w]
    set timed 0
    foreach name [lsort -dictionary [dict keys $ports]] {
      set port [dict get $ports $name]
      set from_to [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
      set slack none
      foreach path [find_timing_paths $from_to $port -path_delay $side -group_path_count 1] {
        set slack [format %.3f [get_property $path slack]]
      }
      if {$slack ne "none"} {
        incr timed
      }
      puts $handle [format "%-24s %10s" $name $slack]
    }
    close $handle
    puts "Port model: $corner_tag $side slack of $timed timed ports written to $out_file"
  }

  default {
    error "Port model: unknown step $step"
  }
}
