source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] hold.tcl]

load_stage 5_place {slow fast}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# macro clock pins
# The tree builder gives macros a branch of their own, clocked well ahead of the registers, so their clock
# pins leave the clock here and join the register tree once it stands.
set clock_net [$block findNet clk]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# registers of clk, through the clock gates
proc clock_sinks {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend found {*}[clock_sinks $gated]
      }
    } else {
      lappend found $inst
    }
  }
  return $found
}

set sum_x 0.0
set sum_y 0.0
set registers [clock_sinks $clock_net]
foreach inst $registers {
  lassign [$inst getLocation] x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set center_x [expr {$sum_x / [llength $registers] / $dbu}]
set center_y [expr {$sum_y / [llength $registers] / $dbu}]

# trunk
# From the pin the trunk runs east at the pin's height and then north to the centroid of the registers,
# with a buffer at the pin and then at equal steps of at most the trunk step along the way.
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {[$pin_box xMax] / double($dbu)}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
set east [expr {$center_x - $pin_x}]
set north [expr {$center_y - $pin_y}]
set length [expr {$east + abs($north)}]
set steps [expr {int(ceil($length / $::env(CTS_TRUNK_STEP)))}]
set places [list [list [expr {$pin_x + 1.0}] $pin_y]]
for {set step 1} {$step <= $steps} {incr step} {
  set along [expr {$length * $step / $steps}]
  if {$along <= $east} {
    lappend places [list [expr {$pin_x + $along}] $pin_y]
  } else {
    lappend places [list $center_x [expr {$pin_y + ($north < 0 ? -1 : 1) * ($along - $east)}]]
  }
}

set trunk {}
set net_name clk
foreach place $places {
  set buffer [insert_buffer -net $net_name -buffer_cell $::env(CTS_TRUNK_CELL) -location $place \
    -buffer_name clk_trunk -net_name clk_trunk]
  set inst [$block findInst [get_full_name $buffer]]
  lappend trunk $inst
  set net_name [[[$inst findITerm Y] getNet] getName]
}
set tree_root $net_name
detailed_placement
foreach inst $trunk {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets clk]

# The trunk nets get double width and spacing on M6 and M7, and their own layers.
set ::trunk_nets clk
foreach inst [lrange $trunk 0 end-1] {
  lappend ::trunk_nets [[[$inst findITerm Y] getNet] getName]
}
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $::trunk_nets {
  assign_ndr -ndr clock_trunk -net $net
}
run_hook after_clock_trunk

# balanced tree below the trunk, clock gates included
clock_tree_synthesis \
  -root_buf $::env(CTS_ROOT_CELL) \
  -buf_list $::env(CTS_BUF_CELLS)

# macros on the register tree
# Each macro takes a buffer of its own near its clock pin, fed from the tree net nearest to that pin among
# those that lie the lead count of buffer levels above the registers. A lead of one level clocks the macros
# about one buffer ahead of their registers, which takes part of the 50 ps macro hold off the data paths.
proc register_leaves {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master] || [string match DFF* $master]} {
      return $net
    }
    if {[string match BUF* $master]} {
      lappend found {*}[register_leaves [[$inst findITerm Y] getNet]]
    }
  }
  return [lsort -unique $found]
}

proc feeding_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[[$iterm getInst] findITerm A] getNet]
    }
  }
  return $net
}

set feeds [register_leaves [$block findNet $tree_root]]
for {set level 0} {$level <= $::env(CTS_MACRO_LEAD_LEVELS)} {incr level} {
  set feeds [lsort -unique [lmap net $feeds {feeding_net $net}]]
}

