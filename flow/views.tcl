source [file join [file dirname [info script]] settings.tcl]

# One view a session: the timing model of one corner, the constraints of one mode, or the abstract. With
# several corners loaded, the fast model would take the slow clock-to-output.
set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set results_dir $::env(RESULTS_DIR)
set design $::env(DESIGN_NAME)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
set libraries [dict create slow $::env(LIB_FILES) typical $::env(TYPICAL_LIB_FILES) fast $::env(FAST_LIB_FILES)]
set corner [expr {[dict exists $libraries $view] ? $view : "slow"}]
foreach lib [concat [dict get $libraries $corner] $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $results_dir/final.odb

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
} else {
  # The timing models are written from the functional constraints without the driving cells, which would
  # otherwise count in every arc from an input.
  # The parasitics come first, since the port budgets take their reference register at the mean clock arrival
  # when the constraints are read, and the arrivals without wires put it 2.8 ps off the routed mean.
  source $::env(PLATFORM_DIR)/setRC.tcl
  read_spef $results_dir/final.spef
  set ::clock_tree_built 1
  set constraints [dict create func $::env(SDC_FUNC) shift $::env(SDC_SHIFT) model $::env(SDC_MODEL)]
  set mode [expr {[dict exists $constraints $view] ? $view : "model"}]
  read_sdc [dict get $constraints $mode]
  if {$mode ne "model"} {
    write_sdc $views_dir/${design}_$mode.sdc
  } else {
    write_timing_model -library_name ${design}_$corner -cell_name $design $views_dir/${design}_$corner.lib
  }
}
