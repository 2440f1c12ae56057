source [file join [file dirname [info script]] .. flow settings.tcl]

# One corner's cell libraries and the macros' typical views, for a timing session of the hand-off netlists.
# The kit's clock gates put the condition ENA + !ENA * SE on their falling arc from CLK. With ENA or SE held at
# 1 it is true, and OpenSTA then disables the unconditional rising arc beside it, so no rising edge passes an
# open gate. The libraries are read without that condition, as the sign-off reads them, from copies in
# work_dir.
proc read_timing_libraries {corner work_dir} {
  set libraries [dict create slow $::env(LIB_FILES) typical $::env(TYPICAL_LIB_FILES) fast $::env(FAST_LIB_FILES)]
  if {![dict exists $libraries $corner]} {
    error "no corner $corner"
  }
  file mkdir $work_dir
  set changed 0
  foreach lib [concat [dict get $libraries $corner] $::env(ADDITIONAL_LIBS)] {
    if {[file extension $lib] eq ".lib"} {
      set file [open $lib]
      set text [read $file]
      close $file
      set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      incr changed $count
      if {$count} {
        puts "[file tail $lib]: $count clock gate arcs without their condition"
        set lib $work_dir/[file tail $lib]
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
      }
    }
    read_liberty $lib
  }
  if {!$changed} {
    error "no clock gate arc with the condition ENA + !ENA * SE in the $corner libraries"
  }
}
