source [file join [file dirname [info script]] settings.tcl]

set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
file mkdir $results_dir $reports_dir

# Up to placement only the slow corner is read. From the clock tree on, setup is repaired at the slow corner
# and hold at the fast one, so both are read, each with the macros' typical views.
proc read_libraries {{corners slow}} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  if {$corners eq "slow"} {
    foreach lib [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    set files [dict get [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
    foreach lib [concat $files $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# A query in the constraints whose pattern matches nothing stops the stage, so that a renamed register or
# port cannot drop a constraint without notice. Each pattern of a list is tried on its own.
namespace eval ::strict {}
proc ::strict::query {command args} {
  set found [uplevel 1 [list ::strict::$command {*}$args]]
  if {"-quiet" in $args || "-of_objects" in $args} {
    return $found
  }
  set options [lrange $args 0 end-1]
  set patterns [lindex $args end]
  if {[string match -* $patterns] || [lindex $options end] in {-filter -regexp}} {
    set options $args
    set patterns {}
  }
  if {![llength $found]} {
    error "constraint query $command $args matches nothing"
  }
  if {[llength $patterns] > 1} {
    foreach pattern $patterns {
      if {![llength [uplevel 1 [list ::strict::$command {*}$options $pattern]]]} {
        error "constraint query $command $pattern matches nothing"
      }
    }
  }
  return $found
}

proc read_constraints {} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::strict::$command
    interp alias {} ::$command {} ::strict::query $command
  }
  set failed [catch {read_sdc $::env(SDC_FILE)} message]
  foreach command $queries {
    interp alias {} ::$command {}
    rename ::strict::$command ::$command
  }
  if {$failed} {
    error $message
  }

  # The layout leaves scan_en free, so that shift paths get hold repair and the enable its buffer tree.
  # Its input delay on clk then also reaches the scan flops of ref_clk, a path that no mode has.
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en] -to [get_clocks ref_clk]

  set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

  # the registers that the port budgets count from, as the constraints chose them
  set ::reference_pins [dict create]
  set written [file join $::reports_dir constraints_read.sdc]
  write_sdc $written
  set text [read [set file [open $written]]]
  close $file
  foreach {line clock pin} [regexp -all -inline -line {^set_input_delay .*-clock \[get_clocks \{(\w+)\}\] .*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set ::reference_pins $clock $pin
  }
}

# The port budgets count from the register nearest the mean clock arrival at the moment the constraints are
# read, so they are read after the parasitics. Before the stage reports, the reference register of each clock
# must still lie within half a picosecond of the mean arrival at the slow corner.
proc check_reference {} {
  if {![dict size $::reference_pins]} {
    error "the constraints name no reference register"
  }
  dict for {clock pin} $::reference_pins {
    dict for {corner arrivals} [::clock_arrival::sinks $clock] {
      set mean [::clock_arrival::mean $arrivals]
      set found ""
      dict for {sink time} $arrivals {
        if {[get_full_name $sink] eq $pin} {
          set found $time
        }
      }
      if {$found eq ""} {
        error "reference register $pin of $clock has no clock arrival at the $corner corner"
      }
      set distance [expr {$found - $mean}]
      puts [format "reference register of %s at the %s corner: %s, %.2f ps, mean arrival %.2f ps, %+.2f ps" \
        $clock $corner $pin $found $mean $distance]
      if {$corner eq "slow" && abs($distance) > 0.5} {
        error [format "reference register %s of %s lies %.2f ps from the mean arrival" $pin $clock $distance]
      }
    }
  }
}

# hold repair at the fast corner, with more margin at the SRAM data inputs and the delay cells allowed
proc repair_hold {} {
  set pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ fake*"] -filter "is_clock"]
  set delay_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
  unset_dont_use $delay_cells
  set_clock_uncertainty -hold [expr {$::env(HOLD_UNCERTAINTY) + $::env(HOLD_MACRO_EXTRA_MARGIN)}] $pins
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
  unset_clock_uncertainty -hold $pins
  set_dont_use $delay_cells
}

proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
    }
  }
}

