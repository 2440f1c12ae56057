source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan

set block [ord::get_db_block]

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)
run_hook after_global_placement

# spare cells, placed before the chains are stitched so that the spare flops join them
source [file join [file dirname [info script]] spares.tcl]

# clock domain of each scan flop, traced back through clock gates and buffers to a port
proc clock_port {net} {
  if {[info exists ::clock_ports($net)]} {
    return $::clock_ports($net)
  }
  set found ""
  foreach bterm [$net getBTerms] {
    set found [$bterm getName]
  }
  if {$found eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      switch -glob -- [[$inst getMaster] getName] {
        ICG* { set input CLK }
        BUF* - HB* - INV* - CKINV* { set input A }
        default { set input "" }
      }
      if {$input ne "" && [set source [[$inst findITerm $input] getNet]] ne "NULL"} {
        set found [clock_port $source]
      }
    }
  }
  set ::clock_ports($net) $found
  return $found
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $port [list [$inst getName] $x $y]
  }
}
foreach port [dict keys $flops] {
  if {$port ni {clk ref_clk}} {
    error "[llength [dict get $flops $port]] scan flops are clocked from '$port', not from clk or ref_clk"
  }
}

# Orders flops into a U, up through the western half in bands and back down through the eastern half, so
# that a chain starts and ends near the south edge, where its scan ports are.
proc chain_order {flops} {
  set band [expr {round(5.0 * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set order {}
  foreach part [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] direction {1 -1} {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr {[lindex $flop 2] / $band}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction < 0} {
      set keys [lreverse $keys]
    }
    set turn 0
    foreach key $keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {$turn} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set turn [expr {!$turn}]
    }
  }
  return $order
}

# Splits a list of flops into columns by x and each column into cells by y, all of equal count.
proc split_by_place {flops columns rows} {
  set groups {}
  set by_x [lsort -integer -index 1 $flops]
  set count [llength $by_x]
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $by_x [expr {$count * $column / $columns}] [expr {$count * ($column + 1) / $columns - 1}]]
    set part [lsort -integer -index 2 $part]
    set size [llength $part]
    for {set row 0} {$row < $rows} {incr row} {
      lappend groups [lrange $part [expr {$size * $row / $rows}] [expr {$size * ($row + 1) / $rows - 1}]]
    }
  }
  return $groups
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Hangs a chain between scan_in[index] and scan_out[index]. The output port is tied low in the RTL, through
# a buffer or straight from a tie cell; the buffer is kept as the port's driver.
proc stitch {index flops} {
  set block [ord::get_db_block]
  set net [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    set inst [$block findInst [lindex $flop 0]]
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
    set net [output_net $inst QN]
  }

  set bterm [$block findBTerm "scan_out\[$index\]"]
  set old [$bterm getNet]
  set driver ""
  foreach iterm [$old getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie $old
    $bterm disconnect
    $bterm connect $net
  }
  # drop a tie cell that nothing reads any more
  if {[llength [$tie getITerms]] + [llength [$tie getBTerms]] == 1} {
    foreach iterm [$tie getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie
  }
}

# chains, 16 in clk and one in ref_clk
set report [open $reports_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %7s  %-50s %s" chain clock flops first last]
set index 0
foreach {port columns rows} [list clk 4 [expr {$::env(SCAN_CHAINS_CLK) / 4}] ref_clk 1 $::env(SCAN_CHAINS_REF_CLK)] {
  foreach group [split_by_place [dict get $flops $port] $columns $rows] {
    set chain [chain_order $group]
    stitch $index $chain
    puts $report [format "%-6d %-8s %7d  %-50s %s" $index $port [llength $chain] [lindex $chain 0 0] [lindex $chain end 0]]
    incr index
  }
}
close $report

# port buffers, the scan enable tree and the other electrical limits
buffer_ports
estimate_parasitics -placement
repair_design
run_hook after_repair

# what continuous integration holds the flow to
set faults [expr {[check_constraints] + [check_macros] + [check_supplies 0]}]
if {$faults} {
  error "$faults faults in constraints, macros or supplies"
}

report_design_area
save_stage 4_gplace
write_verilog -remove_cells [list $::env(TAP_CELL_NAME)] $results_dir/4_gplace.v
