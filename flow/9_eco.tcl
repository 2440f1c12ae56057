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

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_PATCH)

# places, sizes and wiring of the base, to count what the patch changes
set base_cells [dict create]
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# free spares of each kind: a gate whose inputs all hang on its group's tie net and whose output is open, a flop
# whose data input does
proc is_tie {net} {
  expr {$net ne "NULL" && [string match spare_*_tie_lo [$net getName]]}
}
set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [string match *_tie [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI} && ![is_tie [$iterm getNet]]} {
      set open 0
    }
    if {[$iterm isOutputSignal] && $master ne $::env(SPARE_FLOP_CELL) && [$iterm getNet] ne "NULL"} {
      set open 0
    }
  }
  if {$open} {
    dict lappend free $master $inst
  }
}
dict for {master insts} $free {
  puts "free spares: [llength $insts] $master"
}

# the patch's cells and the nets they name
# A patch register takes a spare flop, whose output net already carries its scan link, so the patch's name for
# that net stands for the spare's own.
proc ref_name {ref} {
  lindex $ref 1
}
set cells {}
foreach row $eco_cells {
  lassign $row name master kind connections
  if {$kind eq "register"} {
    set master $::env(SPARE_FLOP_CELL)
  }
  lappend cells [list $name $master $kind $connections]
}

# where each base net can be tapped: its driver, or for a net of many pins the pin nearest the place asked for
proc net_place {net {near {}}} {
  set pins {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend pins [list $x $y [$iterm isOutputSignal]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] 1]
  }
  if {![llength $pins]} {
    return {}
  }
  if {[llength $near]} {
    lassign $near near_x near_y
    set best [lindex $pins 0]
    foreach pin $pins {
      if {abs([lindex $pin 0] - $near_x) + abs([lindex $pin 1] - $near_y)
          < abs([lindex $best 0] - $near_x) + abs([lindex $best 1] - $near_y)} {
        set best $pin
      }
    }
    return [lrange $best 0 1]
  }
  foreach pin $pins {
    if {[lindex $pin 2]} {
      return [lrange $pin 0 1]
    }
  }
  return [lrange [lindex $pins 0] 0 1]
}

# A base signal may have other nets that carry it, such as the copies of a buffer tree (eco_alternatives of the
# patch): it is tapped on the copy that reaches the place asked for first, by arrival and distance.
if {![info exists eco_alternatives]} {
  set eco_alternatives {}
}
proc copies_of {name} {
  set names [list $name]
  if {[dict exists $::eco_alternatives $name]} {
    lappend names {*}[dict get $::eco_alternatives $name]
  }
  return $names
}
# The copies of a buffer tree differ in arrival as well as in place: the latest copy of the hit signal came
# 125 ps after its first. A copy is judged by its driver's latest arrival at the slow corner plus the wire to the
# spare, priced at wire_ps_per_um (the spare buffers' long nets took about 1 ps a micron on M2 to M4, short taps
# less).
set wire_ps_per_um 0.5
set copy_arrivals [dict create]
proc register_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
      return 1
    }
  }
  return 0
}
set copy_slacks [dict create]
proc copy_slack {net} {
  set name [$net getName]
  if {![dict exists $::copy_slacks $name]} {
    dict set ::copy_slacks $name [net_slack $net]
  }
  dict get $::copy_slacks $name
}
proc copy_arrival {net} {
  set name [$net getName]
  if {![dict exists $::copy_arrivals $name]} {
    set arrival 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} {
          foreach property {arrival_max_rise arrival_max_fall} {
            set value [get_property $pin $property]
            if {$value ne "" && $value < 1e20} {
              set arrival [expr {max($arrival, $value)}]
            }
          }
        }
      }
    }
    dict set ::copy_arrivals $name $arrival
  }
  dict get $::copy_arrivals $name
}
# A branch also slows the copy's own sinks. A copy driven by a register, whose clock-to-output grows with the
# load, or whose driver has less setup slack than the branch's wire may cost plus branch_margin_ps, is taken only
# when no other copy qualifies: branches on the reset synchronizer's output, the earliest copy of the core reset,
# had left the reset outputs 10 to 12 ps short.
set branch_margin_ps 10.0
proc nearest_copy {name near} {
  set best [list $name [net_place [$::block findNet $name] $near]]
  if {![llength $near] || [llength [copies_of $name]] == 1} {
    return $best
  }
  lassign $near near_x near_y
  set best_cost ""
  set best_spare 0
  foreach copy [copies_of $name] {
    set net [$::block findNet $copy]
    if {$net eq "NULL"} {
      error "the patch names base net $copy, which the database lacks"
    }
    set place [net_place $net $near]
    if {![llength $place]} {
      continue
    }
    set distance [expr {abs([lindex $place 0] - $near_x) + abs([lindex $place 1] - $near_y)}]
    set wire [expr {$::wire_ps_per_um * $distance / double($::dbu)}]
    set cost [expr {[copy_arrival $net] + $wire}]
    set spare [expr {![register_driven $net] && [copy_slack $net] >= $wire + $::branch_margin_ps}]
    if {$best_cost eq "" || $spare > $best_spare || ($spare == $best_spare && $cost < $best_cost)} {
      set best [list $copy $place]
      set best_cost $cost
      set best_spare $spare
    }
  }
  return $best
}
proc base_place {name near} {
  lindex [nearest_copy $name $near] 1
}

