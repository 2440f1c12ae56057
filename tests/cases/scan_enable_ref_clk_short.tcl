# scan_en settling 150 ps before the next edge, enough for the flops and gates on clk at FF but not for the
# flop on ref_clk
set scan_enable_before 150
