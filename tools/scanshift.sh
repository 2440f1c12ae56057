#!/bin/bash
# scan shift simulation through every chain: scanshift.sh WORK_DIR NETLIST CHAIN_REPORT
set -euo pipefail
work=$1
netlist=$2
report=$3
mkdir -p "$work"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
libs=$(tclsh <<TCL
set ::env(FLOW_HOME) {$FLOW_HOME}
source {$(dirname "$0")/../flow/settings.tcl}
puts [join [concat \$::env(LIB_FILES)]]
TCL
)

# cell models from the Liberty of every threshold; clock gates from the kit's own models
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
"${SYNTH_TOOL:-gatesyn}" models "${lib_args[@]}" -o "$work/cells.v" > "$work/models.log" 2>&1
# the tree and repair resize the gates and change their threshold, so every size is copied once per flavour
: > "$work/icg.v"
for flavour in R L SL; do
  awk '/^module ICG/,/^endmodule/' "$cells" | sed "s/_ASAP7_75t_R /_ASAP7_75t_$flavour /" >> "$work/icg.v"
done
awk '/^primitive altos_latch *\(/ { keep = 1 } keep { print } keep && /^endprimitive/ { exit }' "$cells" >> "$work/icg.v"

# chain lengths from the stitching report
lengths=()
while read -r chain clock flops rest; do
  [[ $chain =~ ^[0-9]+$ ]] && lengths+=("+length$chain=$flops")
done < "$report"
test ${#lengths[@]} -gt 0 || { echo "SCAN FAIL: no chains in $report"; exit 1; }

"${SIM_TOOL:-poppy}" sim --top scan_shift_tb -nospecify --timescale 1ns/1ps "$netlist" "$work/cells.v" "$work/icg.v" \
  models/*.v checks/scan_shift_tb.v "${lengths[@]}" 2>&1 | tee "$work/scan_shift.log"
grep -q '^SCAN PASS' "$work/scan_shift.log"
