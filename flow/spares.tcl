set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# congestion of the placed logic
# A trial global route gives each gcell's use of M2 to M4, the layers that a metal-only change can route on.
# Its guides are dropped again, since the routing stages route anew.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -congestion_iterations 5
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set gcell_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set layers {}
set capacity 0.0
foreach name $::env(SPARE_CONGESTION_LAYERS) {
  set layer [[$db getTech] findLayer $name]
  lappend layers $layer
  set span [expr {[$layer getDirection] eq "HORIZONTAL" ? $gcell_y : $gcell_x}]
  set capacity [expr {$capacity + double($span) / [$layer getPitch]}]
}
array set demand {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] ni $layers} {
      continue
    }
    set box [$guide getBox]
    for {set x [expr {([$box xMin] - [lindex $grid_x 0]) / $gcell_x}]} {$x * $gcell_x + [lindex $grid_x 0] < [$box xMax]} {incr x} {
      for {set y [expr {([$box yMin] - [lindex $grid_y 0]) / $gcell_y}]} {$y * $gcell_y + [lindex $grid_y 0] < [$box yMax]} {incr y} {
        if {[info exists demand($x,$y)]} {
          incr demand($x,$y)
        } else {
          set demand($x,$y) 1
        }
      }
    }
  }
  $net clearGuides
}

set crowded 0
foreach key [array names demand] {
  if {$demand($key) / $capacity > $::env(SPARE_CONGESTION_LIMIT)} {
    incr crowded
  }
}
puts [format "gcells of %.2f um over %.0f%% use of %s: %d of %d" [expr {$gcell_x / double($dbu)}] \
  [expr {100.0 * $::env(SPARE_CONGESTION_LIMIT)}] $::env(SPARE_CONGESTION_LAYERS) $crowded \
  [expr {[llength $grid_x] * [llength $grid_y]}]]

proc use_under {x_min y_min x_max y_max} {
  set worst 0.0
  set origin_x [lindex $::grid_x 0]
  set origin_y [lindex $::grid_y 0]
  for {set x [expr {($x_min - $origin_x) / $::gcell_x}]} {$x * $::gcell_x + $origin_x < $x_max} {incr x} {
    for {set y [expr {($y_min - $origin_y) / $::gcell_y}]} {$y * $::gcell_y + $origin_y < $y_max} {incr y} {
      if {[info exists ::demand($x,$y)]} {
        set worst [expr {max($worst, $::demand($x,$y) / $::capacity)}]
      }
    }
  }
  return $worst
}

# keep-out
# Macros with their halo, and the span between each port and the registers on its net, so that no spare
# stands between a port register and its pin.
set macros {}
set halo [expr {round([lindex $::env(MACRO_PLACE_HALO) 0] * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set blocked $macros
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
    continue
  }
  set box [$bterm getBBox]
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  set y_max [$box yMax]
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      set x_min [expr {min($x_min, $x)}]
      set y_min [expr {min($y_min, $y)}]
      set x_max [expr {max($x_max, $x)}]
      set y_max [expr {max($y_max, $y)}]
    }
  }
  lappend blocked [list $x_min $y_min $x_max $y_max]
}

proc overlaps {box boxes} {
  lassign $box x1 y1 x2 y2
  foreach other $boxes {
    lassign $other a1 b1 a2 b2
    if {$x1 < $a2 && $a1 < $x2 && $y1 < $b2 && $b1 < $y2} {
      return 1
    }
  }
  return 0
}

# Finds the free row-aligned place nearest to a point, within a distance in um, for a group of the given width
# in database units; returns its lower left corner or an empty list.
set placed_groups {}
proc free_place {x y radius width} {
  set core $::core
  set limit [expr {round($radius * $::dbu)}]
  set best {}
  set best_distance ""
  set row_y0 [$core yMin]
  for {set dy [expr {-$limit}]} {$dy <= $limit} {incr dy $::row_height} {
    set row [expr {($y + $dy - $row_y0) / $::row_height}]
    set place_y [expr {$row_y0 + $row * $::row_height}]
    if {$place_y < [$core yMin] || $place_y + $::row_height > [$core yMax]} {
      continue
    }
    for {set dx [expr {-$limit}]} {$dx <= $limit} {incr dx [expr {4 * $::site_width}]} {
      set place_x [expr {[$core xMin] + (($x + $dx - [$core xMin]) / $::site_width) * $::site_width}]
      if {$place_x < [$core xMin] || $place_x + $width > [$core xMax]} {
        continue
      }
      set distance [expr {abs($place_x + $width / 2 - $x) + abs($place_y - $y)}]
      if {$distance > $limit || ($best_distance ne "" && $distance >= $best_distance)} {
        continue
      }
      set box [list $place_x $place_y [expr {$place_x + $width}] [expr {$place_y + $::row_height}]]
      if {[overlaps $box $::blocked] || [overlaps $box $::placed_groups]
          || [use_under {*}$box] > $::env(SPARE_CONGESTION_LIMIT)} {
        continue
      }
      set best [list $place_x $place_y]
      set best_distance $distance
    }
  }
  return $best
}

