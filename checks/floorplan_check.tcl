source [file join [file dirname [info script]] .. flow settings.tcl]

set faults 0
proc fail {text} {
  puts "FAIL $text"
  incr ::faults
}
proc pass {text} {
  puts "ok   $text"
}

# the targets
set utilization_target 52.0
set aspect_target 1.6
set top_layer M7
set clk_chains 16
set ref_clk_chains 1
set corner_reach 60.0
set enable_fanout 128
set pin_sides {
  m_axi_* left
  iommu_* top
  desc_* right
  db_* right
  cfg_* bottom
  scan_* bottom
  clk corner
  ref_clk corner
  rst_n corner
  ref_rst_n corner
}
set macro_edges {
  fakeram7_64x256 south
  fakeregfile_128x64 north
  fakeram_256x64 north
  fakeram_256x128 south
}

# the layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}

# the settings of the flow
if {$::env(CORE_UTILIZATION) != $utilization_target} {
  fail "settings: CORE_UTILIZATION is $::env(CORE_UTILIZATION), not $utilization_target"
}
if {abs(1.0 / $::env(CORE_ASPECT_RATIO) - $aspect_target) > 0.001} {
  fail "settings: CORE_ASPECT_RATIO is $::env(CORE_ASPECT_RATIO), not 1 / $aspect_target"
}
foreach name {MAX_ROUTING_LAYER TOP_SUPPLY_LAYER} {
  if {$::env($name) ne $top_layer} {
    fail "settings: $name is $::env($name), not $top_layer"
  }
}
if {$::env(SCAN_CHAINS_CLK) != $clk_chains || $::env(SCAN_CHAINS_REF_CLK) != $ref_clk_chains} {
  fail "settings: $::env(SCAN_CHAINS_CLK) and $::env(SCAN_CHAINS_REF_CLK) chains, not $clk_chains and $ref_clk_chains"
}


