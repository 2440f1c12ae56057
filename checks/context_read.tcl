source [file join [file dirname [info script]] timing_libraries.tcl]

# The block in a timing session at one corner: alone, as its hand-off netlist (CHECK_NETLIST) and parasitics
# (CHECK_SPEF); flat, as two copies of them in the context top (CONTEXT_DIR, written by
# tests/cases/nic_context.py); or as two copies of its timing model (CHECK_MODEL) in the same top. Returns the
# copies' instance names, {} for the block alone.
proc read_session {session corner work_dir} {
  suppress_msg 1212
  read_timing_libraries $corner $work_dir.liberty
  if {$session eq "model"} {
    read_liberty $::env(CHECK_MODEL)
  } else {
    read_verilog $::env(CHECK_NETLIST)
  }
  if {$session eq "alone"} {
    link_design pcg
    read_spef $::env(CHECK_SPEF)
    return {{}}
  }
  read_verilog $::env(CONTEXT_DIR)/nic_context.v
  link_design nic_context
  read_spef $::env(CONTEXT_DIR)/nic_context.spef
  set copies {u_port0 u_port1}
  if {$session eq "flat"} {
    foreach copy $copies {
      read_spef -path $copy $::env(CHECK_SPEF)
    }
  }
  return $copies
}

proc prefix {copy} {
  expr {$copy eq "" ? "" : "$copy/"}
}

# Arrival of the rising edge of a clock at a pin, midway between early and late, in ps, as the port budgets
# count it, or the late one alone; empty where the clock does not reach the pin.
proc arrival {pin clock {sides {min max}}} {
  set found {}
  foreach vertex [$pin vertices] {
    foreach side $sides {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "* $clock ^ *" " [$path tag] "]} {
          lappend found [$path arrival]
        }
      }
      $paths finish
    }
  }
  if {![llength $found]} {
    return {}
  }
  expr {([tcl::mathfunc::min {*}$found] + [tcl::mathfunc::max {*}$found]) / 2 * 1e12}
}

proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
  if {$path eq "NULL"} {
    return {}
  }
  expr {[$path arrival] * 1e12}
}

proc summary {values} {
  if {![llength $values]} {
    return "count 0"
  }
  format "count %d mean %.2f min %.2f max %.2f" [llength $values] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]
}

# The boundary bits: copy, pin, direction, interface, clock, and in the context top the neighbour cell on the
# path and the neighbour register.
proc boundary_bits {session} {
  set bits {}
  if {$session ne "alone"} {
    set file [open $::env(CONTEXT_DIR)/nic_context_ports.tcl]
    foreach line [split [read $file] \n] {
      if {$line eq ""} {
        continue
      }
      lassign $line word copy pin direction interface clock cell register
      if {$word ne "boundary"} {
        error "unparsed line {$line} in $::env(CONTEXT_DIR)/nic_context_ports.tcl"
      }
      lappend bits [list u_port$copy $pin $direction $interface $clock $cell $register]
    }
    close $file
    return $bits
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in {clk ref_clk rst_n ref_rst_n scan_en}} {
      continue
    }
    set interface [expr {[string match scan_* $name] ? "scan" : [lindex [split [string map {m_axi_ axi_} $name] _] 0]}]
    set clock [expr {$name in {scan_in[16] scan_out[16]} ? "ref_clk" : "clk"}]
    lappend bits [list {} $name [get_property $port direction] $interface $clock {} {}]
  }
  return $bits
}

