source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_2_droute {slow fast} 0
source $results_dir/7_3_latency.tcl
set block [ord::get_db_block]

# port budgets on the parasitics extracted from the routed layout
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/7_3_latency.spef
}
read_constraints

# last hold repair on the extracted wires
# Detailed routing leaves a few endpoints below the flow's hold margin. Each endpoint under the margin and a
# guard of 1 ps at the fast corner, with 40 ps of setup to spare, takes a delay cell in front of it.
set guard 1.0
set setup_room 40.0
set wanted [expr {$::env(HOLD_SLACK_MARGIN) + $guard}]
set hold_pins {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $wanted] {
  set pin [get_property $path endpoint]
  if {[get_property $pin direction] ne "input" || [get_ports -quiet [get_full_name $pin]] ne ""} {
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $setup_room} {
    puts [format "hold %.1f ps at %s left, setup %.1f ps" [get_property $path slack] [get_full_name $pin] $setup]
    continue
  }
  puts [format "hold %.1f ps at %s takes a delay cell, setup %.1f ps" [get_property $path slack] \
    [get_full_name $pin] $setup]
  lappend hold_pins $pin
}

# pin buffer at its chosen size, the delay cells, and their nets routed again
set trunk [lsort -dictionary [lmap cell [get_cells clk_trunk*] {get_full_name $cell}]]
set pin_buffer [get_cells [lindex $trunk 0]]
set resized [expr {[get_property [get_lib_cells -of_objects $pin_buffer] name] ne $pin_cell}]
if {$resized || [llength $hold_pins]} {
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set touched {}
  if {$resized} {
    set inst [$block findInst [lindex $trunk 0]]
    unset_dont_touch $pin_buffer
    replace_cell $pin_buffer $pin_cell
    set_dont_touch $pin_buffer
    lappend touched $inst
  }
  foreach pin $hold_pins {
    set buffer [insert_buffer -buffer_cell [lindex $::env(HOLD_DELAY_CELLS) 0] -load_pins $pin \
      -buffer_name hold_route -net_name hold_route]
    lappend touched [$block findInst [get_full_name $buffer]]
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
      lappend touched $inst
    }
  }
  foreach inst [lsort -unique $touched] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "[llength $hold_pins] delay cells added, [llength [lsort -unique $touched]] cells touched"
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports_dir/7_4_trim_drc.rpt \
    -verbose 1
}
check_antennas -report_file $reports_dir/7_4_antenna.rpt

# fill every row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set faults [expr {[check_macros] + [check_supplies]}]
if {$faults} {
  error "$faults faults in macros or supplies"
}
save_stage 7_4_trim
