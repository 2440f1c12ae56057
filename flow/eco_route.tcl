source [file join [file dirname [info script]] settings.tcl]

set output_dir $::env(ECO_ROUTE_DIR)
file mkdir $output_dir
file delete $output_dir/eco_route.def

set step_start [clock milliseconds]
proc report_time {step} {
  set now [clock milliseconds]
  puts [format "time %-14s %8.1f s" $step [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# the patched layout
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_ROUTE_DEF)
set block [ord::get_db_block]
set cell_count [llength [$block getInsts]]
report_time read

# nets that keep their wiring, each with the pins that the change gives it
set kept_pins [dict create]
if {[info exists ::env(ECO_ROUTE_KEPT)]} {
  set kept_file [open $::env(ECO_ROUTE_KEPT)]
  foreach line [split [read $kept_file] \n] {
    if {[llength $line]} {
      dict set kept_pins [lindex $line 0] [lrange $line 1 end]
    }
  }
  close $kept_file
}

# nets to route
set eco_nets [dict create]
set list_file [open $::env(ECO_ROUTE_NETS)]
foreach name [split [read $list_file] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "listed net $name is not in the DEF"
  }
  if {[$net isSpecial]} {
    error "listed net $name is a special net"
  }
  if {[dict exists $kept_pins $name] != ([$net getWire] ne "NULL")} {
    error "listed net $name [expr {[$net getWire] eq "NULL" ? "has no wiring to keep" : "already has wiring"}]"
  }
  if {[$net getITermCount] + [$net getBTermCount] < 2} {
    error "listed net $name has fewer than two pins"
  }
  dict set eco_nets $name $net
}
close $list_file
if {![dict size $eco_nets]} {
  error "no nets listed in $::env(ECO_ROUTE_NETS)"
}

set top_layer $::env(ECO_ROUTE_TOP_LAYER)

# branches to kept wiring
# The router would route a net with pins added anew, and move its wiring on every layer. So the net keeps its
# wiring as special wiring of its own, and in this session holds only its new pins and a pin drawn on its own
# wire on M2 to M4 nearest them, to which the router draws the branch. The old pins are detached here alone,
# and their contacts with the kept wiring are the only violations allowed.
set detached [dict create]
proc pin_boxes {iterm} {
  set boxes {}
  foreach geometry [$iterm getGeometries] {
    lassign $geometry layer rect
    lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
  return $boxes
}
proc hold_wire {net} {
  set special_wire [odb::dbSWire_create $net ROUTED]
  set count 0
  $::shapes begin [$net getWire]
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      lassign [$::shape getViaXY] x y
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      odb::dbSBox_create $special_wire $via $x $y NONE
    } else {
      set box [$::shape getBox]
      odb::dbSBox_create $special_wire [$::shape getTechLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy [$net getWire]
  return $count
}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set tap_pieces [dict create]
set tap_index [dict create]
proc place_tap {net index} {
  set name [$net getName]
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  set pieces [dict get $::tap_pieces $name]
  if {$index >= [llength $pieces]} {
    return 0
  }
  lassign [lindex $pieces $index] distance piece
  lassign $piece layer x1 y1 x2 y2
  set bterm [odb::dbBTerm_create $net eco_tap_$name]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
  $bpin setPlacementStatus FIRM
  dict set ::tap_index $name $index
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "kept net %s: tap %d on its %s wire at %.2f, %.2f um, %.1f um from the new pins" $name $index \
    [$layer getName] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$distance / double($dbu)}]]
  return 1
}
dict for {name new_pins} $kept_pins {
  set net [dict get $eco_nets $name]
  set new {}
  set old {}
  foreach iterm [$net getITerms] {
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $new_pins} {
      lappend new $iterm
    } else {
      lappend old $iterm
    }
  }
  if {[llength $new] != [llength $new_pins] || ![llength $old]} {
    error "kept net $name: [llength $new] of [llength $new_pins] new pins found, [llength $old] old pins"
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $new {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set center_x [expr {$sum_x / [llength $new]}]
  set center_y [expr {$sum_y / [llength $new]}]
  # Taps: the points where the net's vias land on M2 to M4, nearest the new pins first. A branch must end on such
  # a point, where the wire's paths join, not along a segment. One at a time becomes a pin of this session; if
  # the router leaves the branch open, the next is tried.
  set taps {}
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      continue
    }
    lassign [$shape getViaXY] x y
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set layers [list [[$shape getVia] getBottomLayer] [[$shape getVia] getTopLayer]]
    } else {
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    }
    foreach layer $layers {
      set level [$layer getRoutingLevel]
      if {$level < 2 || $level > [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]} {
        continue
      }
      set half [expr {[$layer getWidth] / 2}]
      set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
      lappend taps [list $distance [list $layer [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] \
        [expr {$y + $half}]]]
    }
  }
  if {![llength $taps]} {
    error "kept net $name has no wire on M2 to $top_layer to tap"
  }
  dict set tap_pieces $name [lsort -integer -index 0 $taps]
  set pins {}
  foreach iterm $old {
    lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [pin_boxes $iterm]]
    $iterm disconnect
  }
  foreach bterm [$net getBTerms] {
    error "kept net $name has a port, which is not detached"
  }
  dict set detached $name $pins
  hold_wire $net
  place_tap $net 0
  puts [format "kept net %s: branch from %d new pins, %d pins detached" $name [llength $new] [llength $pins]]
}