# setup slack of a base net at the slow corner, for the order in which gates choose their spares
proc net_slack {net} {
  set worst ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin]} {
        set worst [get_property $pin slack_max]
      }
    }
  }
  if {$worst eq "" || $worst > 1e20} {
    return 1e9
  }
  return $worst
}

# Each cell aims at the mean place of the nets it connects to: base nets where they are tapped, new nets where
# their other cells aim and the registers that they feed stand. Ten rounds settle the new nets.
set aims [dict create]
set slacks [dict create]
foreach cell $cells {
  lassign $cell name master kind connections
  set slack 1e9
  foreach {pin ref} $connections {
    if {[lindex $ref 0] eq "base"} {
      set net [$block findNet [ref_name $ref]]
      if {$net eq "NULL"} {
        error "the patch names base net [ref_name $ref], which the database lacks"
      }
      set slack [expr {min($slack, [net_slack $net])}]
    }
  }
  dict set slacks $name $slack
}
# the registers whose inputs the patch rewires pull the cells that drive them, and only those
set rewired_places [dict create]
foreach row $eco_rewires {
  lassign $row name pin ref
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [lindex $ref 0] eq "new"} {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
    dict lappend rewired_places [ref_name $ref] [list $x $y]
  }
}
set fixed_aims [dict create]
proc settle_aims {} {
  uplevel #0 {
    for {set round 0} {$round < 10} {incr round} {
      set new_places [dict create]
      foreach cell $cells {
        lassign $cell name master kind connections
        foreach {pin ref} $connections {
          if {[lindex $ref 0] eq "new" && [dict exists $aims $name]} {
            dict lappend new_places [ref_name $ref] [dict get $aims $name]
          }
        }
      }
      foreach cell $cells {
        lassign $cell name master kind connections
        if {[dict exists $fixed_aims $name]} {
          continue
        }
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        set near [expr {[dict exists $aims $name] ? [dict get $aims $name] : {}}]
        # a base signal with copies is taken near the mean of the cell's other connections, where there are any
        set others {}
        foreach {pin ref} $connections {
          if {[lindex $ref 0] eq "base" && [llength [copies_of [ref_name $ref]]] == 1} {
            lappend others [net_place [$block findNet [ref_name $ref]] $near]
          } elseif {[lindex $ref 0] eq "new" && [dict exists $new_places [ref_name $ref]]} {
            lappend others {*}[dict get $new_places [ref_name $ref]]
          }
          if {$pin in {Y QN} && [dict exists $rewired_places [ref_name $ref]]} {
            lappend others {*}[dict get $rewired_places [ref_name $ref]]
          }
        }
        set others [lsearch -all -inline -not -exact $others {}]
        if {[llength $others]} {
          set copy_near [list [expr {round([tcl::mathop::+ {*}[lmap place $others {lindex $place 0}]] / double([llength $others]))}] \
            [expr {round([tcl::mathop::+ {*}[lmap place $others {lindex $place 1}]] / double([llength $others]))}]]
        } else {
          set copy_near $near
        }
        foreach {pin ref} $connections {
          set places {}
          if {[lindex $ref 0] eq "base"} {
            lappend places [base_place [ref_name $ref] [expr {[llength [copies_of [ref_name $ref]]] > 1 ? $copy_near : $near}]]
          } elseif {[dict exists $new_places [ref_name $ref]]} {
            set places [dict get $new_places [ref_name $ref]]
          }
          if {$pin in {Y QN} && [dict exists $rewired_places [ref_name $ref]]} {
            lappend places {*}[dict get $rewired_places [ref_name $ref]]
          }
          foreach place $places {
            if {[llength $place]} {
              set sum_x [expr {$sum_x + [lindex $place 0]}]
              set sum_y [expr {$sum_y + [lindex $place 1]}]
              incr count
            }
          }
        }
        # The last gate of a cone aims at the registers that it feeds, which stay where they are and whose wire every
        # path of the cone takes: averaged with its inputs, that gate of the STATUS read stood 27 um from its register.
        set fed {}
        foreach {pin ref} $connections {
          if {$pin in {Y QN} && [dict exists $rewired_places [ref_name $ref]]} {
            lappend fed {*}[dict get $rewired_places [ref_name $ref]]
          }
        }
        if {[llength $fed]} {
          set sum_x [tcl::mathop::+ {*}[lmap place $fed {lindex $place 0}]]
          set sum_y [tcl::mathop::+ {*}[lmap place $fed {lindex $place 1}]]
          set count [llength $fed]
        }
        if {$count} {
          dict set aims $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
      }
    }
  }
}
settle_aims
foreach cell $cells {
  if {![dict exists $aims [lindex $cell 0]]} {
    error "patch cell [lindex $cell 0] connects to nothing placed"
  }
}