set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  format %.3f [expr {$value / $::dbu}]
}
proc area_of {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# cells and synchronizers of the synthesized netlist
set contents [dict create]
set netlist [open $::env(SYNTH_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^module\s+(\S+)\(} $line -> module]} {
    dict set contents $module {}
  } elseif {[regexp {^\s*(\S+)\s+\\?(\S+)\s*\($} $line -> master instance]} {
    dict lappend contents $module [list $master $instance]
  }
}
close $netlist
set synchronizers {}
set planned 0.0
foreach cell [dict get $contents $::env(DESIGN_NAME)] {
  lassign $cell master instance
  if {[dict exists $contents $master]} {
    foreach pattern $::env(SCAN_EXCLUDE_MODULES) {
      if {[string match $pattern $master]} {
        lappend synchronizers $instance
      }
    }
    set inner [lmap member [dict get $contents $master] {lindex $member 0}]
  } elseif {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
    set inner [list SDFHx${size}_ASAP7_75t_$vt]
  } else {
    set inner [list $master]
  }
  foreach name $inner {
    set lef [$db findMaster $name]
    if {$lef eq "NULL"} {
      fail "netlist: no LEF for $name"
    } elseif {![$lef isBlock]} {
      set planned [expr {$planned + [area_of $lef]}]
    }
  }
}
proc in_synchronizer {name} {
  foreach path $::synchronizers {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}
if {![llength $synchronizers]} {
  fail "netlist: no synchronizer instance found"
}

# utilization at the floorplan
set core_width [expr {([$core xMax] - [$core xMin]) / $dbu}]
set core_height [expr {([$core yMax] - [$core yMin]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set macro_area 0.0
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
  } else {
    set placed_area [expr {$placed_area + [area_of $master]}]
  }
}
set utilization [expr {100.0 * ($planned + $macro_area) / $core_area}]
set aspect [expr {$core_width / $core_height}]
if {abs($utilization - $utilization_target) > 0.5} {
  fail [format "utilization at the floorplan %.2f %%, not %.1f %%" $utilization $utilization_target]
} else {
  pass [format "utilization at the floorplan %.2f %% (core %.1f x %.1f um)" $utilization $core_width $core_height]
}
if {abs($aspect - $aspect_target) > 0.01} {
  fail [format "core aspect ratio %.3f, not %.1f" $aspect $aspect_target]
} else {
  pass [format "core aspect ratio %.3f" $aspect]
}
puts [format "     placed utilization %.2f %% (cells and taps %.0f um2, macros %.0f um2)" \
  [expr {100.0 * ($placed_area + $macro_area) / $core_area}] $placed_area $macro_area]

# macro orientation, edges and pairs
set halo_x [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
set halo_y [expr {round([lindex $::env(MACRO_PLACE_HALO) 1] * $dbu)}]
set snap [expr {2 * [[$tech findLayer M4] getPitch]}]
set keepouts {}
set macro_faults $faults
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend keepouts [list $name [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  if {[$inst getOrient] ni {R0 MY}} {
    fail "macro $name stands [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {![dict exists $macro_edges [$master getName]]} {
    fail "macro $name is of an unknown kind [$master getName]"
    continue
  }
  set edge [dict get $macro_edges [$master getName]]
  set gap [expr {$edge eq "south" ? [$box yMin] - [$core yMin] : [$core yMax] - [$box yMax]}]
  if {$gap > $snap} {
    fail "macro $name stands [um $gap] um off the $edge edge"
  }
  dict lappend pairs [list [$master getName] [$box yMin]] [list [$box xMin] [$inst getOrient] $name]
}
dict for {key members} $pairs {
  set members [lsort -integer -index 0 $members]
  if {[llength $members] % 2} {
    fail "macros [lmap member $members {lindex $member 2}] do not form pairs"
    continue
  }
  foreach {west east} $members {
    if {[lindex $west 1] ne "MY" || [lindex $east 1] ne "R0"} {
      fail "macros [lindex $west 2] and [lindex $east 2] do not face their pins across a channel"
    }
  }
}
if {$faults == $macro_faults} {
  pass "macros: [llength $keepouts] upright, paired, on their edges"
}

# keep-outs around the macros
set intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro llx lly urx ury
    if {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]} {
      fail "row [$row getName] runs into the halo of $macro"
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout macro llx lly urx ury
    if {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]} {
      if {$intruders < 10} {
        fail "cell [$inst getName] lies in the halo of $macro"
      }
      incr intruders
    }
  }
}
if {$intruders} {
  fail "$intruders rows and cells in macro halos"
} else {
  pass "keep-outs: no row and no cell in a macro halo"
}

# pins by side
proc pin_side {bterm} {
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die $::die
  set sides {}
  if {$x - [$die xMin] < $::dbu} { lappend sides left }
  if {[$die xMax] - $x < $::dbu} { lappend sides right }
  if {$y - [$die yMin] < $::dbu} { lappend sides bottom }
  if {[$die yMax] - $y < $::dbu} { lappend sides top }
  list $sides [expr {($x - [$die xMin] + $y - [$die yMin]) / $::dbu}]
}
set pin_faults $faults
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  if {$wanted eq ""} {
    fail "pin $name has no side in the plan"
    continue
  }
  incr pin_count
  lassign [pin_side $bterm] sides reach
  if {$wanted eq "corner"} {
    if {![llength [lsearch -all -inline -regexp $sides {left|bottom}]] || $reach > $corner_reach} {
      fail "pin $name is [format %.1f $reach] um from the southwest corner ($sides)"
    }
  } elseif {$wanted ni $sides} {
    fail "pin $name is on the [expr {[llength $sides] ? $sides : {inside}}] edge, not $wanted"
  }
  foreach box [$bterm getBPins] {
    foreach shape [$box getBoxes] {
      set level [[$shape getTechLayer] getRoutingLevel]
      if {$level > [[$tech findLayer $top_layer] getRoutingLevel]} {
        fail "pin $name lies on [[$shape getTechLayer] getName], above $top_layer"
      }
    }
  }
}
if {$faults == $pin_faults} {
  pass "pins: $pin_count on their sides"
}

# top layer of the supply wires and pins
set layer_faults $faults
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  set top_seen 0
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [$shape getTechLayer]
      if {[$layer getRoutingLevel] > $top_level} {
        fail "supply net [$net getName] has wires on [$layer getName]"
        break
      }
      if {[$layer getName] eq $top_layer} {
        set top_seen 1
      }
    }
  }
  set pin_layers {}
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend pin_layers [[$shape getTechLayer] getName]
      }
    }
  }
  if {!$top_seen || $top_layer ni $pin_layers} {
    fail "supply net [$net getName] has no straps or pins on $top_layer"
  }
}
if {$faults == $layer_faults} {
  pass "routing layers: nothing above $top_layer, supply pins on $top_layer"
}