# held wiring
# The router moves the wires of ordinary nets to make way, so every other routed net becomes special, with
# its shapes copied one for one into special wires, which the router keeps as they are.
set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco_nets [$net getName]]} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      error "net [$net getName] has pins but no wiring, and is not listed"
    }
    continue
  }
  incr held_shapes [hold_wire $net]
  $net setSpecial
  incr held_nets
}
puts "held: $held_nets nets, $held_shapes shapes"
report_time hold

# the layers that a held net must stay below to be freed
proc top_level {net} {
  set top 0
  foreach special_wire [$net getSWires] {
    foreach box [$special_wire getWires] {
      if {[$box isVia]} {
        set layers [lmap via_box [[$box getTechVia] getBoxes] {$via_box getTechLayer}]
      } else {
        set layers [list [$box getTechLayer]]
      }
      foreach layer $layers {
        set top [expr {max($top, [$layer getRoutingLevel])}]
      }
    }
  }
  return $top
}

# A violation passes only where a kept net's own wiring meets one of its detached pins or their cells, which
# are joined again in the patched layout, or meets another net at such a pin; the spliced layout is checked
# whole afterwards.
proc read_violations {drc_report} {
  set report [open $drc_report]
  set lines [split [read $report] \n]
  close $report
  set violations {}
  set number {\s*([-\d.]+)\s*}
  foreach line $lines {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      lappend violations [list $type {} {}]
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
      # words, not a Tcl list, so that the escapes of the names stay
      lset violations end 1 [regexp -all -inline {\S+} $sources]
    } elseif {[regexp "bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" $line -> x1 y1 x2 y2 layer]} {
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      lset violations end 2 [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]]
    } elseif {[string trim $line] ne ""} {
      error "unread line in $drc_report: $line"
    }
  }
  return $violations
}

# A kept net's wire ends on its detached pins, so where it meets another net within reach of such a pin, the
# shapes that the rules see differ from the joined ones of the patched layout.
proc near_detached {net box} {
  lassign $box layer x1 y1 x2 y2
  set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 10}]
  foreach pin [dict get $::detached $net] {
    foreach pin_box [lindex $pin 1] {
      lassign $pin_box pin_layer a1 b1 a2 b2
      if {$x1 <= $a2 + $reach && $a1 - $reach <= $x2 && $y1 <= $b2 + $reach && $b1 - $reach <= $y2} {
        return 1
      }
    }
  }
  return 0
}

proc near_tap {name box} {
  lassign $box layer x1 y1 x2 y2
  set reach [expr {[[ord::get_db_block] getDbUnitsPerMicron] / 10}]
  set net [[ord::get_db_block] findNet $name]
  foreach bterm [$net getBTerms] {
    set tap [$bterm getBBox]
    if {$x1 <= [$tap xMax] + $reach && [$tap xMin] - $reach <= $x2 && $y1 <= [$tap yMax] + $reach
        && [$tap yMin] - $reach <= $y2} {
      return 1
    }
  }
  return 0
}

proc is_artifact {sources box} {
  set nets [lmap source [lsearch -all -inline $sources net:*] {string range $source 4 end}]
  set kept_nets {}
  foreach net $nets {
    if {[dict exists $::detached $net]} {
      lappend kept_nets $net
    }
  }
  if {[llength $nets] == 2 && [llength $kept_nets] == 1 && [llength $sources] == 2 && [llength $box]} {
    # where the branch meets its tap, beside a detached pin, the other net's wire is real
    return [expr {[near_detached [lindex $kept_nets 0] $box] && ![near_tap [lindex $kept_nets 0] $box]}]
  }
  if {[llength $nets] != 1 || ![dict exists $::detached [lindex $nets 0]]} {
    return 0
  }
  set pins [lmap pin [dict get $::detached [lindex $nets 0]] {lindex $pin 0}]
  set cells [lmap pin $pins {file dirname $pin}]
  foreach source $sources {
    if {[string match iterm:* $source] && [string range $source 6 end] ni $pins} {
      return 0
    }
    if {[string match inst:* $source] && [string range $source 5 end] ni $cells} {
      return 0
    }
    if {![regexp {^(net|iterm|inst):} $source]} {
      return 0
    }
  }
  return 1
}

