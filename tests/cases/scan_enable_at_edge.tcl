# scan_en changing right at the edge, ahead of the clock tree
set scan_enable_after 0
