source [file join [file dirname [info script]] .. flow settings.tcl]

set faults 0
proc fail {text} {
  puts "FAIL $text"
  incr ::faults
}
proc pass {text} {
  puts "ok   $text"
}

# the targets, judged at the slow corner; at the fast one the figures are only reported
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
set judged [expr {$corner eq "slow"}]
set clock clk
set latency_max $::env(CTS_LATENCY_MAX)
set skew_max $::env(CTS_SKEW_MAX)
set port_latency_max $::env(PORT_CLOCK_LATENCY_TARGET)
set port_latency_min [expr {$::env(PORT_CLOCK_LATENCY_TARGET) - $::env(PORT_CLOCK_LATENCY_TOLERANCE)}]

# the layout at one corner, on the extracted parasitics of the same layout
set libraries [dict get [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $libraries $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
if {![info exists ::env(CHECK_SPEF)]} {
  puts "FAIL no extracted parasitics given (CHECK_SPEF)"
  exit 1
}
read_spef $::env(CHECK_SPEF)
puts "     corner $corner, layout $::env(CHECK_DEF), parasitics $::env(CHECK_SPEF)"

# Port delays play no part in clock arrivals, so the constraints are read as before the tree, which spares
# the search for a reference pin, and the clocks are then propagated.
set ::clock_tree_built 0
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
sta::worst_slack_cmd max

# Arrival of the rising clock at a sink, midway between its early and late arrivals, in ps. The derates
# are symmetric, so this is the arrival without on-chip variation. The early and late arrivals themselves,
# with the 5% derates, are kept beside it.
proc arrival {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "* $::clock ^ *" " [$path tag] "]} {
          lappend found [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {![llength $found]} {
    return ""
  }
  set early [tcl::mathfunc::min {*}$found]
  set late [tcl::mathfunc::max {*}$found]
  set ::early_arrival($pin) [sta::time_sta_ui $early]
  set ::late_arrival($pin) [sta::time_sta_ui $late]
  expr {[sta::time_sta_ui [expr {($early + $late) / 2}]]}
}

proc judge {failed text_fail text_pass} {
  if {!$::judged} {
    return
  } elseif {$failed} {
    fail $text_fail
  } else {
    pass $text_pass
  }
}

# sinks: the clock pins of registers and macros (a register file has two), not the clock gates
set sinks [dict create]
set early_arrivals [dict create]
set late_arrivals [dict create]
set unclocked {}
set macro_pins 0
set registers [dict create]
foreach pin [all_registers -clock $clock -clock_pins] {
  set cell [get_cells -of_objects $pin]
  dict set registers [get_full_name $cell] $cell
}
dict for {name cell} $registers {
  set master [get_property [get_lib_cells -of_objects $cell] name]
  if {[string match ICG* $master]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == input && is_clock"] {
    if {$master in $::env(MACRO_MASTERS)} {
      incr macro_pins
    }
    set time [arrival $pin]
    if {$time eq ""} {
      lappend unclocked [get_full_name $pin]
    } else {
      dict set sinks [get_full_name $pin] $time
      dict set early_arrivals [get_full_name $pin] $::early_arrival($pin)
      dict set late_arrivals [get_full_name $pin] $::late_arrival($pin)
    }
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] sinks get no rising clock, such as [lrange $unclocked 0 2]"
}

set times [dict values $sinks]
set first [tcl::mathfunc::min {*}$times]
set last [tcl::mathfunc::max {*}$times]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
foreach {pin time} $sinks {
  if {$time == $first} { set first_pin $pin }
  if {$time == $last} { set last_pin $pin }
}
puts [format "     %d sinks of %s (%d macro clock pins): %.1f to %.1f ps, mean %.1f ps" \
  [dict size $sinks] $clock $macro_pins $first $last $mean]
puts "     earliest $first_pin, latest $last_pin"
puts "     arrivals midway between early and late, the tree without the 5% derates"
set early_first [tcl::mathfunc::min {*}[dict values $early_arrivals]]
set late_last [tcl::mathfunc::max {*}[dict values $late_arrivals]]
foreach {pin time} $early_arrivals {
  if {$time == $early_first} { set early_pin $pin }
}
foreach {pin time} $late_arrivals {
  if {$time == $late_last} { set late_pin $pin }
}
puts [format "     with the derates: earliest early arrival %.1f ps (%s), latest late arrival %.1f ps (%s), spread %.1f ps" \
  $early_first $early_pin $late_last $late_pin [expr {$late_last - $early_first}]]
if {!$judged} {
  puts [format "     insertion delay %.1f ps, skew %.1f ps, reported only at the %s corner" $last [expr {$last - $first}] $corner]
}
judge [expr {$last > $latency_max}] [format "insertion delay %.1f ps, over %d ps" $last $latency_max] \
  [format "insertion delay %.1f ps, at most %d ps" $last $latency_max]
judge [expr {$last - $first > $skew_max}] [format "skew %.1f ps, over %d ps" [expr {$last - $first}] $skew_max] \
  [format "skew %.1f ps, at most %d ps" [expr {$last - $first}] $skew_max]

# port registers: those that a data input reaches first, and those that start a path to an output
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ref_clk rst_n ref_rst_n scan_en}} {
    lappend data_inputs $port
  }
}
set port_cells {}
foreach path [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] eq "input"} {
    lappend port_cells [get_cells -of_objects $pin]
  }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 8 \
                -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {[get_property $pin direction] eq "input"} {
    lappend port_cells [get_cells -of_objects $pin]
  }
}
set port_times {}
set outside {}
set seen [dict create]
foreach cell $port_cells {
  if {[dict exists $seen [get_full_name $cell]]} {
    continue
  }
  dict set seen [get_full_name $cell] 1
  foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} {
      continue
    }
    set time [dict get $sinks $name]
    if {![llength $port_times] || $time < [tcl::mathfunc::min {*}$port_times]} {
      set port_first $name
    }
    lappend port_times $time
    if {$time < $port_latency_min || $time > $port_latency_max} {
      lappend outside [format "%s (%.1f ps)" $name $time]
    }
  }
}
if {![llength $port_times]} {
  fail "no port register found"
} else {
  puts [format "     %d port registers: %.1f to %.1f ps, mean %.1f ps" [llength $port_times] \
    [tcl::mathfunc::min {*}$port_times] [tcl::mathfunc::max {*}$port_times] \
    [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]]
  puts "     earliest port register $port_first"
}
judge [llength $outside] \
  "[llength $outside] port registers clocked outside $port_latency_min to $port_latency_max ps, such as [lrange $outside 0 2]" \
  "port registers clocked within $port_latency_min to $port_latency_max ps"

