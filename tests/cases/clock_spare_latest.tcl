# expect: spare flops clocked
# one spare flop's clock pin behind a chain of the slowest delay cells, so that the spare is the latest sink
set pin [lindex [get_pins -of_objects [get_cells spare_*] -filter "is_clock"] 0]
for {set stage 0} {$stage < 4} {incr stage} {
  insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins $pin -buffer_name case_delay -net_name case_delay
}
