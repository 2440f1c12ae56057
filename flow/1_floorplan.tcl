source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_wire_values
read_constraints
run_hook after_load

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area of the netlist with its scan flops
# Each flop outside the synchronizers is counted at the size of its scan twin, which it becomes after the floorplan.
set synchronizers [synchronizer_instances]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> size vt]
      && ![in_synchronizer [$inst getName] $synchronizers]} {
    set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# core size from utilization and aspect ratio, on whole rows and sites, unless the outline is frozen
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
set rows [expr {int(ceil(sqrt($core_area * $::env(CORE_ASPECT_RATIO)) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set sites [expr {int(ceil($core_area / $core_height / $site_width))}]
if {[info exists ::env(CORE_ROWS)]} {
  set rows $::env(CORE_ROWS)
  set sites $::env(CORE_SITES)
  set core_height [expr {$rows * $row_height}]
}
set core_width [expr {$sites * $site_width}]
set margin $::env(CORE_MARGIN)

initialize_floorplan \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
run_hook after_tracks

set report [open $reports_dir/floorplan.rpt w]
puts $report [format "cell area with scan flops  %10.1f um2" $cell_area]
puts $report [format "macro area                 %10.1f um2" $macro_area]
puts $report [format "core                       %10.3f x %.3f um (%d rows, %d sites)" $core_width $core_height $rows $sites]
puts $report [format "utilization                %10.2f %%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "aspect ratio               %10.3f" [expr {$core_width / $core_height}]]

# macros, by query
# The floorplan table of the architecture is drawn for a 238 x 149 um core. Region starts scale with the
# real core, while macros keep their size and channels their width.
set scale_x [expr {$core_width / 238.0}]
set halo_x [lindex $::env(MACRO_PLACE_HALO) 0]
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
set back_gap $::env(MACRO_BACK_GAP)

proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# A pair faces its pins across a channel, with the first macro mirrored (pins east) and the second upright
# (pins west). Returns the x at which the pair ends.
proc place_pair {names x y channel} {
  lassign $names first second
  set master [[[ord::get_db_block] findInst $first] getMaster]
  set width [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set grid 0.001
  set x [expr {round($x / $grid) * $grid}]
  set y [expr {round($y / $grid) * $grid}]
  set second_x [expr {round(($x + $width + $channel) / $grid) * $grid}]
  place_macro -macro_name $first -location [list $x $y] -orientation MY
  place_macro -macro_name $second -location [list $second_x $y] -orientation R0
  puts $::report [format "  %-50s MY  %8.3f %8.3f" $first $x $y]
  puts $::report [format "  %-50s R0  %8.3f %8.3f" $second $second_x $y]
  return [expr {$second_x + $width}]
}

proc macro_height {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Macros hug the north and south edges. Their pins land on M4 tracks, so the edges are rounded inwards to the
# track pitch, which is what place_macro snaps to.
set pitch [expr {double([[[ord::get_db_tech] findLayer M4] getPitch]) / $dbu}]
set core_x $margin
set core_top [expr {$margin + $core_height}]
set south_y [expr {ceil($margin / $pitch) * $pitch}]
proc north_y {name} {
  expr {floor(($::core_top - [macro_height $name]) / $::pitch) * $::pitch}
}
puts $report "macros"

# staging pair, southwest, 25 um pin channel
set staging [macros_of fakeram7_64x256]
set staging_end [place_pair $staging $core_x $south_y 25.0]
set staging_top [expr {$south_y + [macro_height [lindex $staging 0]]}]

# context pair, northwest, 12 um pin channel
set contexts [macros_of fakeregfile_128x64]
set context_bottom [north_y [lindex $contexts 0]]
set contexts_end [place_pair $contexts $core_x $context_bottom 12.0]

# translation ways, north, two pairs with 14 um channels
set ways [macros_of fakeram_256x64]
set x [expr {max($core_x + 30.0 * $scale_x, $contexts_end + $back_gap)}]
set x [place_pair [lrange $ways 0 1] $x [north_y [lindex $ways 0]] 14.0]
set translation_end [place_pair [lrange $ways 2 3] [expr {$x + $back_gap}] [north_y [lindex $ways 2]] 14.0]

# template slices, southeast, two pairs with 16 um channels
# No macro may stand opposite a template, so the slices start east of the translation ways.
set slices [macros_of fakeram_256x128]
set templates_start [expr {max($core_x + 131.0 * $scale_x, $translation_end + 4.0)}]
set x [place_pair [lrange $slices 0 1] $templates_start $south_y 16.0]
set templates_end [place_pair [lrange $slices 2 3] [expr {$x + $back_gap}] $south_y 16.0]
if {$templates_end > $core_x + $core_width} {
  error "the core is [format %.1f $core_width] um wide, too narrow for the macro plan"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
if {[check_macros]} {
  error "illegal macro placement"
}

# rows, keep-outs and taps
tapcell \
  -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $halo_x \
  -halo_width_y $halo_y

# Short rows beside macros are where a tap is most easily missed, so every row piece is held to the rule here.
set rule [expr {round($::env(TAP_RULE_DISTANCE) * $dbu)}]
set taps_by_row [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
    lassign [$inst getLocation] x y
    dict lappend taps_by_row $y $x
  }
}
set bare_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set xs [expr {[dict exists $taps_by_row [$box yMin]] ? [dict get $taps_by_row [$box yMin]] : {}}]
  set xs [lsort -integer [lmap x $xs { expr {$x >= [$box xMin] && $x < [$box xMax] ? $x : [continue]} }]]
  set last ""
  foreach x $xs {
    set reach [expr {$last eq "" ? $x - [$box xMin] : ($x - $last) / 2}]
    if {$reach > $rule} {
      puts "row [$row getName] has a point [expr {$reach / $dbu}] um from its nearest tap"
      incr bare_rows
    }
    set last $x
  }
  if {$last eq "" || [$box xMax] - $last > $rule} {
    puts "row [$row getName] ends over $::env(TAP_RULE_DISTANCE) um from its nearest tap"
    incr bare_rows
  }
}
if {$bare_rows} {
  error "$bare_rows row pieces break the tap rule"
}

# pins by side
proc ports_matching {patterns} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend found [$bterm getName]
        break
      }
    }
  }
  return $found
}

# clock and resets at the southwest corner, just above the staging pair
set y0 [expr {$staging_top + $halo_y}]
set_io_pin_constraint -pin_names [ports_matching {clk ref_clk rst_n ref_rst_n}] \
  -region left:$y0-[expr {$y0 + 4.0}]

# axi between the staging and context pairs
set_io_pin_constraint -pin_names [ports_matching {m_axi_*}] \
  -region left:[expr {$y0 + 5.0}]-[expr {$context_bottom - $halo_y}]

# iommu north, beside the translation ways
set x0 [expr {$translation_end + 2.0}]
set_io_pin_constraint -pin_names [ports_matching {iommu_*}] \
  -region top:$x0-[expr {$x0 + 30.0}]

# descriptor and doorbell links east
set_io_pin_constraint -pin_names [ports_matching {desc_* db_*}] \
  -region right:[expr {$margin + 2.0}]-[expr {$core_top - 2.0}]

# configuration and scan south, between the staging pair and the templates
set x0 [expr {$staging_end + 2.0}]
set x1 [expr {$templates_start - 2.0}]
set middle [expr {($x0 + $x1) / 2}]
set_io_pin_constraint -pin_names [ports_matching {cfg_*}] -region bottom:$x0-$middle
set_io_pin_constraint -pin_names [ports_matching {scan_*}] -region bottom:$middle-$x1

# Pins frozen with a release keep its shapes, since the NIC's top is drawn against them; the pin placer would move
# them with any change of the netlist.
if {[info exists ::env(FROZEN_PINS)]} {
  set tech [[ord::get_db] getTech]
  set frozen 0
  set table [open $::env(FROZEN_PINS)]
  while {[gets $table line] >= 0} {
    if {[lindex $line 0] ne "shape" || [lindex $line 2] in {VDD VSS}} {
      continue
    }
    lassign $line - - name - layer_name - x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "frozen pin $name is not a port of the design"
    }
    if {[llength [$bterm getBPins]]} {
      error "frozen pin $name has more than one shape"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus FIRM
    incr frozen
  }
  close $table
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
      error "port [$bterm getName] has no frozen pin"
    }
  }
  puts $report [format "pins                       %10d frozen from %s" $frozen $::env(FROZEN_PINS)]
} else {
  place_pins -hor_layers {M4 M6} -ver_layers M5 -corner_avoidance 2.0
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

close $report
save_stage 1_floorplan
