# bad input for the shift read-back: the written shift constraints with the clock stopped at every clock gate, as the
# read-back saw it while the gates' arcs kept the kit's condition, so the budgets' reference register has no clock
import sys

source, target = sys.argv[1:3]
text = open(source).read()
if "set_case_analysis 1 [get_ports {scan_en}]" not in text:
    sys.exit(f"{source} does not hold scan_en at 1")
stop = 'set_disable_timing -from CLK -to GCLK [get_cells -hierarchical -filter "ref_name =~ ICG*"]\n'
open(target, "w").write(text + stop)