# spare flops: never the latest sink, and within the span of the other registers, so that they leave the port
# registers' window as it is
set spare_times {}
set register_times {}
dict for {name time} $sinks {
  set cell [get_cells -of_objects [get_pins $name]]
  if {[get_property [get_lib_cells -of_objects $cell] name] in $::env(MACRO_MASTERS)} {
    continue
  }
  if {[string match spare_* [get_full_name $cell]]} {
    lappend spare_times $time
    lappend spare_names $name
  } else {
    lappend register_times $time
  }
}
if {![llength $spare_times]} {
  puts "     no spare flops"
} else {
  set register_first [tcl::mathfunc::min {*}$register_times]
  set register_last [tcl::mathfunc::max {*}$register_times]
  set spare_first [tcl::mathfunc::min {*}$spare_times]
  set spare_last [tcl::mathfunc::max {*}$spare_times]
  puts [format "     %d spare flops: %.1f to %.1f ps, other registers %.1f to %.1f ps" [llength $spare_times] \
    $spare_first $spare_last $register_first $register_last]
  judge [expr {$spare_first < $register_first || $spare_last > $register_last}] \
    [format "spare flops clocked from %.1f to %.1f ps, outside the other registers' %.1f to %.1f ps" \
      $spare_first $spare_last $register_first $register_last] \
    "spare flops clocked within the other registers' arrivals, none the latest sink"
}

if {$faults} {
  puts "FAIL $faults faults"
  exit 1
}
