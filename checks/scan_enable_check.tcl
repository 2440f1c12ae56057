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
puts "window: scan_en changes from $scan_enable_after ps after a rising edge of clk until $scan_enable_before ps before\
  the next"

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

# scan_en against the rising edge of clk at its pin
# The shift constraints give ref_clk the edges of clk, so the ref_clk flop is timed against the same change.
set period [get_property [get_clocks clk] period]
if {![string is double -strict $scan_enable_after] || ![string is double -strict $scan_enable_before]
    || $scan_enable_after < 0 || $scan_enable_before < 0 || $scan_enable_after + $scan_enable_before >= $period} {
  puts "FAIL window: $scan_enable_after ps after and $scan_enable_before ps before the edges leave no time in a\
    $period ps period"
  exit 1
}
set_input_delay -clock clk -max [expr {$period - $scan_enable_before}] [get_ports scan_en]
set_input_delay -clock clk -min $scan_enable_after [get_ports scan_en]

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
foreach pin $all_pins {
  set cell [get_cells -of_objects $pin]
  set clocks [get_property [get_pins -of_objects $cell -filter "name == CLK"] clocks]
  set names [lsort [lmap clock $clocks { get_name $clock }]]
  dict set clock_of [get_full_name $cell] [expr {[llength $names] ? [join $names +] : "no clock"}]
}

set sources [lsort -unique [lmap pin [get_fanin -to $all_pins -startpoints_only -flat] { get_full_name $pin }]]
if {$sources ne "scan_en"} {
  fail "$corner: the scan enable pins are reached from [join $sources {, }], not from scan_en alone"
}

# slack at every scan enable pin
# Both checks are judged at both corners. The change is launched at the port, so hold is worst at SS, where the
# clock reaches the flops latest.
set lines {}
set needed {}
set worst_paths {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set edge [dict get [list max [list $scan_enable_before before] min [list $scan_enable_after after]] $side]
  dict for {class pins} $classes {
    set groups [dict create]
    set untimed {}
    foreach pin $pins {
      set slack [get_property $pin slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e9} {
        lappend untimed [get_full_name $pin]
        continue
      }
      set clock [dict get $clock_of [get_full_name [get_cells -of_objects $pin]]]
      dict update groups $clock group {
        dict incr group count
        if {![dict exists $group slack] || $slack < [dict get $group slack]} {
          dict set group slack $slack
          dict set group pin $pin
        }
      }
    }

    set timed [expr {[llength $pins] - [llength $untimed]}]
    set expected [dict get $netlist_cells $class]
    lappend lines [format "%-5s at %s: %-13s %5d pins timed of %5d, %5d cells in the netlist" \
      $check $corner $class $timed [llength $pins] $expected]
    if {[llength $untimed]} {
      fail "$check at $corner: [llength $untimed] $class pins untimed, such as [lrange $untimed 0 2]"
    }
    if {$timed != $expected || !$timed} {
      fail "$check at $corner: $timed $class pins timed, the netlist has $expected cells"
    }

    dict for {clock group} $groups {
      set slack [dict get $group slack]
      set pin [get_full_name [dict get $group pin]]
      lappend worst_paths $side [dict get $group pin]
      lappend lines [format "%-5s at %s: %-13s %-7s %5d pins, worst slack %+8.2f ps at %s" \
        $check $corner $class $clock [dict get $group count] $slack $pin]
      if {$slack < 0} {
        fail [format "%s at %s: %s slack %.2f ps at %s (%s) with scan_en changing %s ps %s the edge" \
          $check $corner $class $slack $pin $clock {*}$edge]
      }
      dict lappend needed $side [expr {[lindex $edge 0] - $slack}]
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
if {[dict exists $needed min]} {
  lappend lines [format "hold  at %s: scan_en may change from %.2f ps after the edge, the window from %s ps" \
    $corner [tcl::mathfunc::max {*}[dict get $needed min]] $scan_enable_after]
}
if {[dict exists $needed max]} {
  lappend lines [format "setup at %s: scan_en may change until %.2f ps before the next edge, the window until %s ps" \
    $corner [tcl::mathfunc::max {*}[dict get $needed max]] $scan_enable_before]
}
foreach {side pin} $worst_paths {
  report_checks -to $pin -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 2 >> $report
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
