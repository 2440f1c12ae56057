source [file join [file dirname [info script]] common.tcl]

# the base's routed database
set ::clock_tree_built 1
read_libraries {slow fast}
read_db $::env(ECO_BASE_RESULTS)/final.odb
read_wire_values

# port budgets on the base's extracted parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_BASE_RESULTS)/final.spef
}
read_constraints
check_reference
run_hook after_load
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set ::trunk_nets [lmap net [get_nets {clk clk_trunk*}] {get_full_name $net}]
run_hook after_clock_trunk

set db [ord::get_db]
set block [ord::get_db_block]
source $::env(ECO_PATCH)

# places and sizes of the base, to count what the patch moves
remove_fillers
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}
global_route -start_incremental

# new cells and nets
proc patch_net {ref} {
  lassign $ref kind name
  set net [[ord::get_db_block] findNet $name]
  if {$kind eq "base"} {
    if {$net eq "NULL"} {
      error "the patch names base net $name, which the database lacks"
    }
  } elseif {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    lappend ::new_nets $name
  } elseif {$name ni $::new_nets} {
    error "new net $name is already in the base"
  }
  return $net
}

set new_nets {}
set new_cells {}
set new_registers {}
foreach row $eco_cells {
  lassign $row name master kind connections
  # new flops become scan flops, as the base's did
  if {$kind eq "register"} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
      error "register $name is a $master, which has no scan twin"
    }
    set master SDFHx${size}_ASAP7_75t_$vt
  } else {
    set name eco$name
  }
  if {[$block findInst $name] ne "NULL"} {
    error "new cell $name is already in the base"
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin ref} $connections {
    [$inst findITerm $pin] connect [patch_net $ref]
  }
  lappend new_cells $inst
  if {$kind eq "register"} {
    lappend new_registers $inst
  }
}

# changed register inputs
set old_nets {}
foreach row $eco_rewires {
  lassign $row name pin ref
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name of the patch is not in the base"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [[$iterm getNet] getName]
  }
  $iterm disconnect
  $iterm connect [patch_net $ref]
}

# sweep of the base gates that no longer drive anything
proc has_loads {net} {
  if {[llength [$net getBTerms]]} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

set removed {}
while {[llength $old_nets]} {
  set net [$block findNet [lindex $old_nets 0]]
  set old_nets [lrange $old_nets 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [string match {fake*} [[$inst getMaster] getName]]
        || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend old_nets [[$input getNet] getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]]} {
    odb::dbNet_destroy $net
  }
}

# Every other cell is locked while the patch is placed, legalized and repaired, so that only new and resized
# cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# Each new cell starts at the mean place of the nets it connects to, cells on new nets only once their
# neighbours have a place. Nets of many pins, such as the reset, are left out where the cell has others.
proc pin_center {inst {most_pins 40}} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $most_pins} {
      continue
    }
    set net_x 0.0
    set net_y 0.0
    set pins 0
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || ![[$other getInst] isPlaced]} {
        continue
      }
      lassign [$other getAvgXY] found x y
      if {$found} {
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
        incr pins
      }
    }
    if {$pins} {
      set sum_x [expr {$sum_x + $net_x / $pins}]
      set sum_y [expr {$sum_y + $net_y / $pins}]
      incr count
    }
  }
  if {!$count && $most_pins < 1000000} {
    return [pin_center $inst 1000000]
  }
  if {!$count} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set unplaced $new_cells
for {set round 0} {$round < 10 && [llength $unplaced]} {incr round} {
  set places {}
  foreach inst $unplaced {
    lappend places $inst [pin_center $inst]
  }
  set unplaced {}
  foreach {inst place} $places {
    if {$place eq ""} {
      lappend unplaced $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells connect to nothing placed"
}
detailed_placement

# clock domain of a clock net: the port behind its buffers, or the clock gate it comes from
proc clock_source {net} {
  if {[info exists ::clock_sources($net)]} {
    return $::clock_sources($net)
  }
  set found ""
  foreach bterm [$net getBTerms] {
    set found [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {$found ne "" || ![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set found [$inst getName]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set found [clock_source [[$inst findITerm A] getNet]]
    }
  }
  set ::clock_sources($net) $found
  return $found
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# chain of a scan flop, traced back through the flops ahead of it to its scan_in port
proc chain_of {inst} {
  for {set step 0} {$step < 100000} {incr step} {
    set net [[$inst findITerm SI] getNet]
    while {1} {
      foreach bterm [$net getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
          return $index
        }
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} {
        error "the scan path ahead of [$inst getName] has no driver"
      }
      set inst [$driver getInst]
      if {[string match SDF* [[$inst getMaster] getName]]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
  }
  error "no scan_in port ahead of [$inst getName]"
}

# chain lengths of the base
set chain_lengths [dict create]
set base_chains [open $::env(ECO_BASE_REPORTS)/scan_chains.rpt]
while {[gets $base_chains line] >= 0} {
  if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s} $line -> index clock flops]} {
    dict set chain_lengths $index [list $clock $flops]
  }
}
close $base_chains

# New flops take the clock leaf net and the scan enable net of the nearest register on the same clock. Each goes
# into the chain just ahead of the nearest register that sits in one of the shortest chains of its clock, so
# that the chains stay within one flop of each other.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && $inst ni $new_registers} {
    lappend scan_flops $inst
  }
}
set inserted [dict create]
set chain_heads [dict create]
foreach row $eco_clocks {
  lassign $row name pin source
  set inst [$block findInst $name]
  set shortest ""
  dict for {index entry} $chain_lengths {
    lassign $entry clock flops
    if {$clock eq $source && ($shortest eq "" || $flops < $shortest)} {
      set shortest $flops
    }
  }
  set near {}
  foreach other $scan_flops {
    if {[clock_source [[$other findITerm CLK] getNet]] eq $source} {
      lappend near [list [distance $inst $other] $other]
    }
  }
  set near [lsort -real -index 0 $near]
  set best [lindex $near 0 1]
  set best_chained ""
  foreach entry $near {
    set other [lindex $entry 1]
    if {[lindex [dict get $chain_lengths [chain_of $other]] 1] == $shortest} {
      set best_chained $other
      break
    }
  }
  if {$best eq "" || $best_chained eq ""} {
    error "no register of clock $source for $name"
  }
  [$inst findITerm $pin] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set best $best_chained
  set next_in [$best findITerm SI]
  set ahead [$next_in getNet]
  $next_in disconnect
  [$inst findITerm SI] connect $ahead
  $next_in connect [[$inst findITerm QN] getNet]
  set chain [chain_of $inst]
  dict incr inserted $chain
  dict set chain_lengths $chain [list $source [expr {[lindex [dict get $chain_lengths $chain] 1] + 1}]]
  dict set chain_heads [$best getName] $name
  puts "register $name on [[[$inst findITerm CLK] getNet] getName], in chain $chain ahead of [$best getName]"
}
foreach inst $new_registers {
  foreach pin {CLK SE SI D QN} {
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "new register [$inst getName] has no net on $pin"
    }
  }
}

