source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_2_droute {slow fast}

# mean clock arrival on the routed tree, on the parasitics of the extraction step (flow/extract.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/7_3_latency.spef
}

# The pin buffer is timed at each size on these parasitics, and the size whose mean arrival comes nearest
# the target is written out for the trim stage. This session is not saved.
set trunk [lsort -dictionary [lmap cell [get_cells clk_trunk*] {get_full_name $cell}]]
set pin_buffer [get_cells [lindex $trunk 0]]
set report [open $reports_dir/7_3_latency.rpt w]
puts $report [format "%-24s %s" cell "mean arrival (ps)"]
unset_dont_touch $pin_buffer
set best ""
foreach cell $::env(CTS_PIN_CELLS) {
  replace_cell $pin_buffer $cell
  set arrival [mean_clock_arrival clk slow]
  puts $report [format "%-24s %.1f" $cell $arrival]
  if {$best eq "" || abs($arrival - $::env(CTS_LATENCY_TARGET)) < $best_miss} {
    set best $cell
    set best_miss [expr {abs($arrival - $::env(CTS_LATENCY_TARGET))}]
  }
}
puts $report "target $::env(CTS_LATENCY_TARGET) ps, chosen $best"
close $report

set choice [open $results_dir/7_3_latency.tcl w]
puts $choice [list set pin_cell $best]
close $choice
