# two template slices that trade places, which leaves every shape, halo and pair as it was
set block [ord::get_db_block]
set first [$block findInst u_template_store.u_slice0.u_ram]
set second [$block findInst u_template_store.u_slice2.u_ram]
set first_place [$first getLocation]
foreach {inst place} [list $first [$second getLocation] $second $first_place] {
  $inst setPlacementStatus PLACED
  $inst setLocation {*}$place
  $inst setPlacementStatus FIRM
}
