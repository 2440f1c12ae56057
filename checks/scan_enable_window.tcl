# Hold at SS needs scan_en steady 260 ps after a rising edge of clk at its pin, more than the 159 ps of FF. The
# ref_clk flop needs none after an edge of ref_clk.
set scan_enable_after 300
# Setup at SS needs it settled 315 ps before the next edge of ref_clk at the ref_clk flop, clocked 28 ps after its
# pin, and 177 ps before the next edge of clk.
set scan_enable_before 400
