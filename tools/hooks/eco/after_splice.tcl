# The spliced layout read again: no open, dead end or tie in the wiring, and the router's rule check over every
# layer. A branch that runs along the kept wire of its own net shows as an overlap, the same metal twice, which
# is counted and allowed.
utl::redirectStringBegin
set wiring_faults [check_wiring -verbose]
set wiring_text [utl::redirectStringEnd]
set kinds [dict create]
foreach line [split $wiring_text \n] {
  if {[regexp {^(Open|DeadEnd|Tie|Ring|Overlap)\s} $line -> kind]} {
    dict incr kinds $kind
  }
}
set counted [tcl::mathop::+ 0 {*}[dict values $kinds]]
if {$counted != $wiring_faults} {
  error "check_wiring gives $wiring_faults faults, of which $counted were read"
}
puts "spliced layout, check_wiring: $wiring_faults faults ([join [lmap {kind count} $kinds {string cat "$count $kind"}] {, }])"
set overlaps [expr {[dict exists $kinds Overlap] ? [dict get $kinds Overlap] : 0}]
if {$wiring_faults - $overlaps} {
  puts $wiring_text
  error "check_wiring finds [expr {$wiring_faults - $overlaps}] opens, dead ends, ties or rings in the spliced layout"
}
set file [open $::env(REPORTS_DIR)/9_eco_wiring.rpt w]
puts $file $wiring_text
close $file

detailed_route -check_only -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/9_eco_final_drc.rpt -verbose 1
set rule_faults [detailed_route_num_drvs]
if {$rule_faults} {
  error "the router's rule check finds $rule_faults violations in the spliced layout"
}
puts "spliced layout: rule check 0 violations, $overlaps overlaps of a branch with its own net's wire"