# One group of spares in a row: gates and flops, each input on the group's tie cell.
set scan_enable [$block findNet scan_en]
set clock_net [[$block findBTerm clk] getNet]
set spare_count 0
proc add_group {name masters x y} {
  set block $::block
  set tie [odb::dbInst_create $block [$::db findMaster $::env(SPARE_TIE_CELL)] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set count [dict create]
  foreach master $masters {
    set kind [string tolower [lindex [split $master _] 0]]
    set index [expr {[dict exists $count $kind] ? [dict get $count $kind] : 0}]
    dict set count $kind [expr {$index + 1}]
    set inst [odb::dbInst_create $block [$::db findMaster $master] ${name}_${kind}_$index]
    if {$master eq $::env(SPARE_FLOP_CELL)} {
      [$inst findITerm D] connect $tie_net
      [$inst findITerm SE] connect $::scan_enable
      [$inst findITerm CLK] connect $::clock_net
    } else {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
    }
    lappend cells $inst
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  foreach inst $cells {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
  }
  incr ::spare_count [llength $cells]
  return $x
}

proc group_width {masters} {
  set width [[$::db findMaster $::env(SPARE_TIE_CELL)] getWidth]
  foreach master $masters {
    incr width [[$::db findMaster $master] getWidth]
  }
  return $width
}

set report [open $reports_dir/spares_placed.rpt w]
puts $report [format "%-24s %-8s %9s %9s %6s" group region x_um y_um cells]

# uniform field
# A group at each point of a square grid over the core, or at the nearest free place within half the pitch.
set pitch [expr {round($::env(SPARE_FIELD_PITCH) * $dbu)}]
set field_masters $::env(SPARE_GROUP_CELLS)
set width [group_width $field_masters]
set index 0
set missed 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    set point_box [list $x $y [expr {$x + 1}] [expr {$y + 1}]]
    set place [free_place $x $y [expr {$::env(SPARE_FIELD_PITCH) / 2.0}] $width]
    if {![llength $place]} {
      if {![overlaps $point_box $blocked]} {
        incr missed
      }
      continue
    }
    lassign $place place_x place_y
    set name spare_field_$index
    add_group $name $field_masters $place_x $place_y
    lappend placed_groups [list $place_x $place_y [expr {$place_x + $width}] [expr {$place_y + $row_height}]]
    puts $report [format "%-24s %-8s %9.2f %9.2f %6d" $name field [expr {$place_x / double($dbu)}] \
      [expr {$place_y / double($dbu)}] [expr {[llength $field_masters] + 1}]]
    incr index
  }
}
puts "spare field: $index groups at a pitch of $::env(SPARE_FIELD_PITCH) um, $missed grid points without a free place"

# holes in the field
# Where a placeable point of the core lies farther than the field's reach from every group (beside macros, in
# crowded gcells or at the port registers), a group goes at the free place nearest the farthest such point,
# until none is left or no free place is near it.
set reach [expr {round($::env(SPARE_FIELD_REACH) * $dbu)}]
set step [expr {2 * $dbu}]
set points {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
  for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
    if {![overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $macros]} {
      lappend points [list $x $y]
    }
  }
}
set centers [lmap box $placed_groups {list [expr {([lindex $box 0] + [lindex $box 2]) / 2}] \
  [expr {([lindex $box 1] + [lindex $box 3]) / 2}]}]
