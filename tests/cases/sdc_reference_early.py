# bad input for the constraints read-back: the written functional constraints with the port budgets of clk
# counted from a register 2.75 ps ahead of the mean clock arrival, as written before the parasitics were read
import re
import sys

source, target = sys.argv[1:3]
early = "u_queue_poller.g_credit_group[14].g_counter[2].count_q[0]$_SDFFE_PP0P_/CLK"
pattern = re.compile(r"(-clock \[get_clocks \{clk\}\].*-reference_pin \[get_pins \{)(\S+)(\}\])")
text, count = pattern.subn(lambda match: match.group(1) + early + match.group(3), open(source).read())
if not count:
    sys.exit(f"no port budget of clk with a reference register in {source}")
open(target, "w").write(text)