# Setup and hold slack of the boundary paths as read at the pins: through each input pin, and into each output
# pin. Each bit's are written, then the worst of each interface, and each bit's are returned with the credit
# added, keyed by copy and pin. Inputs that the block does not read, and outputs tied to a constant, have no path
# and are counted apart; a model has no arc for them.
# In the context top a pin's slack on an input path reads up to 52 ps better than the worst path through it, since
# OpenSTA gives the pin the reconvergence credit of another path. Every boundary path of a copy parts from its
# capture clock at the copy's tap of the spine, so inputs are read without the credit, and the tap's own spread
# between late and early arrival is added back. Outputs are read at the neighbours' registers, where the credit
# is the path's own.
proc boundary_slacks {session boundary out} {
  set worst [dict create]
  set figures [dict create]
  set counts [dict create unread 0 constant 0 without_arcs 0]
  set credits [dict create]
  if {$session ne "alone"} {
    foreach copy {u_port0 u_port1} tap {u_spine_tap_0/Y u_spine_tap_1/Y} {
      foreach clock {clk ref_clk} {
        set pin [get_pins [expr {$clock eq "clk" ? $tap : "u_ref_clk_root/Y"}]]
        set credit [expr {[arrival $pin $clock max] - [arrival $pin $clock min]}]
        dict set credits $copy $clock $credit
        puts $out [format "reconvergence_credit copy {%s} %s %.3f" $copy $clock $credit]
      }
    }
    set inputs [lsearch -all -inline -index 2 $boundary input]
    set boundary [concat [lsearch -all -inline -index 2 $boundary output] $inputs]
  }
  set crpr_off 0
  foreach bit $boundary {
    lassign $bit copy pin direction interface clock cell register
    if {$session ne "alone" && $direction eq "input" && !$crpr_off} {
      sta::set_crpr_enabled 0
      set crpr_off 1
    }
    if {$session ne "alone"} {
      set objects [get_pins [expr {$direction eq "input" ? "$cell/Y" : "$register/D"}]]
    } else {
      # the port's own slack, at the cells that it drives or at the cell that drives it
      set objects [get_pins -of_objects [get_nets $pin] -filter "direction == [expr {$direction eq "input" ? "input" : "output"}]"]
    }
    if {$session ne "model" && $direction eq "input"} {
      set readers [get_pins -quiet -of_objects [get_nets [prefix $copy]$pin] -filter "direction == input"]
      if {![llength [lsearch -all -glob [lmap reader $readers {get_full_name $reader}] "[prefix $copy]*"]]} {
        dict incr counts unread
        puts $out "bit {$copy} {$pin} $direction $interface none"
        continue
      }
    }
    set slacks {}
    set credit [expr {$crpr_off ? [dict get $credits $copy $clock] : 0}]
    foreach {side property} {setup slack_max hold slack_min} {
      set slack [tcl::mathfunc::min {*}[lmap object $objects {get_property $object $property}]]
      if {$slack ne "INF" && $slack ne "-INF" && abs($slack) < 1e6} {
        set slack [expr {$slack + $credit}]
        lappend slacks $slack
        set key "{$copy} $interface $direction $side"
        if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
          dict set worst $key [list $slack $pin]
        }
      }
    }
    if {[llength $slacks] == 2} {
      puts $out [format "bit {%s} {%s} %s %s setup %.3f hold %.3f" $copy $pin $direction $interface {*}$slacks]
      dict set figures [list $copy $pin] [list {*}$slacks $credit]
      continue
    }
    puts $out "bit {$copy} {$pin} $direction $interface none"
    if {$session eq "model"} {
      dict incr counts without_arcs
      continue
    }
    # an output tied to a constant has no path
    set starts [get_fanin -to $objects -startpoints_only -flat -only_cells -trace_arcs all]
    set ties [lsearch -all -glob [lmap start $starts {get_property [get_lib_cells -of_objects $start] name}] TIE*]
    if {$direction eq "output" && [llength $starts] && [llength $ties] == [llength $starts]} {
      dict incr counts constant
    } else {
      puts $out "fault no setup or hold path at [prefix $copy]$pin"
    }
  }
  if {$crpr_off} {
    sta::set_crpr_enabled 1
  }
  dict for {key value} $worst {
    puts $out [format "boundary_pin copy %s slack %.3f pin {%s}" $key {*}$value]
  }
  puts $out "boundary_no_path [join $counts]"
  return $figures
}
