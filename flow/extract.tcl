source [file join [file dirname [info script]] settings.tcl]

# Parasitics of a routed layout. The technology file gives the cuts no resistance, so they take the platform's
# values (setRC.tcl) before extraction. The layout tool's own extraction leaves the cuts at zero whatever they
# are set to, so this step runs in OpenROAD, from the DEF.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach {line via kohms} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $rc_file]] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohms * 1000.0}]
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
