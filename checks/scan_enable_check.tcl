source [file join [file dirname [info script]] timing_libraries.tcl]

set faults 0
proc fail {text} {
  puts "FAIL $text"
  incr ::faults
}

# the window and the corner
source $::env(CHECK_WINDOW)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set corner $::env(CHECK_CORNER)
if {$corner ni {slow fast}} {
  puts "FAIL no corner $corner, only slow and fast"
  exit 1
}
set report $::env(CHECK_REPORT)
set work_dir [file rootname $report]
file delete $report
file mkdir $work_dir
puts "corner $corner, netlist $::env(CHECK_NETLIST), parasitics $::env(CHECK_SPEF)"
puts "window: scan_en changes from $scan_enable_after ps after a rising edge of clk or ref_clk at its pin until\
  $scan_enable_before ps before the next edge of the same clock"

# the hand-off views
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_timing_libraries $corner $work_dir/liberty
read_verilog $::env(CHECK_NETLIST)
link_design $::env(DESIGN_NAME)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(CHECK_SPEF)

# shift constraints with scan_en free
set file [open $::env(CHECK_SDC)]
set text [read $file]
close $file
set held [regsub -all -line {^set_case_analysis 1 \[get_ports \{?scan_en\}?\]\s*\n} $text {} text]
if {$held != 1 || [regexp {set_case_analysis[^\n]*scan_en} $text]} {
  puts "FAIL constraints: $::env(CHECK_SDC) does not hold scan_en by exactly one set_case_analysis line"
  exit 1
}
set sdc $work_dir/shift_scan_en_free.sdc
set file [open $sdc w]
puts -nonewline $file $text
close $file

# The budgets of the shift constraints are counted from the clock arrivals on these parasitics, and their
# helper propagates the clocks once the tree is built.
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if {![get_property $clock is_propagated]} {
    fail "constraints: clock [get_name $clock] is ideal after $sdc"
  }
}

# the window against each clock's period
set clocks {clk ref_clk}
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  if {![string is double -strict $scan_enable_after] || ![string is double -strict $scan_enable_before]
      || $scan_enable_after < 0 || $scan_enable_before < 0 || $scan_enable_after + $scan_enable_before >= $period} {
    puts "FAIL window: $scan_enable_after ps after and $scan_enable_before ps before the edges leave no time in the\
      $period ps period of $clock"
    exit 1
  }
}

# scan flops and clock gates in the netlist
set file [open $::env(CHECK_NETLIST)]
set netlist [read $file]
close $file
set netlist_cells [dict create \
  "flop SE" [regexp -all -line {^\s*SDFH\w+\s} $netlist] \
  "clock gate SE" [regexp -all -line {^\s*ICG\w+\s} $netlist]]
unset netlist

# their scan enable pins, by class and clock
set classes [dict create \
  "flop SE" [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"] \
  "clock gate SE" [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == SE"]]
set all_pins [concat {*}[dict values $classes]]
set clock_of [dict create]
set pins_of [dict create]
dict for {class pins} $classes {
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set names [lsort [lmap clock [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks] { get_name $clock }]]
    set clock [expr {[llength $names] ? [join $names +] : "no clock"}]
    dict set clock_of [get_full_name $cell] $clock
    if {$clock in $clocks} {
      dict lappend pins_of [list $class $clock] $pin
    } else {
      fail "$corner: $class pin [get_full_name $pin] is clocked by $clock, not by one of $clocks"
    }
  }
}

set sources [lsort -unique [lmap pin [get_fanin -to $all_pins -startpoints_only -flat] { get_full_name $pin }]]
if {$sources ne "scan_en"} {
  fail "$corner: the scan enable pins are reached from [join $sources {, }], not from scan_en alone"
}

