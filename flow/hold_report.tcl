source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]

# hold buffers of the routed layout, on its extracted parasitics
set ::clock_tree_built 1
read_libraries {slow fast}
read_def $::env(HOLD_DEF)
read_wire_values
foreach corner {slow fast} {
  read_spef -corner $corner $::env(HOLD_SPEF)
}
read_constraints
report_hold_buffers $::env(HOLD_REPORT)