set distances {}
foreach point $points {
  lassign $point x y
  set nearest ""
  foreach center $centers {
    set distance [expr {abs($x - [lindex $center 0]) + abs($y - [lindex $center 1])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  lappend distances $nearest
}
set added 0
set unplaceable 0
while {1} {
  set worst -1
  set worst_at -1
  for {set at 0} {$at < [llength $distances]} {incr at} {
    if {[lindex $distances $at] > $worst} {
      set worst [lindex $distances $at]
      set worst_at $at
    }
  }
  if {$worst <= $reach} {
    break
  }
  lassign [lindex $points $worst_at] x y
  set place [free_place $x $y [expr {($reach - $width) / double($dbu)}] $width]
  if {![llength $place] || $added >= 200} {
    lset distances $worst_at [expr {-$worst}]
    incr unplaceable
    continue
  }
  lassign $place place_x place_y
  set name spare_field_$index
  add_group $name $field_masters $place_x $place_y
  lappend placed_groups [list $place_x $place_y [expr {$place_x + $width}] [expr {$place_y + $row_height}]]
  puts $report [format "%-24s %-8s %9.2f %9.2f %6d" $name field [expr {$place_x / double($dbu)}] \
    [expr {$place_y / double($dbu)}] [expr {[llength $field_masters] + 1}]]
  incr index
  incr added
  set center_x [expr {$place_x + $width / 2}]
  set center_y [expr {$place_y + $row_height / 2}]
  for {set at 0} {$at < [llength $distances]} {incr at} {
    lassign [lindex $points $at] x y
    set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
    set old [lindex $distances $at]
    if {$distance < abs($old)} {
      lset distances $at $distance
    }
  }
}
set largest 0
foreach distance $distances {
  set largest [expr {max($largest, abs($distance))}]
}
puts [format "spare field: %d groups added in its holes, largest distance from a placeable point %.1f um, %d points without a free place in reach" \
  $added [expr {$largest / double($dbu)}] $unplaceable]

# dense groups where the known change lands
# Each region is centred on the registers of its cone and split into groups of at most the field group's
# size, which stand in the free places nearest that centre within the reach of the change.
proc cone_center {patterns} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "no register matches the spare region's cone $patterns"
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

foreach {region patterns contents} $::env(SPARE_DENSE_REGIONS) {
  lassign [cone_center $patterns] center_x center_y
  set masters {}
  foreach {master count} $contents {
    lappend masters {*}[lrepeat $count $master]
  }
  set size [llength $field_masters]
  set group 0
  for {set start 0} {$start < [llength $masters]} {incr start $size} {
    set part [lrange $masters $start [expr {$start + $size - 1}]]
    set width [group_width $part]
    set place [free_place $center_x $center_y $::env(SPARE_REACH) $width]
    if {![llength $place]} {
      error "spare region $region: no free place within $::env(SPARE_REACH) um of its cone for group $group"
    }
    lassign $place place_x place_y
    set name spare_${region}_$group
    add_group $name $part $place_x $place_y
    lappend placed_groups [list $place_x $place_y [expr {$place_x + $width}] [expr {$place_y + $row_height}]]
    puts $report [format "%-24s %-8s %9.2f %9.2f %6d" $name $region [expr {$place_x / double($dbu)}] \
      [expr {$place_y / double($dbu)}] [expr {[llength $part] + 1}]]
    incr group
  }
  puts [format "spare region %s: %d groups around %.1f, %.1f um" $region $group \
    [expr {$center_x / double($dbu)}] [expr {$center_y / double($dbu)}]]
}
# taps on stored bits that only a change reads
# Such a macro output has no load in the base, so its pin sits unrouted in a crowded pin channel, where the
# base's wiring may later leave no way out on M2 to M4. A buffer just outside the channel gives the bit a wire
# that a change can branch from; the buffer's output stays open.
foreach pattern $::env(SPARE_TAP_PINS) {
  set found 0
  foreach iterm [get_pins $pattern] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $iterm]]]
    set pin [$inst findITerm [get_property $iterm lib_pin_name]]
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
      error "[get_full_name $iterm] is not a macro output without a load"
    }
    lassign [$pin getAvgXY] found_place x y
    set macro_bottom [[$inst getBBox] yMin]
    set width [[$db findMaster $::env(SPARE_TAP_CELL)] getWidth]
    set place [free_place $x [expr {$macro_bottom - $halo - 2 * $row_height}] $::env(SPARE_TAP_REACH) $width]
    if {![llength $place]} {
      error "no free place for the tap of [get_full_name $iterm]"
    }
    set name spare_tap_[string map {. _ / _ [ _ ] {}} [get_full_name $iterm]]
    set tap [odb::dbInst_create $block [$db findMaster $::env(SPARE_TAP_CELL)] $name]
    [$tap findITerm A] connect $net
    $tap setLocation {*}$place
    $tap setPlacementStatus PLACED
    $tap setDoNotTouch 1
    $net setDoNotTouch 1
    lappend placed_groups [list {*}$place [expr {[lindex $place 0] + $width}] [expr {[lindex $place 1] + $row_height}]]
    puts $report [format "%-24s %-8s %9.2f %9.2f %6d" $name tap [expr {[lindex $place 0] / double($dbu)}] \
      [expr {[lindex $place 1] / double($dbu)}] 1]
    incr spare_count
    incr found
  }
  if {!$found} {
    error "no pin matches the tap pattern $pattern"
  }
}

close $report
global_connect
puts "spare cells: $spare_count"