# A listed net is closed when all its pins touch one body of its wiring, joined by metal and vias alone.
proc net_is_open {net} {
  set pieces {}
  set terminals {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend terminals [llength $pieces]
    lappend pieces $boxes
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend terminals [llength $pieces]
    lappend pieces $boxes
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 1
  }
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    set boxes {}
    if {[$::shape isVia]} {
      lassign [$::shape getViaXY] x y
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      foreach box [$via getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] \
          [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
      }
    } else {
      set rect [$::shape getBox]
      lappend boxes [list [[$::shape getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pieces $boxes
  }

  # pieces that touch on a layer join
  set count [llength $pieces]
  set group {}
  for {set index 0} {$index < $count} {incr index} {
    lappend group $index
  }
  for {set first 0} {$first < $count} {incr first} {
    for {set second [expr {$first + 1}]} {$second < $count} {incr second} {
      set touch 0
      foreach a [lindex $pieces $first] {
        lassign $a layer ax1 ay1 ax2 ay2
        foreach b [lindex $pieces $second] {
          lassign $b other bx1 by1 bx2 by2
          if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
            set touch 1
            break
          }
        }
        if {$touch} {
          break
        }
      }
      if {$touch} {
        set old [lindex $group $second]
        set new [lindex $group $first]
        if {$old != $new} {
          set group [lmap member $group {expr {$member == $old ? $new : $member}}]
        }
      }
    }
  }
  set bodies [lsort -unique [lmap terminal $terminals {lindex $group $terminal}]]
  return [expr {[llength $bodies] > 1}]
}

# Route the listed nets on M2 to M4, pins on M1. A held net that stands in the way of the change and is wired
# wholly on M2 to M4 is freed and routed again with it, and a branch left open or in a violation tries the next
# tap, in up to four rounds.
set bottom_layer $::env(MIN_ROUTING_LAYER)
set_routing_layers -signal $bottom_layer-$top_layer
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set freed {}
set drc_report $output_dir/eco_route_drc.rpt
for {set round 1} {1} {incr round} {
  global_route
  report_time global_route
  file delete $drc_report
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer \
    -output_drc $drc_report \
    -verbose 1
  report_time detailed_route
  if {![file exists $drc_report]} {
    error "the router wrote no DRC report"
  }
  set violations [read_violations $drc_report]
  if {[llength $violations] != [detailed_route_num_drvs]} {
    error "$drc_report holds [llength $violations] violations, the router counted [detailed_route_num_drvs]"
  }
  set faults {}
  set blocking {}
  set retap {}
  set allowed 0
  foreach violation $violations {
    lassign $violation type sources box
    if {[is_artifact $sources $box]} {
      incr allowed
      continue
    }
    lappend faults "$type ($sources)"
    foreach source [lsearch -all -inline $sources net:*] {
      if {[dict exists $kept_pins [string range $source 4 end]]} {
        lappend retap [string range $source 4 end]
      }
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] eq "SIGNAL"
          && ![string match clk* [$net getName]] && [top_level $net] <= $top_level} {
        lappend blocking $net
      }
    }
  }
  set open_kept {}
  dict for {name new_pins} $kept_pins {
    if {[net_is_open [dict get $eco_nets $name]]} {
      lappend open_kept $name
    }
  }
  puts "round $round: [llength $faults] violations, $allowed where kept wiring meets its own detached pins,\
    [llength $open_kept] branches open"
  if {![llength $faults] && ![llength $open_kept]} {
    break
  }
  set blocking [lsort -unique $blocking]
  if {[llength $faults] && ![llength $blocking] && ![llength $retap] || $round == 4} {
    error "the router left [llength $faults] DRC violations and [llength $open_kept] open branches, see\
      $drc_report: [lrange $faults 0 4] [lrange $open_kept 0 4]"
  }
  # a kept net in a violation, where its branch meets wiring that stays, tries its next tap as an open one does
  foreach name [lsort -unique [concat $open_kept $retap]] {
    if {![place_tap [dict get $eco_nets $name] [expr {[dict get $tap_index $name] + 1}]]} {
      error "kept net $name: no tap left on its wire that the router reaches"
    }
  }
  foreach net $blocking {
    foreach special_wire [$net getSWires] {
      odb::dbSWire_destroy $special_wire
    }
    $net clearSpecial
    dict set eco_nets [$net getName] $net
    lappend freed [$net getName]
    puts "freed [$net getName], held in the way of the change"
  }
}
set file [open $output_dir/eco_route_freed.txt w]
puts -nonewline $file [join [lmap name $freed {string cat $name \n}] ""]
close $file
puts "freed nets: [llength $freed]"

if {[llength [$block getInsts]] != $cell_count} {
  error "the router changed the number of cells from $cell_count to [llength [$block getInsts]]"
}

set open_nets {}
dict for {name net} $eco_nets {
  if {[net_is_open $net]} {
    lappend open_nets $name
  }
}
if {[llength $open_nets]} {
  write_def $output_dir/eco_route_open.def
  error "[llength $open_nets] listed nets are open: [lrange $open_nets 0 19]"
}
puts "routed: [dict size $eco_nets] nets, closed, no DRC violations"
report_time check

write_def $output_dir/eco_route.def
report_time write
