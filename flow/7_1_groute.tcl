source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 6_cts {slow fast} 0
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# layers, and the trunk with the root net of the tree on their own
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::trunk_nets [lmap net [get_nets {clk clk_trunk*}] {get_full_name $net}]
run_hook after_clock_trunk

# global route, which stops on overflow; the log keeps the usage of each layer and the tightest place
global_route -congestion_iterations $::env(GRT_CONGESTION_ITERATIONS) \
  -congestion_report_file $reports_dir/7_1_congestion.rpt -verbose
# port budgets on the routes' parasitics
estimate_parasitics -global_routing
read_constraints
report_stage_timing $reports_dir/7_1_unrepaired.rpt

# repair on the routes, setup at the slow corner and hold at the fast one, the tree left as it is
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -setup_margin $::env(GRT_SETUP_SLACK_MARGIN)
repair_hold
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/7_1_congestion.rpt
run_hook after_repair

set faults [expr {[check_constraints] + [check_macros] + [check_supplies]}]
if {$faults} {
  error "$faults faults in constraints, macros or supplies"
}

estimate_parasitics -global_routing
check_reference
report_stage_timing $reports_dir/7_1_groute_timing.rpt

source $::env(FLOW_DIR)/cells.tcl
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend masters [[$inst getMaster] getName]
}
set cells [open $reports_dir/7_1_groute_cells.rpt w]
puts -nonewline $cells [format_breakdown [cell_breakdown $masters]]
close $cells

save_stage 7_1_groute