# scan chain report for the shift simulation, with the new flops counted
set base_chains [open $::env(ECO_BASE_REPORTS)/scan_chains.rpt]
set chains [open $reports_dir/scan_chains.rpt w]
while {[gets $base_chains line] >= 0} {
  if {[regexp {^\d+\s} $line]} {
    lassign [regexp -inline -all {\S+} $line] index clock flops first last
    if {[dict exists $inserted $index]} {
      incr flops [dict get $inserted $index]
      if {[dict exists $chain_heads $first]} {
        set first [dict get $chain_heads $first]
      }
      set line [format "%-6d %-8s %7d  %-50s %s" $index $clock $flops $first $last]
    }
  }
  puts $chains $line
}
close $base_chains
close $chains

# The repair may change only the new cells, the drivers of the nets they read, and those nets; all else is
# held with dont_touch for the repair and released after it.
set region_nets [dict create]
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [clock_source $net] eq ""} {
      dict set region_nets [$net getName] $net
    }
  }
}
set region_cells [dict create]
foreach inst $new_cells {
  dict set region_cells [$inst getName] 1
}
dict for {name net} $region_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set region_cells [[$iterm getInst] getName] 1
    }
  }
}
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && ![dict exists $region_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![$net isDoNotTouch] && ![dict exists $region_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
puts "repair region: [dict size $region_cells] cells, [dict size $region_nets] nets"

# timing on global routes, setup at the slow corner and hold at the fast one
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing $reports_dir/9_eco_unrepaired.rpt
global_route -start_incremental
repair_design
repair_timing -setup -skip_last_gasp -setup_margin $::env(GRT_SETUP_SLACK_MARGIN)
repair_hold
foreach object $held {
  $object setDoNotTouch 0
}

# resized cells may move in legalization, the rest stays locked
foreach inst $locked {
  set name [$inst getName]
  if {[lindex [dict get $base_cells $name] 2] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# what the patch changed against the base
set added {}
set moved {}
set resized {}
set touched_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $name
  } else {
    lassign [dict get $base_cells $name] x y master
    if {[list {*}[$inst getLocation]] ne [list $x $y]} {
      lappend moved $name
    } elseif {$master ne [[$inst getMaster] getName]} {
      lappend resized $name
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}
dict for {name net} $region_nets {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched_nets $name $net
  }
}

# the touched nets are routed again
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $reports_dir/9_eco_drc.rpt \
  -verbose 1
check_antennas -report_file $reports_dir/9_eco_antenna.rpt

# fill every row
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

set faults [expr {[check_macros] + [check_supplies]}]
if {$faults} {
  error "$faults faults in macros or supplies"
}

set report [open $reports_dir/9_eco.rpt w]
foreach {label names} [list added $added removed $removed moved $moved resized $resized] {
  puts $report [format "%-12s %5d" "cells $label" [llength $names]]
}
puts $report [format "%-12s %5d" "nets routed" [dict size $touched_nets]]
foreach {label names} [list added $added removed $removed moved $moved resized $resized] {
  puts $report "\ncells $label"
  foreach name [lsort $names] {
    puts $report "  $name"
  }
}
close $report

# the routed database, before extraction
set physical [list $::env(TAP_CELL_NAME) {*}$::env(FILL_CELLS)]
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog -remove_cells $physical $results_dir/final.v
write_sdc $results_dir/final.sdc

# what the stream-out merges
set listing [open $results_dir/final_stream.txt w]
puts $listing "lyt $::env(KLAYOUT_TECH_FILE)"
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  puts $listing "lef $lef"
}
foreach gds $::env(GDS_FILES) {
  puts $listing "gds $gds"
}
foreach pattern $::env(GDS_ALLOW_EMPTY) {
  puts $listing "empty $pattern"
}
close $listing
