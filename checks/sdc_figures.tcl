source [file join [file dirname [info script]] timing_libraries.tcl]

# the hand-off netlist and parasitics at the slow corner, as a top would read them
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

read_timing_libraries slow [file rootname $::env(CHECK_FIGURES)].liberty
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CHECK_SPEF)

# The project's constraints take their budgets' reference registers from the arrivals on these parasitics.
set ::clock_tree_built 1
puts "constraints $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "end of constraints"

set out [open $::env(CHECK_FIGURES) w]

# clocks
set clocks {}
foreach object [all_clocks] {
  lappend clocks "clock [get_property $object full_name] period [get_property $object period]\
    propagated [get_property $object is_propagated]"
}
foreach line [lsort $clocks] {
  puts $out $line
}

# midway clock arrival at every register and the mean of each clock, as the port budgets count them
if {![namespace exists ::clock_arrival]} {
  source $::env(SDC_HELPER_DIR)/sdc.tcl
}
foreach clock {clk ref_clk} {
  lassign [::clock_arrival::measure $clock] name sinks means
  puts $out "mean $clock [expr {[dict get $means default] * 1e12}]"
  dict for {pin corners} $sinks {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $rising $clock default]} {
      puts $out "arrival $clock [sta::get_full_name $pin] [expr {[dict get $rising $clock default] * 1e12}]"
    }
  }
}

# slack at every port and every data pin of a register or macro
set count 0
set data_pins [concat [all_registers -data_pins] \
  [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "direction == input"]]
foreach {kind pins} [list port [get_ports *] data $data_pins] {
  foreach pin $pins {
    if {$kind eq "port"} {
      set kind_name [get_property $pin direction]
    } else {
      set kind_name data
    }
    puts $out "slack [get_full_name $pin] $kind_name [get_property $pin slack_max] [get_property $pin slack_min]"
    incr count
  }
}
close $out
puts "$count pins written to $::env(CHECK_FIGURES)"
