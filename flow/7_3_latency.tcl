source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_2_droute {slow fast} 0

# mean clock arrival on the routed tree, on the parasitics of the extraction step (flow/extract.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/7_3_latency.spef
}
read_constraints

# port registers: those that a data input reaches first, and those that start a path to an output
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ref_clk rst_n ref_rst_n scan_en}} {
    lappend data_inputs $port
  }
}
set port_registers [dict create]
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only -flat] \
               [get_fanin -to [all_outputs] -startpoints_only -flat]] {
  set cell [get_cells -of_objects $pin]
  if {[llength $cell] && ![get_property $cell is_macro]} {
    foreach clock_pin [get_pins -of_objects $cell -filter "is_clock"] {
      dict set port_registers [get_full_name $clock_pin] 1
    }
  }
}

# The pin buffer is timed at each size on these parasitics. The port registers must lie within the window
# below the cap on insertion delay, and the spread of the arrivals is nearly as wide as that window, so the
# size chosen keeps the latest sink and the earliest port register furthest inside their limits. This session
# is not saved.
set latest_limit $::env(CTS_LATENCY_MAX)
set earliest_limit [expr {$::env(PORT_CLOCK_LATENCY_TARGET) - $::env(PORT_CLOCK_LATENCY_TOLERANCE)}]
set trunk [lsort -dictionary [lmap cell [get_cells clk_trunk*] {get_full_name $cell}]]
set pin_buffer [get_cells [lindex $trunk 0]]
set report [open $reports_dir/7_3_latency.rpt w]
puts $report "[dict size $port_registers] port registers, midway arrivals at the slow corner (ps)"
puts $report [format "%-24s %8s %8s %14s %8s" cell mean latest "earliest port" margin]
unset_dont_touch $pin_buffer
set best ""
foreach cell $::env(CTS_PIN_CELLS) {
  replace_cell $pin_buffer $cell
  set arrivals [dict get [::clock_arrival::sinks clk] slow]
  set times {}
  set port_times {}
  dict for {pin time} $arrivals {
    lappend times $time
    if {[dict exists $port_registers [get_full_name $pin]]} {
      lappend port_times $time
    }
  }
  set mean [::clock_arrival::mean $arrivals]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest_port [tcl::mathfunc::min {*}$port_times]
  set margin [expr {min($latest_limit - $latest, $earliest_port - $earliest_limit)}]
  puts $report [format "%-24s %8.1f %8.1f %14.1f %8.1f" $cell $mean $latest $earliest_port $margin]
  if {$best eq "" || $margin > $best_margin} {
    set best $cell
    set best_margin $margin
  }
}
puts $report "limits: latest sink $latest_limit ps, earliest port register $earliest_limit ps; chosen $best"
close $report

set choice [open $results_dir/7_3_latency.tcl w]
puts $choice [list set pin_cell $best]
close $choice
