# 1000 ps on the buffer that drives the clear pins of the core reset synchronizer
foreach copy $copies {
  set clear [get_pins [prefix $copy]u_core_reset/stage2*/RESETN]
  set driver [get_pins -of_objects [get_nets -of_objects $clear] -filter "direction == output"]
  set buffer [get_full_name [get_cells -of_objects $driver]]
  puts "assigned delay 1000 ps on $buffer"
  set_assigned_delay -cell -from [get_pins $buffer/A] -to $driver 1000
}