# a bad case of the stage may take spares away here
if {[info exists ::env(ECO_CASE)]} {
  source $::env(ECO_CASE)
}

# the base must hold every dense region of the plan
foreach {region patterns contents} $::env(SPARE_DENSE_REGIONS) {
  set count 0
  dict for {master insts} $free {
    incr count [llength [lsearch -all -glob [lmap inst $insts {$inst getName}] spare_${region}_*]]
  }
  if {!$count} {
    error "spare region $region of the plan has no free spare in the base"
  }
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

# Spares are chosen in order of the slack of the base nets that a cell reads, the least first, each the free
# spare of its kind nearest its aim, and none beyond the reach of the change.
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set order [lsort -real -index 1 [lmap cell $cells {list $cell [dict get $slacks [lindex $cell 0]]}]]
set chosen [dict create]
set used {}
# Registers take their spare flops first. Their places then hold like a base register's, and the gates settle
# again around them, so that the last gate of a cone stands by its flop: chosen after the gates, the fault event's
# flop stood 54 um from the gate that fed it.
foreach pass {register logic} {
  foreach entry $order {
    lassign [lindex $entry 0] name master kind connections
    if {($pass eq "register") != ($kind eq "register")} {
      continue
    }
    lassign [dict get $aims $name] aim_x aim_y
    set best ""
    set best_distance ""
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
      if {$inst in $used} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $aim_x) + abs($y - $aim_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    # Spare flops stand only in the dense groups, so a register may reach twice as far for one.
    set limit [expr {$master eq $::env(SPARE_FLOP_CELL) ? 2 * $reach : $reach}]
    if {$best eq "" || $best_distance > $limit} {
      set what [expr {$best eq "" ? "none is left" : [format "the nearest is %.1f um away" [expr {$best_distance / double($dbu)}]]}]
      error [format "patch cell %s (%s) has no free spare within %.0f um of %.1f, %.1f um: %s" $name $master \
        [expr {$limit / double($dbu)}] [expr {$aim_x / double($dbu)}] [expr {$aim_y / double($dbu)}] $what]
    }
    lappend used $best
    dict set chosen $name [list $best $best_distance]
  }
  if {$pass eq "register"} {
    foreach cell $cells {
      lassign $cell name master kind connections
      if {$kind ne "register"} {
        continue
      }
      set place [place_of [lindex [dict get $chosen $name] 0]]
      dict set fixed_aims $name 1
      dict set aims $name $place
      dict lappend rewired_places [ref_name [dict get $connections D]] $place
    }
    settle_aims
  }
}

# Refinement: in rounds, each cell moves to the free spare of its kind, within reach of its aim, that makes the
# wires of its nets shortest, as the half perimeter of their pins: the chosen spares, the rewired registers' pins
# and, for a base net, its pin nearest the cell.
set members [dict create]
foreach cell $cells {
  lassign $cell name master kind connections
  foreach {pin ref} $connections {
    if {[lindex $ref 0] eq "new"} {
      dict lappend members [ref_name $ref] $name
    }
  }
}
proc wire_cost {name connections place} {
  set cost 0
  foreach {pin ref} $connections {
    set points [list $place]
    if {[lindex $ref 0] eq "base"} {
      lappend points [base_place [ref_name $ref] $place]
    } else {
      foreach other [dict get $::members [ref_name $ref]] {
        if {$other ne $name} {
          lappend points [place_of [lindex [dict get $::chosen $other] 0]]
        }
      }
      if {[dict exists $::rewired_places [ref_name $ref]]} {
        lappend points {*}[dict get $::rewired_places [ref_name $ref]]
      }
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    incr cost [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
      - [tcl::mathfunc::min {*}$ys]}]
  }
  return $cost
}
set total_before 0
set total_after 0
# The last gate of a cone keeps the spare by its registers, since trading its output wire for its input wire
# gains nothing in length and costs a buffer: the descriptor status's inverter had moved 24 um off its flop.
proc feeds_registers {connections} {
  foreach {pin ref} $connections {
    if {$pin in {Y QN} && [dict exists $::rewired_places [ref_name $ref]]} {
      return 1
    }
  }
  return 0
}
for {set round 0} {$round < 4} {incr round} {
  set moves 0
  foreach cell $cells {
    lassign $cell name master kind connections
    lassign [dict get $chosen $name] current
    if {$round == 0} {
      incr total_before [wire_cost $name $connections [place_of $current]]
    }
    if {$kind eq "logic" && [feeds_registers $connections]} {
      continue
    }
    lassign [dict get $aims $name] aim_x aim_y
    set limit [expr {$master eq $::env(SPARE_FLOP_CELL) ? 2 * $reach : $reach}]
    set best $current
    set best_cost [wire_cost $name $connections [place_of $current]]
    foreach inst [dict get $free $master] {
      if {$inst in $used} {
        continue
      }
      lassign [place_of $inst] x y
      if {abs($x - $aim_x) + abs($y - $aim_y) > $limit} {
        continue
      }
      set cost [wire_cost $name $connections [list $x $y]]
      if {$cost < $best_cost} {
        set best $inst
        set best_cost $cost
      }
    }
    if {$best ne $current} {
      set used [lreplace $used [lsearch -exact $used $current] [lsearch -exact $used $current] $best]
      lassign [place_of $best] x y
      dict set chosen $name [list $best [expr {abs($x - $aim_x) + abs($y - $aim_y)}]]
      incr moves
    }
  }
  puts "refinement round $round: $moves cells moved to other spares"
  if {!$moves} {
    break
  }
}
foreach cell $cells {
  lassign $cell name master kind connections
  incr total_after [wire_cost $name $connections [place_of [lindex [dict get $chosen $name] 0]]]
}
puts [format "patch wire length, as the sum over cells of their nets' half perimeters: %.1f um before refinement, %.1f um after" \
  [expr {$total_before / double($dbu)}] [expr {$total_after / double($dbu)}]]

# Buffering: a new net that a spare gate drives over more than 20 um of half perimeter takes a free spare buffer
# of the larger size, which then drives the net while the gate drives the buffer alone. The buffer is the free
# one with the least wire from the gate through it to the net's other pins, and none is taken that adds more than
# 10 um or half the span to the net's half perimeter: the nearest free buffer had stood 31 um off the path of the
# STATUS read and cost more than it saved, while an unbuffered OAI21x1 left on 31 fF cost 138 ps. Nets are
# buffered in the order of their gates' slack, the least first.
set buffer_master [lindex [lsort -dictionary [lsearch -all -inline $::env(SPARE_GROUP_CELLS) BUF*]] end]
set long_span [expr {round(20.0 * $dbu)}]
set buffered {}
foreach cell $cells {
  lassign $cell name master kind connections
  if {$kind ne "logic"} {
    continue
  }
  foreach {pin ref} $connections {
    if {$pin ne "Y" || [lindex $ref 0] ne "new"} {
      continue
    }
    set points [list [place_of [lindex [dict get $chosen $name] 0]]]
    foreach other [dict get $members [ref_name $ref]] {
      if {$other ne $name} {
        lappend points [place_of [lindex [dict get $chosen $other] 0]]
      }
    }
    if {[dict exists $rewired_places [ref_name $ref]]} {
      lappend points {*}[dict get $rewired_places [ref_name $ref]]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
      - [tcl::mathfunc::min {*}$ys]}]
    if {$span > $long_span} {
      lappend buffered [list $name [ref_name $ref] $span [lrange $points 1 end]]
    }
  }
}
set detour [expr {round(10.0 * $dbu)}]
set buffered [lsort -real -index 3 [lmap entry $buffered {linsert $entry 3 [dict get $slacks [lindex $entry 0]]}]]
foreach entry $buffered {
  lassign $entry driver net_name span slack sinks
  lassign [place_of [lindex [dict get $chosen $driver] 0]] driver_x driver_y
  set best ""
  foreach inst [dict get $free $buffer_master] {
    if {$inst in $used} {
      continue
    }
    lassign [place_of $inst] x y
    set distance [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
    set xs [concat $x [lmap point $sinks {lindex $point 0}]]
    set ys [concat $y [lmap point $sinks {lindex $point 1}]]
    set through [expr {$distance + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$distance <= $reach && ($best eq "" || $through < $best_through)} {
      set best $inst
      set best_distance $distance
      set best_through $through
    }
  }
  if {$best eq "" || $best_through > $span + max($detour, $span / 2)} {
    puts [format "net %s spans %.1f um, but no free %s within reach of its driver adds less than %.0f um" \
      $net_name [expr {$span / double($dbu)}] $buffer_master [expr {max($detour, $span / 2) / double($dbu)}]]
    continue
  }
  set inner eco_buffered_$net_name
  set index [lsearch -index 0 $cells $driver]
  set driver_cell [lindex $cells $index]
  set connections [lindex $driver_cell 3]
  set connections [lreplace $connections [expr {[lsearch -exact $connections Y] + 1}] \
    [expr {[lsearch -exact $connections Y] + 1}] [list new $inner]]
  lset cells $index 3 $connections
  set buffer_name buffer_$net_name
  lappend cells [list $buffer_name $buffer_master logic [list A [list new $inner] Y [list new $net_name]]]
  dict set aims $buffer_name [list $driver_x $driver_y]
  dict set slacks $buffer_name 0
  lappend used $best
  dict set chosen $buffer_name [list $best $best_distance]
  puts [format "net %s spans %.1f um: spare buffer %s drives it, %.1f um from its gate" $net_name \
    [expr {$span / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
}

# each base input of a chosen spare is taken from the copy of its signal nearest the spare
set copies_taken 0
for {set index 0} {$index < [llength $cells]} {incr index} {
  lassign [lindex $cells $index] name master kind connections
  set place [place_of [lindex [dict get $chosen $name] 0]]
  set changed 0
  foreach {pin ref} $connections {
    if {[lindex $ref 0] eq "base" && $pin ni {Y QN}} {
      set copy [lindex [nearest_copy [ref_name $ref] $place] 0]
      if {$copy ne [ref_name $ref]} {
        dict set connections $pin [list base $copy]
        set changed 1
        incr copies_taken
      }
    }
  }
  if {$changed} {
    lset cells $index 3 $connections
  }
}
puts "base inputs taken from another copy of their signal: $copies_taken"

# rewiring
# Every net whose pins change is listed for routing. Base nets that only gain pins keep their wiring, and the
# router adds the branches to them.
set touched [dict create]
proc touch {net why} {
  if {![dict exists $::touched [$net getName]]} {
    dict set ::touched [$net getName] $why
  }
}
set aliases [dict create]
proc patch_net {ref} {
  set name [ref_name $ref]
  if {[dict exists $::aliases $name]} {
    return [dict get $::aliases $name]
  }
  set net [$::block findNet $name]
  if {[lindex $ref 0] eq "base"} {
    touch $net gained
    return $net
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
  }
  touch $net new
  return $net
}

set new_pins [dict create]
# The spares and their tie nets are dont_touch, which bars rewiring, so the flag is lifted for each move.
proc move_pin {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old [expr {[is_tie $old] ? "tie" : "lost"}]
  }
  set inst [$iterm getInst]
  set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
  if {$old ne "NULL"} {
    lappend held $old [$old isDoNotTouch]
  }
  foreach {object flag} $held {
    $object setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  foreach {object flag} $held {
    $object setDoNotTouch $flag
  }
  dict lappend ::new_pins [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set report_rows {}
foreach cell $cells {
  lassign $cell name master kind connections
  if {$kind eq "register"} {
    set inst [lindex [dict get $chosen $name] 0]
    foreach {pin ref} $connections {
      if {$pin eq "QN"} {
        set net [[$inst findITerm QN] getNet]
        dict set aliases [ref_name $ref] $net
        touch $net gained
      }
    }
  }
}
foreach cell $cells {
  lassign $cell name master kind connections
  lassign [dict get $chosen $name] inst distance
  foreach {pin ref} $connections {
    if {$kind eq "register" && $pin eq "QN"} {
      continue
    }
    move_pin [$inst findITerm $pin] [patch_net $ref]
  }
  lassign [$inst getLocation] x y
  lappend report_rows [format "  %-34s %-22s %-34s %8.2f %8.2f %7.1f" $name $master [$inst getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$distance / double($dbu)}]]
}
foreach row $eco_rewires {
  lassign $row name pin ref
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name of the patch is not in the base"
  }
  move_pin [$inst findITerm $pin] [patch_net $ref]
}
set register_map {}
foreach row $eco_clocks {
  lassign $row name pin source
  set inst [lindex [dict get $chosen $name] 0]
  lappend register_map "[$inst getName] $name"
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL" || [string match spare_* [$clock_net getName]]} {
    error "spare flop [$inst getName] for $name hangs on no clock leaf"
  }
  puts "register $name is spare flop [$inst getName] on clock leaf [$clock_net getName]"
}

# Nets that lost pins, and new ones, are routed anew, so their old wiring goes; one left with a single pin is
# not routed. A net that gained pins keeps its wiring and gets branches to them.
set kept {}
set routed {}
dict for {name why} $touched {
  set net [$block findNet $name]
  if {$why eq "gained" && [$net getWire] ne "NULL"} {
    lappend kept [list $name {*}[dict get $new_pins $name]]
    lappend routed $name
    continue
  }
  if {$why eq "gained"} {
    set why "gained, unrouted in the base"
    dict set touched $name $why
  }
  if {$why eq "lost" && [dict exists $new_pins $name]} {
    error "net $name both lost and gained pins"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[$net getITermCount] + [$net getBTermCount] > 1} {
    lappend routed $name
  } else {
    dict set touched $name "$why, left unrouted with one pin"
  }
}

# what the patch changed against the base: no cell may be added, removed, moved or resized
set added {}
set moved {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    lappend added $name
    continue
  }
  lassign [dict get $base_cells $name] x y master
  if {[list {*}[$inst getLocation]] ne [list $x $y]} {
    lappend moved $name
  } elseif {$master ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed [expr {[dict size $base_cells] - ([llength [$block getInsts]] - [llength $added])}]
if {[llength $added] || [llength $moved] || [llength $resized] || $removed} {
  error "the patch added [llength $added], removed $removed, moved [llength $moved] and resized [llength $resized] cells"
}

set file [open $reports_dir/9_eco_nets.txt w]
puts $file [join [lsort $routed] \n]
close $file
# the spare flop that stands for each register of the patch, for the equivalence proof's pairing by name
set file [open $reports_dir/9_eco_registers.txt w]
puts $file [join $register_map \n]
close $file
set file [open $reports_dir/9_eco_kept.txt w]
puts $file [join [lsort -index 0 $kept] \n]
close $file

set report [open $reports_dir/9_eco_spares.rpt w]
puts $report [format "  %-34s %-22s %-34s %8s %8s %7s" "patch cell" kind spare x_um y_um aim_um]
puts $report [join $report_rows \n]
puts $report "\nnets to route: [llength $routed]"
set reasons [dict create]
dict for {name reason} $touched {
  dict lappend reasons $reason $name
}
dict for {reason names} $reasons {
  puts $report [format "  %-36s %4d" $reason [llength $names]]
}
dict for {reason names} $reasons {
  puts $report "\n$reason"
  foreach name [lsort $names] {
    puts $report "  $name"
  }
}
close $report

# The spare flops are in the base's chains already, so the chains stay as they are.
file copy -force $::env(ECO_BASE_REPORTS)/scan_chains.rpt $reports_dir/scan_chains.rpt

write_def $results_dir/9_eco_patched.def
