source [file join [file dirname [info script]] context_read.tcl]

# One timing session of the hand-off netlist and parasitics at one corner and in one mode: the block alone under
# its own constraints, or its two copies flat in the context top under the NIC's. Figures go to CHECK_FIGURES,
# one line each, for flat_compare.py.
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set session $::env(CHECK_SESSION)
set figures_file $::env(CHECK_FIGURES)
set work_dir [file rootname $figures_file]
set copies [read_session $session $corner $work_dir]

set out [open $figures_file w]
puts $out "session $session corner $corner mode $mode netlist $::env(CHECK_NETLIST)"

# parasitics
# A driver without parasitics is accepted only where its net has no load, such as an unread bit of a port or an
# unused output of a cell; a partly annotated net is a fault.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set section ""
set dangling 0
# an unconnected output pin has no net, which the query below reports
suppress_msg 101
foreach line [split $annotation \n] {
  if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
    set section [expr {$partial eq "" ? "none" : "partial"}]
    puts $out "annotation $section $count"
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section ne "none"} {
      puts $out "fault partly annotated driver $name"
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
      set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      puts $out "fault unannotated driver $name not found"
      continue
    }
    set loads [expr {[llength $net] ? [get_pins -quiet -of_objects $net -filter "direction == input"] : {}}]
    if {[llength $loads]} {
      puts $out "fault unannotated driver $name with [llength $loads] loads"
    } else {
      incr dangling
    }
  } elseif {[regexp {^  (\S+)$} $line -> name]} {
    puts $out "fault partly annotated load $name"
  } elseif {[string trim $line] ne ""} {
    puts $out "fault unparsed annotation line {$line}"
  }
}
unsuppress_msg 101
puts $out "annotation dangling $dangling"

# constraints
set ::clock_tree_built 1
if {$session eq "flat"} {
  read_sdc $::env(CONTEXT_SDC)
} else {
  read_sdc $::env(CHECK_SDC)
}
foreach clock [all_clocks] {
  puts $out "clock [get_name $clock] period [get_property $clock period] propagated [get_property $clock is_propagated]"
}
sta::worst_slack_cmd max


# clock arrivals at each copy's registers (macros, clock gates and synchronizer inputs counted apart), from the
# copy's clk pin
set macro_cells {fakeregfile_128x64 fakeram_256x128 fakeram_256x64 fakeram7_64x256}
set register_mean [dict create]
set pin_arrival [dict create]
set pin_late [dict create]
proc first_loads {copy port} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects [get_nets [prefix $copy]$port] -filter "direction == input"] {
    if {![get_property [get_cells -of_objects $pin] is_hierarchical]} {
      lappend loads $pin
    }
  }
  return $loads
}
foreach copy $copies {
  set pin_times {}
  foreach clock {clk ref_clk} {
    set loads [lsearch -all -inline -glob [lmap pin [first_loads $copy $clock] {get_full_name $pin}] "[prefix $copy]*"]
    if {[llength $loads] != 1} {
      puts $out "fault copy {$copy} $clock pin has [llength $loads] loads inside: $loads"
      dict set pin_times $clock 0
      continue
    }
    set first [get_pins [lindex $loads 0]]
    dict set pin_times $clock [arrival $first $clock]
    dict set pin_late $copy $clock [arrival $first $clock max]
    puts $out [format "clock_pin copy {%s} %s arrival %.2f slew %.2f load %s" $copy $clock [dict get $pin_times $clock] \
      [expr {[get_property $first slew_max]}] [get_full_name $first]]
  }
  dict set pin_arrival $copy $pin_times
  foreach clock {clk ref_clk} {
    set times {}
    set macro_times {}
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      set name [get_full_name $pin]
      if {$copy ne "" && ![string match "$copy/*" $name]} {
        continue
      }
      if {$copy eq "" && [string match "u_port*" $name]} {
        continue
      }
      set time [arrival $pin $clock]
      if {$time eq ""} {
        puts $out "fault clock $clock does not reach $name"
        continue
      }
      if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name] in $macro_cells} {
        lappend macro_times [expr {$time - [dict get $pin_times $clock]}]
      } else {
        lappend times [expr {$time - [dict get $pin_times $clock]}]
      }
    }
    puts $out "clock_registers copy {$copy} $clock [summary $times]"
    puts $out "clock_macros copy {$copy} $clock [summary $macro_times]"
    if {[llength $times]} {
      dict set register_mean $copy $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
}

set boundary [boundary_bits $session]
puts $out "boundary_bits [llength $boundary]"

# neighbour clocks, from the copy's clk pin
if {$session eq "flat"} {
  foreach copy $copies {
    set times {}
    foreach bit $boundary {
      lassign $bit bit_copy pin direction interface clock cell register
      if {$bit_copy eq $copy && $clock eq "clk"} {
        lappend times [expr {[arrival [get_pins $register/CLK] clk] - [dict get $pin_arrival $copy clk]}]
      }
    }
    puts $out "clock_neighbours copy {$copy} clk [summary $times]"
  }
}

