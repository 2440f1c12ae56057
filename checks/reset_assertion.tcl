source [file join [file dirname [info script]] context_read.tcl]

set faults 0
proc fail {text} {
  puts "FAIL $text"
  incr ::faults
}

set session $::env(CHECK_SESSION)
set corner $::env(CHECK_CORNER)
set figures_file $::env(CHECK_FIGURES)
set work_dir [file rootname $figures_file]
file delete $figures_file
set started [clock seconds]
proc elapsed {step} {
  puts "$step after [expr {[clock seconds] - $::started}] s"
}
set outputs {m_axi_arvalid m_axi_rready iommu_req_valid iommu_rsp_ready desc_valid db_valid cfg_in_ready cfg_out_valid}
puts "session $session, corner $corner, netlist $::env(CHECK_NETLIST), parasitics $::env(CHECK_SPEF)"

# views and constraints
set copies [read_session $session $corner $work_dir]
set ::clock_tree_built 1
if {$session eq "flat"} {
  read_sdc $::env(CONTEXT_SDC)
} else {
  read_sdc $::env(CHECK_SDC)
}
elapsed "views and constraints read"

# OpenSTA leaves the preset and clear arcs of flops out of the timing graph unless told otherwise, so the
# assertion path from rst_n through the synchronizer's clear pin would be untimed.
set sta_preset_clear_arcs_enabled 1
if {[info exists ::env(CHECK_EDIT)]} {
  puts "edit $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}
puts "sta_preset_clear_arcs_enabled $sta_preset_clear_arcs_enabled"

# where each output is measured: the port, or in the context top the neighbour receiver's input
set targets {}
if {$session eq "flat"} {
  foreach bit [boundary_bits flat] {
    lassign $bit copy pin direction interface clock cell register
    if {$pin in $outputs} {
      dict set targets [list $copy $pin] [get_pins $cell/A]
    }
  }
} else {
  foreach output $outputs {
    dict set targets [list {} $output] [get_ports $output]
  }
}
foreach copy $copies {
  foreach output $outputs {
    if {![dict exists $targets [list $copy $output]]} {
      fail "no pin for [prefix $copy]$output in the context top"
    }
  }
}

set out [open $figures_file w]
puts $out "session $session corner $corner netlist $::env(CHECK_NETLIST)"

# the clear arc of each synchronizer stage
foreach copy $copies {
  foreach stage {stage1 stage2} {
    foreach pin [get_pins [prefix $copy]u_core_reset/$stage*/RESETN] {
      set name [get_full_name $pin]
      puts "arcs of $name"
      report_edges -from $pin -to [get_pins [file dirname $name]/QN]
    }
  }
}

# Delay from the fall of rst_n to the fall of each output, from the points of its latest or earliest path: the
# arrival at the output pin less that at rst_n, with the slack of the path. One search serves every output, and
# a path counts only through the clear pin of the second synchronizer stage.
proc assertion_paths {targets side} {
  set pins [dict values $targets]
  set names [lmap pin $pins {get_full_name $pin}]
  set found [dict create]
  foreach end [find_timing_paths -fall_from [get_ports rst_n] -fall_through $pins -path_delay $side \
                 -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 1] {
    set points [get_property $end points]
    set start [get_property [lindex $points 0] arrival]
    set arc 0
    set previous ""
    foreach point $points {
      set name [get_full_name [get_property $point pin]]
      if {[regexp {u_core_reset/stage2[^/]*/QN$} $name] && $previous eq "[file dirname $name]/RESETN"} {
        set arc 1
      }
      if {$arc && $name in $names && ![dict exists $found $name]} {
        dict set found $name [list [expr {[get_property $point arrival] - $start}] [get_property $end slack]]
      }
      set previous $name
    }
  }
  return $found
}

# assertion under the constraints as written
# The max delay from rst_n applies to these paths once the arcs are timed. At a port with an output delay the
# budget is taken from it.
set found [assertion_paths $targets max]
set worst_target {}
set worst_delay -1e30
dict for {key target} $targets {
  lassign $key copy output
  set name [get_full_name $target]
  if {![dict exists $found $name]} {
    puts $out "sdc copy {$copy} output $output none"
    continue
  }
  lassign [dict get $found $name] delay slack
  puts $out [format "sdc copy {%s} output %s delay %.2f slack %.2f" $copy $output $delay $slack]
  if {$delay > $worst_delay} {
    set worst_delay $delay
    set worst_target $target
  }
}
if {[llength $worst_target]} {
  report_checks -fall_from [get_ports rst_n] -fall_through $worst_target -path_delay max -fields {slew cap} -digits 2
}

elapsed "assertion under the constraints timed"

# release under the constraints as written
proc check_name {end} {
  expr {[$end is_path_delay] ? "[$end min_max]_delay" : [$end check_role]}
}

# Path ends do not outlive the next search, so their figures are taken at once.
proc release_ends {pins side} {
  set ends {}
  foreach pin $pins {
    foreach end [find_timing_paths -to $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
      lappend ends [list [get_full_name [get_property $end endpoint]] [check_name $end] [get_property $end slack] \
        [sta::time_sta_ui [$end data_arrival_time]] [sta::time_sta_ui [$end data_required_time]]]
    }
  }
  return $ends
}
set synchronizers [dict create]
foreach copy $copies {
  dict set synchronizers [list $copy clk] [get_pins [prefix $copy]u_core_reset/stage*/RESETN]
  dict set synchronizers [list $copy ref_clk] [get_pins [prefix $copy]u_ref_reset/stage*/RESETN]
}
dict for {key pins} $synchronizers {
  lassign $key copy clock
  foreach side {max min} {
    set ends [release_ends $pins $side]
    foreach end $ends {
      lassign $end pin check slack
      puts $out [format "sdc_release copy {%s} clock %s side %s pin {%s} check %s slack %.2f" $copy $clock $side $pin \
        $check $slack]
    }
    if {![llength $ends]} {
      puts $out "sdc_release copy {$copy} clock $clock side $side none"
    }
  }
}

elapsed "release under the constraints timed"

# The max delay and the hold false path from the resets stand in for a recovery and a removal check at the
# synchronizers. Both are removed here, so that the release is timed against the clocks with the input delay of
# the constraints, and so that the earliest assertion is found at all.
unset_path_exceptions -from [get_ports {rst_n ref_rst_n}]

# earliest and latest assertion
set limit 943
set assertion [dict create]
foreach side {max min} {
  set found [assertion_paths $targets $side]
  dict for {key target} $targets {
    lassign $key copy output
    set name [get_full_name $target]
    if {![dict exists $found $name]} {
      fail "$corner: no $side assertion path from rst_n through the clear arc to [prefix $copy]$output"
      dict set assertion $key $side {}
      continue
    }
    dict set assertion $key $side [lindex [dict get $found $name] 0]
  }
}
dict for {key figures} $assertion {
  lassign $key copy output
  set latest [dict get $figures max]
  set earliest [dict get $figures min]
  if {$latest ne "" && $earliest ne ""} {
    puts $out [format "assertion copy {%s} output %s max %.2f min %.2f pin {%s}" $copy $output $latest $earliest \
      [get_full_name [dict get $targets $key]]]
  }
  if {$latest ne "" && $latest > $limit} {
    fail [format "%s: assertion delay from rst_n to %s%s is %.2f ps, above %d ps" $corner [prefix $copy] $output \
      $latest $limit]
  }
}

elapsed "assertion timed"

# recovery and removal against the clocks
# They bind only a top that releases the reset on the clock. A release at any other time may leave the first
# stage metastable, and the second stage, whose D is still low at that edge, gives it a cycle to settle.
dict for {key pins} $synchronizers {
  lassign $key copy clock
  foreach {side expected} {max recovery min removal} {
    set ends [release_ends $pins $side]
    set checks [lmap end $ends {lindex $end 1}]
    if {[llength $ends] != [llength $pins] || [llength [lsearch -all -not -exact $checks $expected]]} {
      fail "$corner: $expected at [llength $pins] clear pins on $clock, found {$checks}"
    }
    foreach end $ends {
      lassign $end pin check slack arrival required
      puts $out [format "release copy {%s} clock %s check %s pin {%s} slack %.2f arrival %.2f required %.2f" $copy \
        $clock $check $pin $slack $arrival $required]
    }
  }
}

# clocked paths from the second synchronizer stage to the outputs
set stages [get_pins [lmap copy $copies {string cat [prefix $copy] {u_core_reset/stage2*/CLK}}]]
set clocked [dict create]
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  set pins [dict values $targets]
  foreach end [find_timing_paths -from $stages -through $pins -path_delay $side \
                 -group_path_count [expr {4 * [llength $pins]}] -endpoint_path_count 1] {
    set names [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]
    dict for {key target} $targets {
      if {[get_full_name $target] in $names && ![dict exists $clocked $key $check]} {
        dict set clocked $key $check [format %.2f [get_property $end slack]]
      }
    }
  }
}
dict for {key target} $targets {
  lassign $key copy output
  set slacks {}
  foreach check {setup hold} {
    if {![dict exists $clocked $key $check]} {
      fail "$corner: no $check path from the second synchronizer stage to [prefix $copy]$output"
      continue
    }
    lappend slacks $check [dict get $clocked $key $check]
  }
  puts $out "clocked copy {$copy} output $output [join $slacks]"
}

elapsed "release timed"

# this corner's table
puts [format "%-16s %-8s %10s %10s" output copy "max ps" "min ps"]
foreach copy $copies {
  foreach output $outputs {
    set figures [lmap side {max min} {dict get $assertion [list $copy $output] $side}]
    puts [format "%-16s %-8s %10s %10s" $output [expr {$copy eq "" ? "-" : $copy}] \
      {*}[lmap figure $figures {expr {$figure eq "" ? "none" : [format %.2f $figure]}}]]
  }
}

puts $out "faults $faults"
puts $out "end"
close $out
puts "figures $figures_file"
if {$faults} {
  exit 1
}
