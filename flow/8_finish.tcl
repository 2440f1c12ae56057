source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
load_stage 7_4_trim {slow fast}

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
