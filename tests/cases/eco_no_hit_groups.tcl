# the base without the hit region's spare groups
dict for {master insts} $free {
  set kept {}
  foreach inst $insts {
    if {![string match spare_hit_* [$inst getName]]} {
      lappend kept $inst
    }
  }
  dict set free $master $kept
}