# Boundary delays of the context, as the port budgets count them from the mean clock arrival at the copy's
# registers: an input arrives at the pin the budget after that edge, and an output is required the budget
# before the next. The edge is taken from the late arrival at the copy's clk pin, since the path to the pin is
# common to both ends of a boundary path and its derates are given back. The neighbour cell on each path is given that delay for setup; for hold it keeps its own,
# with the shortest wire. The 5% derate applies to the given delay, so it is divided out.
set budgets [dict create axi 470 iommu 500 desc 375 db 375 cfg 425 scan [expr {$mode eq "shift" ? 3000 : 300}]]
set derate 1.05
set uncertainty 28
if {$session eq "flat"} {
  set receivers {}
  foreach bit $boundary {
    lassign $bit copy pin direction interface clock cell register
    if {$direction eq "output"} {
      set_assigned_delay -cell -max -from [get_pins $cell/A] -to [get_pins $cell/Y] 0
    }
  }
  sta::worst_slack_cmd max
  set targets {}
  foreach bit $boundary {
    lassign $bit copy pin direction interface clock cell register
    set period [get_property [get_clocks $clock] period]
    set edge [expr {[dict get $pin_late $copy $clock] + [dict get $register_mean $copy $clock]}]
    set budget [dict get $budgets $interface]
    set arrival [late_arrival [get_pins $cell/A]]
    if {$arrival eq ""} {
      # an unread input or a constant output, counted with the boundary paths below
      continue
    }
    if {$direction eq "input"} {
      set target [expr {$edge + $budget}]
      set delay [expr {($target - $arrival) / $derate}]
    } else {
      set target [expr {$edge + $period - $budget - $uncertainty}]
      set required [expr {[get_property [get_pins $cell/A] slack_max] + $arrival}]
      set delay [expr {($required - $target) / $derate}]
    }
    if {$delay < 0} {
      puts $out "fault negative neighbour delay [format %.2f $delay] for [prefix $copy]$pin"
      set delay 0
    }
    set_assigned_delay -cell -max -from [get_pins $cell/A] -to [get_pins $cell/Y] $delay
    puts $out [format "neighbour_delay %s %.4f" $cell $delay]
    lappend targets $bit $target
  }
  sta::worst_slack_cmd max
  set error 0
  foreach {bit target} $targets {
    lassign $bit copy pin direction interface clock cell register
    if {$direction eq "input"} {
      set measured [late_arrival [get_pins $cell/Y]]
    } else {
      set input [get_pins $cell/A]
      set measured [expr {[get_property $input slack_max] + [late_arrival $input]}]
    }
    set error [expr {max($error, abs($measured - $target))}]
  }
  puts $out [format "budget_error %.3f" $error]
}

# setup and hold at every endpoint within reach of the thresholds, by class
set macro_pins [dict create]
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell ref_name] in $macro_cells} {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      dict set macro_pins [get_full_name $pin] 1
    }
  }
}
proc owner {name} {
  if {[regexp {^(u_port\d+)/} $name -> copy]} {
    return $copy
  }
  if {$::session eq "flat"} {
    return context
  }
  return {}
}
foreach {side delay threshold} {setup max 150 hold min 60} {
  set worst [dict create]
  set count [dict create]
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
                 -slack_max $threshold] {
    set endpoint [get_property $end endpoint]
    set startpoint [get_property $end startpoint]
    set end_name [get_full_name $endpoint]
    set start_name [get_full_name $startpoint]
    set slack [get_property $end slack]
    set copy [owner $end_name]
    if {$copy eq "context"} {
      set class output_ports
      set copy [owner $start_name]
    } elseif {[get_property $endpoint is_port]} {
      set class output_ports
    } elseif {[owner $start_name] eq "context" || [get_property $startpoint is_port]} {
      set class input_ports
    } elseif {[dict exists $macro_pins $end_name]} {
      set class macro_inputs
    } elseif {[string match */SI $end_name]} {
      set class scan_inputs
    } else {
      set class registers
    }
    dict incr count [list $copy $class]
    if {![dict exists $worst [list $copy $class]] || $slack < [lindex [dict get $worst [list $copy $class]] 0]} {
      dict set worst [list $copy $class] [list $slack $end_name $start_name]
    }
  }
  dict for {key value} $worst {
    lassign $key copy class
    lassign $value slack end_name start_name
    puts $out [format "class copy {%s} %s %s slack %.2f count %d endpoint {%s} startpoint {%s}" $copy $side $class \
      $slack [dict get $count $key] $end_name $start_name]
  }
  puts $out "class_threshold $side $threshold"
}

