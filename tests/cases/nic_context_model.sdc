# times in ps, loads in fF

# core clock, from the spine
create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# reference clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 28 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]
# The models' arcs start at the rising edge on their own clk and ref_clk pins, as the block's constraints see it
# at its ports. The clocks are propagated to those pins, so that the spine's latency comes first.
set_propagated_clock [all_clocks]

# functional mode
# The models stand for this mode alone: they were written with scan_en held low.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# macros with a typical view only
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# timing models of the copies
set models [get_lib_cells */pcg]
if {![llength $models]} {
  error "no timing model of pcg is loaded"
}
# The clock-to-output arcs hold nominal delays, the early ones in the groups with an sdf_cond and the late ones in
# the others. They take the top's 5% like any cell, which stands for the block's own nets and cells alike.
set_timing_derate -early 0.95 -cell_delay $models
set_timing_derate -late 1.05 -cell_delay $models
# The setup and hold values already hold the block's 5%, so they are read as written. No boundary path passes
# through a macro's own arc, so the macros' 10% is in none of them.
set_timing_derate -early 1.0 -cell_check $models
set_timing_derate -late 1.0 -cell_check $models

# resets, from the NIC's reset logic
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ref_clk 0 [get_ports ref_rst_n]
# The resets are asynchronous and reach only the copies' reset synchronizers, which assert at once and release on
# their own clock. The bound keeps the release within one core period of the pin; hold has no meaning there.
# The models' reset arcs carry the clock's maximum tree delay for this bound, which ignores the clock latency.
set_max_delay 943 -ignore_clock_latency -from [get_ports {rst_n ref_rst_n}]
set_false_path -hold -from [get_ports {rst_n ref_rst_n}]
