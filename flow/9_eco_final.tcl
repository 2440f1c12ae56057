source [file join [file dirname [info script]] common.tcl]

# The database is read again from the spliced layout, so that everything after the routing describes the
# wiring that goes to the GDS.
set ::clock_tree_built 1
read_libraries {slow fast}
read_def $results_dir/9_eco_spliced.def
read_wire_values
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_BASE_RESULTS)/final.spef
}
read_constraints
check_reference
run_hook after_load

set block [ord::get_db_block]
check_placement -verbose
set faults [expr {[check_macros] + [check_supplies]}]
if {$faults} {
  error "$faults faults in macros or supplies"
}
check_antennas -report_file $reports_dir/9_eco_antenna.rpt
run_hook eco/after_splice

# cells and wiring against the base
set base [open $::env(ECO_BASE_RESULTS)/final.def]
set base_cells [dict create]
set in_components 0
while {[gets $base line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) (\S+) .*\( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
    dict set base_cells [string map {\\ {}} $name] [list $master $x $y $orient]
  }
}
close $base
set added {}
set moved {}
set resized {}
set seen [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set seen $name 1
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_cells $name] master x y orient
  set orient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90} $orient]
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    lappend moved $name
  } elseif {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed {}
foreach name [dict keys $base_cells] {
  if {![dict exists $seen $name]} {
    lappend removed $name
  }
}

set nets [split [string trim [read [set file [open $reports_dir/9_eco_nets.txt]]]] \n]
close $file
set freed [split [string trim [read [set file [open $results_dir/route/eco_route_freed.txt]]]] \n]
close $file
set report [open $reports_dir/9_eco.rpt w]
foreach {label names} [list added $added removed $removed moved $moved resized $resized] {
  puts $report [format "%-12s %5d" "cells $label" [llength $names]]
}
puts $report [format "%-12s %5d" "nets routed" [expr {[llength $nets] + [llength $freed]}]]
puts $report [format "%-12s %5d" "  of them freed" [llength $freed]]
puts $report "\nnets freed by the router, wired wholly on M2 to M4 in the way of the change"
foreach name [lsort $freed] {
  puts $report "  $name"
}
foreach {label names} [list added $added removed $removed moved $moved resized $resized] {
  puts $report "\ncells $label"
  foreach name [lsort $names] {
    puts $report "  $name"
  }
}
close $report
if {[llength $added] || [llength $removed] || [llength $moved] || [llength $resized]} {
  error "the change added [llength $added], removed [llength $removed], moved [llength $moved] and resized [llength $resized] cells"
}

# the routed database, before extraction
set physical [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)]
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $physical $results_dir/final.v
write_sdc $results_dir/final.sdc

# what the stream-out merges
set listing [open $results_dir/final_stream.txt w]
puts $listing "lyt $::env(KLAYOUT_TECH_FILE)"
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $listing "lef $lef"
}
foreach gds $::env(GDS_FILES) {
  puts $listing "gds $gds"
}
foreach pattern $::env(GDS_ALLOW_EMPTY) {
  puts $listing "empty $pattern"
}
close $listing