# scan chains
proc driven_pins {net} {
  # pins reached from a net through buffers and inverters
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[driven_pins [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    foreach {pattern input} {ICG* CLK BUF* A HB* A INV* A CKINV* A} {
      if {[string match $pattern $master]} {
        return [clock_port [[$inst findITerm $input] getNet]]
      }
    }
  }
  return ""
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_faults $faults
set chained 0
set lengths {}
for {set index 0} {$index < $clk_chains + $ref_clk_chains} {incr index} {
  set wanted [expr {$index < $clk_chains ? "clk" : "ref_clk"}]
  set bterm [$block findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "chain $index: scan_in\[$index\] is missing or unconnected"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set first ""
  set last ""
  while {1} {
    set next {}
    set out ""
    foreach pin [driven_pins $net] {
      if {[string match *dbBTerm* $pin]} {
        set out [$pin getName]
      } elseif {[[$pin getMTerm] getName] eq "SI"} {
        lappend next [$pin getInst]
      }
    }
    if {[llength $next] > 1} {
      fail "chain $index forks after [expr {$last eq {} ? {scan_in} : $last}] into [llength $next] flops"
      break
    }
    if {![llength $next]} {
      if {$out ne "scan_out\[$index\]"} {
        fail "chain $index ends after [expr {$last eq {} ? {scan_in} : $last}] at '$out', not scan_out\[$index\]"
      }
      break
    }
    set inst [lindex $next 0]
    set name [$inst getName]
    if {![dict exists $scan_flops $name]} {
      fail "chain $index passes $name, which is no scan flop"
      break
    }
    if {[dict get $scan_flops $name]} {
      fail "chain $index meets $name a second time"
      break
    }
    dict set scan_flops $name 1
    if {[in_synchronizer $name]} {
      fail "chain $index holds synchronizer flop $name"
    }
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ne $wanted} {
      fail "chain $index holds $name, clocked from '$port', not $wanted"
    }
    if {$first eq ""} {
      set first $name
    }
    set last $name
    incr length
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $index stops at $name, whose QN drives nothing"
      break
    }
  }
  if {$length == 0} {
    fail "chain $index holds no flop"
  }
  incr chained $length
  dict lappend lengths $wanted $length
}
set loose [llength [lsearch -all [dict values $scan_flops] 0]]
if {$loose} {
  fail "$loose scan flops are in no chain"
}
foreach {clock counts} $lengths {
  if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
    fail "chains in $clock differ in length: $counts"
  }
}

# each scan output comes from a scan flop, through buffers and inverters only
proc driving_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        return [driving_inst [[$inst findITerm A] getNet]]
      }
      return $inst
    }
  }
  return NULL
}
for {set index 0} {$index < $clk_chains + $ref_clk_chains} {incr index} {
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set inst [expr {$bterm eq "NULL" || [$bterm getNet] eq "NULL" ? "NULL" : [driving_inst [$bterm getNet]]}]
  if {$inst eq "NULL"} {
    fail "scan_out\[$index\] has no driver"
  } elseif {[in_synchronizer [$inst getName]]} {
    fail "scan_out\[$index\] ends on synchronizer flop [$inst getName]"
  } elseif {![string match SDF* [[$inst getMaster] getName]]} {
    fail "scan_out\[$index\] comes from [$inst getName], not from a scan flop"
  }
}

