# hold endpoints by class, at the fast corner

proc is_port {object} {
  expr {[string first / [get_full_name $object]] < 0 && [llength [get_ports -quiet [get_full_name $object]]]}
}

proc clock_net {pin} {
  set cell [get_cells -of_objects $pin]
  set clock_pin [lindex [get_pins -of_objects $cell -filter "is_clock"] 0]
  if {$clock_pin eq ""} {
    return ""
  }
  get_full_name [get_nets -of_objects $clock_pin]
}

# The class of the worst hold path into an endpoint: macro inputs, scan inputs (shift paths), output ports,
# registers behind input ports, and the other register to register paths.
proc hold_class {path} {
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  if {[is_port $end]} {
    return output_ports
  }
  set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $end]] name]
  if {[string match fake* $master]} {
    return macro_inputs
  }
  if {[get_property $end lib_pin_name] eq "SI"} {
    return scan_inputs
  }
  if {[is_port $start]} {
    return input_ports
  }
  return registers
}

# whether the two flops of a shift path sit on different clock leaf nets
proc leaf_change {path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[is_port $start] || [is_port $end]} {
    return 0
  }
  expr {[clock_net $start] ne [clock_net $end]}
}

set hold_classes {input_ports scan_inputs macro_inputs registers output_ports}

# endpoints whose hold slack at the fast corner is under the margin, before repair
proc report_hold_requirement {file margin} {
  set counts [dict create]
  foreach class $::hold_classes {
    dict set counts $class [list 0 0 0.0 0.0 0]
  }
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
  foreach path $paths {
    set class [hold_class $path]
    set slack [get_property $path slack]
    lassign [dict get $counts $class] under negative worst needed leaves
    incr under
    if {$slack < 0} {
      incr negative
    }
    set worst [expr {min($worst, $slack)}]
    set needed [expr {$needed + $margin - $slack}]
    if {$class eq "scan_inputs"} {
      incr leaves [leaf_change $path]
    }
    dict set counts $class [list $under $negative $worst $needed $leaves]
  }
  set report [open $file w]
  puts $report "hold at the fast corner before repair, margin $margin ps"
  puts $report [format "%-14s %10s %10s %10s %14s %12s" class "< margin" "< 0" "worst ps" "sum needed ps" "leaf change"]
  foreach class $::hold_classes {
    lassign [dict get $counts $class] under negative worst needed leaves
    puts $report [format "%-14s %10d %10d %10.1f %14.0f %12s" $class $under $negative $worst $needed \
      [expr {$class eq "scan_inputs" ? $leaves : "-"}]]
  }
  close $report
}

# The hold buffers of a layout (named hold*), each by the nearest timing endpoint downstream of it, found
# breadth first, and the worst hold path into that endpoint.
proc nearest_endpoint {buffer} {
  set front [get_pins -of_objects $buffer -filter "direction == output"]
  set seen [dict create]
  while {[llength $front]} {
    set next {}
    foreach pin $front {
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq ""} {
        continue
      }
      foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "output"} {
          return $port
        }
      }
      foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set master [get_property [get_lib_cells -of_objects $cell] name]
        if {[regexp {^(SDF|DFF|ICG|fake)} $master]} {
          return $load
        }
        set name [get_full_name $cell]
        if {![dict exists $seen $name]} {
          dict set seen $name 1
          lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
        }
      }
    }
    set front $next
  }
  return ""
}

proc report_hold_buffers {file} {
  set counts [dict create]
  foreach class [concat $::hold_classes unknown] {
    dict set counts $class [list 0 0.0 0]
  }
  set endpoints [dict create]
  foreach buffer [get_cells -quiet hold*] {
    set end [nearest_endpoint $buffer]
    set class unknown
    set leaf 0
    if {$end ne ""} {
      set name [get_full_name $end]
      if {![dict exists $endpoints $name]} {
        set path [lindex [find_timing_paths -to $end -path_delay min -corner fast] 0]
        if {$path eq ""} {
          dict set endpoints $name [list unknown 0 ""]
        } else {
          set end_class [hold_class $path]
          dict set endpoints $name [list $end_class \
            [expr {$end_class eq "scan_inputs" ? [leaf_change $path] : 0}] [get_property $path slack]]
        }
      }
      lassign [dict get $endpoints $name] class leaf
    }
    set area [get_property [get_lib_cells -of_objects $buffer] area]
    lassign [dict get $counts $class] number total_area leaves
    dict set counts $class [list [incr number] [expr {$total_area + $area}] [incr leaves $leaf]]
  }
  set served [dict create]
  set worst [dict create]
  dict for {name entry} $endpoints {
    lassign $entry class leaf slack
    dict incr served $class
    if {$slack ne "" && (![dict exists $worst $class] || $slack < [dict get $worst $class])} {
      dict set worst $class $slack
    }
  }
  set report [open $file w]
  puts $report "hold buffers by the nearest endpoint downstream and the worst hold path into it, fast corner"
  puts $report [format "%-14s %8s %10s %10s %14s %12s" class buffers "area um2" endpoints "worst slack ps" "leaf change"]
  set total 0
  foreach class [concat $::hold_classes unknown] {
    lassign [dict get $counts $class] number total_area leaves
    incr total $number
    set count [expr {[dict exists $served $class] ? [dict get $served $class] : 0}]
    set slack [expr {[dict exists $worst $class] ? [format %.1f [dict get $worst $class]] : "-"}]
    puts $report [format "%-14s %8d %10.1f %10d %14s %12s" $class $number $total_area $count $slack \
      [expr {$class eq "scan_inputs" ? $leaves : "-"}]]
  }
  puts $report [format "%-14s %8d" all $total]
  close $report
}
