source [file join [file dirname [info script]] context_read.tcl]

set corner $::env(CHECK_CORNER)
set figures_file $::env(CHECK_FIGURES)
set flat_file $::env(CHECK_FLAT)

# neighbour delays of the flat session
set file [open $flat_file]
set lines [split [string trimright [read $file] \n] \n]
close $file
if {![regexp "^session flat corner $corner mode func " [lindex $lines 0]] || [lindex $lines end] ne "end"} {
  error "$flat_file is no complete flat session at $corner in func mode"
}
set neighbour_delays [dict create]
foreach line $lines {
  if {[lindex $line 0] eq "neighbour_delay"} {
    dict set neighbour_delays [lindex $line 1] [lindex $line 2]
  }
}
if {![dict size $neighbour_delays]} {
  error "no neighbour delays in $flat_file"
}

set copies [read_session model $corner [file rootname $figures_file]]
set out [open $figures_file w]
puts $out "session model corner $corner mode func model $::env(CHECK_MODEL) flat $flat_file"

# constraints and reading rule
read_sdc $::env(CONTEXT_SDC)
foreach clock [all_clocks] {
  puts $out "clock [get_name $clock] period [get_property $clock period] propagated [get_property $clock is_propagated]"
}

# neighbour cells as in the flat session
# Receivers without a line of their own sit after a constant output, and get no delay there either.
set boundary [boundary_bits model]
puts $out "boundary_bits [llength $boundary]"
foreach bit $boundary {
  lassign $bit copy pin direction interface clock cell register
  if {$direction eq "output"} {
    set_assigned_delay -cell -max -from [get_pins $cell/A] -to [get_pins $cell/Y] 0
  }
}
set applied 0
dict for {cell delay} $neighbour_delays {
  set_assigned_delay -cell -max -from [get_pins $cell/A] -to [get_pins $cell/Y] $delay
  incr applied
}
puts $out "neighbour_delays $applied"

# clock slew at each copy's pin, the first index of the models' check tables
foreach copy $copies {
  foreach clock {clk ref_clk} {
    puts $out [format "clock_pin copy {%s} %s slew %.2f" $copy $clock [get_property [get_pins $copy/$clock] slew_max]]
  }
}

# resets, into the models' own arcs
foreach copy $copies {
  foreach reset {rst_n ref_rst_n} {
    set slack [get_property [get_pins $copy/$reset] slack_max]
    puts $out [format "reset copy {%s} %s setup %s" $copy $reset \
      [expr {[string is double -strict $slack] ? [format %.3f $slack] : $slack}]]
  }
}

boundary_slacks model $boundary $out
puts $out "end"
close $out
