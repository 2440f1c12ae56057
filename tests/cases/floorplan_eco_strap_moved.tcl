# one M6 segment of a VDD strap shifted north by its own width
set net [[ord::get_db_block] findNet VDD]
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" && [$box getWireShapeType] eq "STRIPE"} {
      set width [expr {[$box yMax] - [$box yMin]}]
      odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $width}] \
        [$box xMax] [expr {[$box yMax] + $width}] STRIPE
      odb::dbSBox_destroy $box
      break
    }
  }
  if {[info exists width]} {
    break
  }
}