# the synchronizers themselves stay plain flops, with no scan input
foreach inst [$block getInsts] {
  if {[in_synchronizer [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
    fail "synchronizer flop [$inst getName] became a scan flop"
  }
}

# scan enable tree
# Repair may build it of any buffers and inverters, clock inverters included.
set nets [list [[$block findBTerm scan_en] getNet] 0]
set enabled 0
set inverted 0
set widest 0
while {[llength $nets]} {
  lassign [lrange $nets end-1 end] net parity
  set nets [lrange $nets 0 end-2]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend nets [$out getNet] [expr {[regexp {^(INV|CKINV)} $master] ? !$parity : $parity}]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "SE"} {
      incr enabled
      incr inverted $parity
    }
  }
  set widest [expr {max($widest, $loads)}]
}
if {$inverted} {
  fail "scan_en reaches $inverted scan enables inverted"
}
set gates 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    incr gates
  }
}
if {$enabled != [dict size $scan_flops] + $gates} {
  fail "scan_en reaches $enabled scan enables of [dict size $scan_flops] scan flops and $gates clock gates"
}
if {$widest > $enable_fanout} {
  fail "scan_en has a net of $widest loads, over the tree's $enable_fanout"
}
if {$faults == $chain_faults} {
  pass "scan: chains of $lengths flops, scan_en to $enabled pins, at most $widest on a net"
}

# macros and supply nets against the base layout
# A revision made on the base's routed database keeps both, and the base is read into a database of its own.
if {[info exists ::env(CHECK_BASE_DEF)]} {
  set base_db [odb::dbDatabase_create]
  odb::read_lef $base_db $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    odb::read_lef $base_db $lef
  }
  odb::read_def [$base_db getTech] $::env(CHECK_BASE_DEF)
  set base_block [[$base_db getChip] getBlock]

  proc macro_places {block} {
    set places [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock]} {
        lassign [$inst getLocation] x y
        dict set places [$inst getName] "[$master getName] at ([um $x] [um $y]) [$inst getOrient]"
      }
    }
    return $places
  }
  proc bounds {box} {
    return "([um [$box xMin]] [um [$box yMin]]) ([um [$box xMax]] [um [$box yMax]])"
  }
  proc supply_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      set name [$net getName]
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia]} {
            set via [$box getTechVia]
            if {$via eq "NULL"} {
              set via [$box getBlockVia]
            }
            dict incr shapes "$name via [$via getName] [bounds $box]"
          } else {
            dict incr shapes "$name [[$box getTechLayer] getName] [$box getWireShapeType] [bounds $box]"
          }
        }
      }
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            dict incr shapes "$name pin [$bterm getName] [[$box getTechLayer] getName] [bounds $box]"
          }
        }
      }
    }
    return $shapes
  }
  proc shapes_beyond {shapes other} {
    set beyond {}
    dict for {key count} $shapes {
      set seen [expr {[dict exists $other $key] ? [dict get $other $key] : 0}]
      for {} {$seen < $count} {incr seen} {
        lappend beyond $key
      }
    }
    return $beyond
  }

  set frozen_faults $faults
  set base_macros [macro_places $base_block]
  set macros [macro_places $block]
  if {![dict size $base_macros]} {
    fail "frozen: the base layout holds no macro"
  }
  dict for {name place} $base_macros {
    if {![dict exists $macros $name]} {
      fail "frozen: macro $name of the base is missing"
    } elseif {[dict get $macros $name] ne $place} {
      fail "frozen: macro $name is [dict get $macros $name], in the base $place"
    }
  }
  foreach name [dict keys $macros] {
    if {![dict exists $base_macros $name]} {
      fail "frozen: macro $name is not in the base"
    }
  }

  set base_shapes [supply_shapes $base_block]
  set shapes [supply_shapes $block]
  if {![dict size $base_shapes]} {
    fail "frozen: the base layout holds no supply shape"
  }
  set missing [shapes_beyond $base_shapes $shapes]
  set added [shapes_beyond $shapes $base_shapes]
  foreach key [lrange $missing 0 4] {
    fail "frozen: supply shape $key of the base is missing"
  }
  foreach key [lrange $added 0 4] {
    fail "frozen: supply shape $key is not in the base"
  }
  if {[llength $missing] || [llength $added]} {
    fail "frozen: [llength $missing] supply shapes of the base missing, [llength $added] added"
  }
  if {$faults == $frozen_faults} {
    pass "frozen: [dict size $macros] macros and [tcl::mathop::+ {*}[dict values $shapes]] supply shapes as in the base"
  }
}

if {$faults} {
  puts "FAIL floorplan check: $faults faults"
  exit 1
}
puts "PASS floorplan check"
