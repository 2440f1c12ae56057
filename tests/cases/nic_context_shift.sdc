# times in ps, loads in fF

# core clock, from the spine, shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 28 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]
set_propagated_clock [all_clocks]

# scan shift
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# macros with a typical view only
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# resets, from the NIC's reset logic
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ref_clk 0 [get_ports ref_rst_n]
# The resets are asynchronous and reach only the copies' reset synchronizers, which assert at once and release on
# their own clock. The bound keeps the release within one core period of the pin; hold has no meaning there.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {rst_n ref_rst_n}]

# batch timer crossing of each copy
# The timer toggle is the only signal from ref_clk to clk, and it enters the first stage of its two-flop
# synchronizer. One core period bounds its delay, so that each toggle is sampled within a cycle of its launch.
# Hold between asynchronous clocks has no meaning.
set toggle_sync [get_pins {u_port*/u_batch_timer.u_toggle_sync/stage1*/D}]
set_max_delay 943 -ignore_clock_latency -from [get_clocks ref_clk] -to $toggle_sync
set_false_path -hold -from [get_clocks ref_clk] -to $toggle_sync
