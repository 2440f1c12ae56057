source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage final {slow fast} 0

# extracted timing, each corner on its own parasitics, and the port budgets on them
foreach corner {slow fast} {
  read_spef -corner $corner $results_dir/final.spef
}
read_constraints
check_reference
report_stage_timing $reports_dir/8_final_timing.rpt

source $::env(FLOW_DIR)/cells.tcl
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  lappend masters [[$inst getMaster] getName]
}
set cells [open $reports_dir/8_final_cells.rpt w]
puts -nonewline $cells [format_breakdown [cell_breakdown $masters]]
close $cells
