# Hold at SS needs scan_en steady 260 ps after a rising edge of clk at its pin, more than the 159 ps of FF.
set scan_enable_after 300
# Setup at SS needs it settled 315 ps before the next edge, at the ref_clk flop clocked 28 ps after its pin.
set scan_enable_before 400