# slack at every scan enable pin, against the edges of its own clock at that clock's pin
# The change is timed once from each clock, with only that clock's flops and gates read, so the window holds
# whatever the relation of clk and ref_clk in shift. Both checks are judged at both corners. The change is
# launched at the port, so hold is worst at SS, where the clock reaches the flops latest.
set lines {}
set needed {}
set timed [dict create]
set untimed [dict create]
foreach clock $clocks {
  # without -add_delay these replace the delays of the clock before
  set period [get_property [get_clocks $clock] period]
  set_input_delay -clock $clock -max [expr {$period - $scan_enable_before}] [get_ports scan_en]
  set_input_delay -clock $clock -min $scan_enable_after [get_ports scan_en]
  foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set edge [dict get [list max [list $scan_enable_before before] min [list $scan_enable_after after]] $side]
    foreach class [dict keys $classes] {
      if {![dict exists $pins_of [list $class $clock]]} {
        continue
      }
      set pins [dict get $pins_of [list $class $clock]]
      set worst {}
      foreach pin $pins {
        set slack [get_property $pin slack_$side]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
          dict lappend untimed [list $check $class] [get_full_name $pin]
          continue
        }
        dict incr timed [list $check $class]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
          set worst [list $slack $pin]
        }
      }
      if {![llength $worst]} {
        continue
      }
      lassign $worst slack pin
      lappend lines [format "%-5s at %s: %-13s %-7s %5d pins, worst slack %+8.2f ps at %s" \
        $check $corner $class $clock [llength $pins] $slack [get_full_name $pin]]
      if {$slack < 0} {
        fail [format "%s at %s: %s slack %.2f ps at %s (%s) with scan_en changing %s ps %s the edge of %s" \
          $check $corner $class $slack [get_full_name $pin] $clock {*}$edge $clock]
      }
      dict lappend needed [list $side $clock] [expr {[lindex $edge 0] - $slack}]
      report_checks -to $pin -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 2 >> $report
    }
  }
}
dict for {class pins} $classes {
  set expected [dict get $netlist_cells $class]
  foreach check {setup hold} {
    set count [expr {[dict exists $timed [list $check $class]] ? [dict get $timed [list $check $class]] : 0}]
    lappend lines [format "%-5s at %s: %-13s %5d pins timed of %5d, %5d cells in the netlist" \
      $check $corner $class $count [llength $pins] $expected]
    if {[dict exists $untimed [list $check $class]]} {
      set names [dict get $untimed [list $check $class]]
      fail "$check at $corner: [llength $names] $class pins untimed, such as [lrange $names 0 2]"
    }
    if {$count != $expected || !$count} {
      fail "$check at $corner: $count $class pins timed, the netlist has $expected cells"
    }
  }
}

# clock arrival at the flops and gates, early to late with the derates
set arrivals {}
dict for {class pins} $classes {
  set ranges [dict create]
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {[dict get $clock_of $name] eq "no clock"} continue
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    set early [get_property $clock_pin arrival_min_rise]
    set late [get_property $clock_pin arrival_max_rise]
    dict update ranges [dict get $clock_of $name] range {
      if {![info exists range]} {
        set range [list $early $late]
      }
      set range [list [expr {min([lindex $range 0], $early)}] [expr {max([lindex $range 1], $late)}]]
    }
  }
  dict for {clock range} $ranges {
    lappend arrivals [format "clock arrival at %s: %-11s %-7s %7.2f to %7.2f ps after the edge at its port" \
      $corner [string range $class 0 end-3] $clock {*}$range]
  }
}

# the reports
foreach clock $clocks {
  if {[dict exists $needed [list min $clock]]} {
    lappend lines [format "hold  at %s: scan_en may change from %.2f ps after the edge of %s, the window from %s ps" \
      $corner [tcl::mathfunc::max {*}[dict get $needed [list min $clock]]] $clock $scan_enable_after]
  }
  if {[dict exists $needed [list max $clock]]} {
    lappend lines [format "setup at %s: scan_en may change until %.2f ps before the next edge of %s, the window until %s ps" \
      $corner [tcl::mathfunc::max {*}[dict get $needed [list max $clock]]] $clock $scan_enable_before]
  }
}
set file [open $report a]
foreach line [concat $arrivals $lines] {
  puts $line
  puts $file $line
}
if {$faults} {
  puts $file "$corner: $faults faults"
} else {
  puts $file "$corner: the window holds"
}
close $file
puts "report $report"

if {$faults} {
  exit 1
}