# the resets' bound to each copy's synchronizers, as the timing models give it
if {$session eq "flat" && $mode eq "func"} {
  foreach copy $copies {
    foreach reset {rst_n ref_rst_n} {
      set path [lindex [find_timing_paths -from [get_ports $reset] -through [get_pins $copy/$reset] -path_delay max] 0]
      puts $out [format "reset copy {%s} %s setup %.3f" $copy $reset [get_property $path slack]]
    }
  }
}

# boundary paths by interface, and of each bit, as read at the pins
set pin_figures [boundary_slacks $session $boundary $out]

# The boundary figures come from path reports, with the reconvergence pessimism of each path removed. Each query
# takes the worst path of the bits not yet listed, so every rank is the worst path of its own bit, and the pin
# figure of that bit is written beside it.
sta::set_crpr_enabled 1
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 3
puts $out "path_crpr enabled [sta::crpr_enabled] mode [sta::crpr_mode]"
set path_count 3
set groups [dict create]
set bit_of [dict create]
foreach bit $boundary {
  lassign $bit copy pin direction interface clock cell register
  if {![dict exists $pin_figures [list $copy $pin]]} {
    continue
  }
  if {$session eq "alone"} {
    set object [get_ports $pin]
    set name $pin
  } else {
    set object [get_pins $register/[expr {$direction eq "input" ? "CLK" : "D"}]]
    set name $register
  }
  dict set bit_of $name $pin
  dict lappend groups [list $copy $interface $direction] [list $object $name]
}
set report [open [file rootname $figures_file]_paths.rpt w]
dict for {group members} $groups {
  lassign $group copy interface direction
  set option [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach {side delay} {setup max hold min} {
    set left $members
    for {set rank 1} {$rank <= $path_count && [llength $left]} {incr rank} {
      set path [lindex [find_timing_paths $option [lmap member $left {lindex $member 0}] -path_delay $delay \
        -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
      if {$path eq ""} {
        puts $out "fault no $side path report of the [prefix $copy]$interface ${direction}s at rank $rank"
        break
      }
      set start [get_property $path startpoint]
      set end [get_property $path endpoint]
      set through [expr {$direction eq "input" ? $start : $end}]
      set name [get_full_name [expr {[get_property $through is_port] ? $through : [get_cells -of_objects $through]}]]
      if {![dict exists $bit_of $name]} {
        puts $out "fault $side path report of the [prefix $copy]$interface ${direction}s through [get_full_name $through], no boundary bit"
        break
      }
      set pin [dict get $bit_of $name]

      # OpenSTA prints no reconvergence line where the credit is 0
      sta::redirect_string_begin
      sta::report_path_end $path
      set text [sta::redirect_string_end]
      set crpr 0
      regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+clock reconvergence pessimism} $text -> crpr
      lassign [dict get $pin_figures [list $copy $pin]] setup_figure hold_figure credit
      puts $out [format "path copy {%s} %s %s %s rank %d slack %.3f pin_slack %.3f credit %.3f crpr %.3f bit {%s} startpoint {%s} endpoint {%s}" \
        $copy $interface $direction $side $rank [get_property $path slack] [expr {$side eq "setup" ? $setup_figure : $hold_figure}] \
        $credit [expr {abs($crpr)}] $pin [get_full_name $start] [get_full_name $end]]
      if {$rank == 1} {
        puts $report "worst $side path of the [prefix $copy]$interface ${direction}s, through $pin\n$text"
      }
      set left [lsearch -all -inline -not -exact -index 1 $left $name]
    }
  }
}
close $report

# clock arrival at the port registers: those that an input reaches first and those that drive an output
foreach copy $copies {
  set inputs {}
  set outputs {}
  foreach bit $boundary {
    lassign $bit bit_copy pin direction interface clock cell register
    if {$bit_copy ne $copy || $clock ne "clk"} {
      continue
    }
    if {$session eq "flat"} {
      lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] [get_pins [expr {$direction eq "input" ? "$cell/Y" : "$register/D"}]]
    } else {
      lappend [expr {$direction eq "input" ? "inputs" : "outputs"}] [get_ports $pin]
    }
  }
  set cells [dict create]
  foreach end [find_timing_paths -through $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port] && [owner [get_full_name $pin]] eq $copy} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach end [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 8 \
                 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    if {![get_property $pin is_port] && [owner [get_full_name $pin]] eq $copy} {
      dict set cells [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set times {}
  foreach name [dict keys $cells] {
    if {[string match ICG* [get_property [get_lib_cells -of_objects [get_cells $name]] name]]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells $name] -filter "is_clock"] {
      set time [arrival $pin clk]
      if {$time ne ""} {
        lappend times [expr {$time - [dict get $pin_arrival $copy clk]}]
      }
    }
  }
  puts $out "clock_port_registers copy {$copy} clk [summary $times]"
}

puts $out "end"
close $out
