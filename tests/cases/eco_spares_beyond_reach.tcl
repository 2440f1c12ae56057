# every free spare within reach of a patch cell's aim taken, so that the nearest lie beyond it; the delay
# cells, which no patch gate takes, stay, so that each dense region of the plan still holds free spares
set reach_dbu [expr {$::env(SPARE_REACH) * $dbu}]
dict for {master insts} $free {
  if {[string match HB* $master]} {
    continue
  }
  set far {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set near 0
    dict for {name aim} $aims {
      if {abs($x - [lindex $aim 0]) + abs($y - [lindex $aim 1]) <= $reach_dbu} {
        set near 1
        break
      }
    }
    if {!$near} {
      lappend far $inst
    }
  }
  dict set free $master $far
}
