source [file join [file dirname [info script]] settings.tcl]

# cells of the placed and the routed layout, by what they serve
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# buffers and inverters in the tree of a net
proc buffer_tree {net found_name} {
  upvar $found_name found
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && ![info exists found([$inst getName])]} {
      set found([$inst getName]) 1
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        buffer_tree $out found
      }
    }
  }
}

proc cell_class {inst scan_tree_name} {
  upvar $scan_tree_name scan_tree
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  if {[$master isBlock]} {
    return macros
  }
  if {[string match FILLER* $cell] || [string match DECAP* $cell]} {
    return fill
  }
  if {[string match TAPCELL* $cell] || [string match ENDCAP* [$master getType]]
      || [$master getType] eq "CORE_WELLTAP"} {
    return taps
  }
  if {[string match spare_* $name]} {
    return spares
  }
  if {[string match SDF* $cell]} {
    return scan_flops
  }
  if {[regexp {^(DFF|DHL|DLL)} $cell]} {
    return plain_flops
  }
  if {[string match ICG* $cell]} {
    return clock_gates
  }
  if {[regexp {^(clk_trunk|clk_trim|clk_macro|clkbuf|clkload)} $name]} {
    return clock_tree
  }
  if {[string match hold* $name]} {
    return hold_buffers
  }
  if {[regexp {^(input|output)[0-9]+$} $name]} {
    return port_buffers
  }
  if {[info exists scan_tree($name)]} {
    return scan_enable_tree
  }
  if {[string match INV* $cell]} {
    set input [[$inst findITerm A] getNet]
    if {$input ne "NULL" && [set driver [driver_of $input]] ne ""
        && [[$driver getMTerm] getName] eq "QN"} {
      return flop_inverters
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "D"
            && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
          return flop_inverters
        }
      }
    }
  }
  if {[regexp {^(rebuffer|remap|load_slew|split|wire|max_|fanout|gate_sizing)} [lindex [split $name /] end]]} {
    return timing_repair
  }
  return logic
}

set classes {logic flop_inverters scan_flops plain_flops clock_gates clock_tree hold_buffers port_buffers
             scan_enable_tree timing_repair spares}
set report [open $::env(SIZE_REPORT) w]
set columns {}
foreach def $::env(SIZE_DEFS) {
  if {[ord::get_db_block] ne "NULL"} {
    odb::dbChip_destroy [[ord::get_db] getChip]
  }
  read_def $def
  set block [ord::get_db_block]
  array unset scan_tree
  array set scan_tree {}
  buffer_tree [$block findNet scan_en] scan_tree
  set counts [dict create]
  foreach class [concat $classes macros taps fill] {
    dict set counts $class 0
  }
  foreach inst [$block getInsts] {
    dict incr counts [cell_class $inst scan_tree]
  }
  set cells 0
  foreach class $classes {
    incr cells [dict get $counts $class]
  }
  dict set counts cells $cells
  lappend columns [list [file rootname [file tail $def]] $counts]
}
puts -nonewline $report [format "%-18s" class]
foreach column $columns {
  puts -nonewline $report [format " %12s" [lindex $column 0]]
}
puts $report ""
foreach class [concat $classes cells taps macros] {
  puts -nonewline $report [format "%-18s" $class]
  foreach column $columns {
    puts -nonewline $report [format " %12d" [dict get [lindex $column 1] $class]]
  }
  puts $report ""
}
close $report