# The platform's wire values. Setting them drops the estimated parasitics, so they come before any estimate.
proc read_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {stage {corners slow} {constraints 1}} {
  read_libraries $corners
  read_db $::results_dir/$stage.odb
  read_wire_values
  if {$constraints} {
    read_constraints
  }
  run_hook after_load
}

proc save_stage {stage} {
  write_db $::results_dir/$stage.odb
  write_def $::results_dir/$stage.def
}

# instance paths of the synchronizer modules, which synthesis keeps whole
proc synchronizer_instances {} {
  set patterns $::env(SCAN_EXCLUDE_MODULES)
  set netlist [open $::env(SYNTH_NETLIST)]
  set found {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\S+)\s+\\?(\S+)\s*\($} $line -> module instance]} {
      foreach pattern $patterns {
        if {[string match $pattern $module]} {
          lappend found $instance
        }
      }
    }
  }
  close $netlist
  return $found
}

proc in_synchronizer {name synchronizers} {
  foreach path $synchronizers {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}

# macro legality
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$inst getOrient] ni {R0 MY}} {
      puts "macro $name stands [$inst getOrient], not R0 or MY"
      incr faults
    }
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      puts "macro $name leaves the core"
      incr faults
    }
    if {$llx % $grid || $lly % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach {other olx oly oux ouy} $boxes {
      if {$llx < $oux && $olx < $urx && $lly < $ouy && $oly < $ury} {
        puts "macro $name overlaps $other"
        incr faults
      }
    }
    lappend boxes $name $llx $lly $urx $ury
  }
  return $faults
}

# supply connections
# Before legalization the cells do not sit on the rails yet, so only the grid itself is checked then.
proc check_supplies {{legal 1}} {
  set faults 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        incr faults
      }
    }
  }
  foreach net {VDD VSS} {
    set options [expr {$legal ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net $net {*}$options -error_file $::reports_dir/grid_$net.rpt} message]} {
      puts "grid $net: $message"
      incr faults
    }
  }
  return $faults
}

# untimed endpoints and ports
proc check_constraints {} {
  with_output_to_variable text {
    check_setup -verbose
  }
  set report [open $::reports_dir/check_setup.rpt w]
  puts -nonewline $report $text
  close $report
  # An input port that drives nothing (an unread bus bit) shows as an unconstrained endpoint once its delay
  # has a reference pin. It has no path, so it is listed and not counted.
  set faults 0
  set unread {}
  foreach block [regexp -all -inline -line {^Warning.*(?:\n  .*)*} $text] {
    set names [lrange [split $block \n] 1 end]
    if {[string match "*unconstrained endpoints*" $block]} {
      foreach name $names {
        set name [string trim $name]
        set bterm [[ord::get_db_block] findBTerm $name]
        if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"
            && ([$bterm getNet] eq "NULL" || ![llength [[$bterm getNet] getITerms]])} {
          lappend unread $name
        } else {
          incr faults
        }
      }
    } else {
      incr faults
    }
  }
  if {[llength $unread]} {
    puts "[llength $unread] input ports drive nothing: [join $unread]"
  }
  if {$faults} {
    puts $text
  }
  return $faults
}

# timing at both corners, clock tree and electrical limits
proc report_stage_timing {file} {
  set report [open $file w]
  puts $report "setup wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  puts $report "setup tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
  puts $report "hold wns  [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
  puts $report "hold tns  [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]"
  close $report
  report_clock_latency -digits 1 >> $file
  report_clock_skew -digits 1 >> $file
  report_checks -path_delay max -group_path_count 30 -sort_by_slack -format end -digits 1 >> $file
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 1 >> $file
  report_checks -path_delay min -group_path_count 3 -sort_by_slack -format full_clock_expanded -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_design_area >> $file
}