set hung [dict create]
foreach iterm $macro_clock_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  foreach net $feeds {
    foreach load [$net getITerms] {
      lassign [$load getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  dict lappend hung [[$iterm getInst] getName] [list $iterm $best]
}
dict for {macro pins} $hung {
  set feed [lindex $pins 0 1]
  set load_pins {}
  foreach pin $pins {
    [lindex $pin 0] connect $feed
    lappend load_pins [get_pins "$macro/[[[lindex $pin 0] getMTerm] getName]"]
  }
  lassign [[lindex $pins 0 0] getAvgXY] found x y
  insert_buffer -buffer_cell $::env(CTS_MACRO_CELL) -load_pins $load_pins \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name clk_macro -net_name clk_macro
}
puts "hung [llength $macro_clock_pins] macro clock pins of [dict size $hung] macros on the register tree"
detailed_placement

# scan chains by clock leaf
# The chains were stitched by place before the tree stood, so that most neighbours in a chain hung on different
# leaf nets and their shift paths needed hold buffers. Each chain keeps its flops and its two ends and is
# ordered again leaf by leaf: the leaves in the order in which the chain first reached them, and the flops of a
# leaf from the one nearest the previous flop onwards.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set found [scan_successor [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc flop_distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

set chain_count [expr {$::env(SCAN_CHAINS_CLK) + $::env(SCAN_CHAINS_REF_CLK)}]
set links_before 0
set links_after 0
for {set index 0} {$index < $chain_count} {incr index} {
  set flops {}
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  while {[set flop [scan_successor $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }

  set leaves [dict create]
  foreach flop [lrange $flops 0 end-1] {
    dict lappend leaves [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set order {}
  set previous ""
  dict for {leaf members} $leaves {
    while {[llength $members]} {
      set best 0
      if {$previous ne ""} {
        set best_distance ""
        for {set at 0} {$at < [llength $members]} {incr at} {
          set gap [flop_distance $previous [lindex $members $at]]
          if {$best_distance eq "" || $gap < $best_distance} {
            set best $at
            set best_distance $gap
          }
        }
      }
      set previous [lindex $members $best]
      lappend order $previous
      set members [lreplace $members $best $best]
    }
  }
  lappend order [lindex $flops end]
  if {[lindex $order 0] ne [lindex $flops 0]} {
    error "chain $index would lose its first flop"
  }

  foreach list [list $flops $order] counter {links_before links_after} {
    for {set at 1} {$at < [llength $list]} {incr at} {
      if {[[[lindex $list $at-1] findITerm CLK] getNet] ne [[[lindex $list $at] findITerm CLK] getNet]} {
        incr $counter
      }
    }
  }
  set old_nets {}
  for {set at 1} {$at < [llength $order]} {incr at} {
    set input [[lindex $order $at] findITerm SI]
    lappend old_nets [$input getNet]
    $input disconnect
    $input connect [[[lindex $order $at-1] findITerm QN] getNet]
  }
  foreach net $old_nets {
    if {![llength [$net getBTerms]] && [llength [$net getITerms]] < 2} {
      error "the new order leaves net [$net getName] of chain $index without a load"
    }
  }
}

puts "scan links across clock leaves: $links_before before, $links_after after"
set ::clock_tree_built 1

# The trim below was calibrated on the platform's clock wire values, not those of the tree's layer.
read_wire_values

# latency trim
# The latency of the tree moves by a buffer level from one netlist to the next, and the port registers must
# land in a window barely wider than the spread of the registers, so it is set by timing. Buffers like the
# trunk's go in behind the pin buffer while the mean arrival stays at or under its aim, and the second trunk
# buffer then takes the size that comes nearest. The pin buffer stays at its slowest size for the trim on the
# routed tree, which can only make the tree earlier, by up to about 10 ps, so the aim is the target plus 12 ps
# and a trim buffer that would take the estimate past it is left out: the routed tree has come out from 12 ps
# earlier than this estimate to 0.4 ps later, and a tree 19 ps late cannot be trimmed back.
proc mean_arrival {} {
  estimate_parasitics -placement
  mean_clock_arrival clk slow
}
set wanted [expr {$::env(CTS_LATENCY_TARGET) + $::env(CTS_ESTIMATE_OFFSET)}]
set pin_buffer [get_cells [[lindex $trunk 0] getName]]
set second [get_cells [[lindex $trunk 1] getName]]
unset_dont_touch $pin_buffer
unset_dont_touch $second
replace_cell $pin_buffer [lindex $::env(CTS_PIN_CELLS) 0]
set arrival [mean_arrival]
set driver [lindex $trunk 0]
lassign [$driver getLocation] x y
set place [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
set trims {}
while {1} {
  set net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells [$driver getName]] -filter "direction == output"]]]
  set buffer [insert_buffer -net $net -buffer_cell $::env(CTS_TRUNK_CELL) -location $place \
    -buffer_name clk_trim -net_name clk_trim]
  set step [expr {[mean_arrival] - $arrival}]
  if {$arrival + $step > $wanted} {
    remove_buffers $buffer
    break
  }
  set driver [$block findInst [get_full_name $buffer]]
  lappend trims $buffer
  set arrival [expr {$arrival + $step}]
}
set best ""
foreach cell $::env(CTS_PIN_CELLS) {
  replace_cell $second $cell
  set miss [expr {abs([mean_arrival] - $wanted)}]
  if {$best eq "" || $miss < $best_miss} {
    set best $cell
    set best_miss $miss
  }
}
replace_cell $second $best
foreach cell [concat $pin_buffer $second $trims] {
  set_dont_touch $cell
}
detailed_placement
set arrival [mean_arrival]
puts [format "mean clock arrival %.1f ps estimated, %.1f ps wanted, %d trim buffers, second trunk buffer %s" \
  $arrival $wanted [llength $trims] $best]

# port budgets follow the tree, on its estimated wires
estimate_parasitics -placement
read_constraints
report_stage_timing $reports_dir/6_cts_unrepaired.rpt

# setup at the slow corner, hold at the fast one
# The last steps of setup repair would move tree cells and spread the arrivals past the port registers'
# window, and setup has room without them.
repair_timing -setup -skip_last_gasp -setup_margin $::env(CTS_SETUP_SLACK_MARGIN)
report_hold_requirement $reports_dir/6_cts_hold.rpt $::env(HOLD_SLACK_MARGIN)
repair_hold
detailed_placement
check_placement -verbose
run_hook after_repair

set faults [expr {[check_constraints] + [check_macros] + [check_supplies]}]
if {$faults} {
  error "$faults faults in constraints, macros or supplies"
}

# timing and tree after repair
estimate_parasitics -placement
check_reference
report_stage_timing $reports_dir/6_cts_timing.rpt

# spare flops in the tree
# A spare flop hangs on a leaf of its own choosing, so it must be neither the latest sink nor outside the span of
# the other registers' arrivals, which would widen the port registers' window.
set spare_times {}
set register_times {}
dict for {pin time} [dict get [::clock_arrival::sinks clk] slow] {
  set cell [get_cells -of_objects $pin]
  if {![string match {[SD]*F*} [get_property [get_lib_cells -of_objects $cell] name]]} {
    continue
  }
  if {[string match spare_* [get_full_name $cell]]} {
    lappend spare_times $time
  } else {
    lappend register_times $time
  }
}
if {[llength $spare_times]} {
  set spare_first [tcl::mathfunc::min {*}$spare_times]
  set spare_last [tcl::mathfunc::max {*}$spare_times]
  set register_first [tcl::mathfunc::min {*}$register_times]
  set register_last [tcl::mathfunc::max {*}$register_times]
  puts [format "%d spare flops clocked %.1f to %.1f ps, the other registers %.1f to %.1f ps" [llength $spare_times] \
    $spare_first $spare_last $register_first $register_last]
  if {$spare_first < $register_first || $spare_last > $register_last} {
    error "spare flops widen the registers' clock arrivals"
  }
}

source $::env(FLOW_DIR)/cells.tcl
set masters {}
foreach inst [$block getInsts] {
  lappend masters [[$inst getMaster] getName]
}
set cells [open $reports_dir/6_cts_cells.rpt w]
puts -nonewline $cells [format_breakdown [cell_breakdown $masters]]
close $cells

save_stage 6_cts
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $results_dir/6_cts.v
