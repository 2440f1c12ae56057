#!/bin/bash
# four-state simulation of the reset: fourstate.sh WORK_DIR DESIGN_FILES..
# Registers and memories start unknown; the testbench fails if a handshake output is unknown after the
# first edge, or high while rst_n is low.
set -euo pipefail
work=$1
shift
mkdir -p "$work"
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
libs=$(tclsh <<TCL
set ::env(FLOW_HOME) {$FLOW_HOME}
source {$(dirname "$0")/../flow/settings.tcl}
puts [join [concat \$::env(LIB_FILES)]]
TCL
)

# cell models for netlists, from the Liberty of every threshold; clock gates come from the kit's own model
models=()
if grep -q '_ASAP7_75t_' "$@" 2>/dev/null; then
  lib_args=()
  for lib in $libs; do
    lib_args+=(--lib "$lib")
  done
  "${SYNTH_TOOL:-gatesyn}" models "${lib_args[@]}" -o "$work/cells.v" > "$work/models.log" 2>&1
  models+=("$work/cells.v")
fi
# a routed netlist's tree and repair resize the gates and change their threshold, so every size is copied once per
# flavour, as for the scan shift
: > "$work/icg.v"
for flavour in R L SL; do
  awk '/^module ICG/,/^endmodule/' "$cells" | sed "s/_ASAP7_75t_R /_ASAP7_75t_$flavour /" >> "$work/icg.v"
done
awk '/^primitive altos_latch *\(/ { keep = 1 } keep { print } keep && /^endprimitive/ { exit }' "$cells" >> "$work/icg.v"

"${SIM_TOOL:-poppy}" sim --top fourstate_tb -nospecify --timescale 1ns/1ps "$@" "${models[@]}" "$work/icg.v" \
  models/*.v checks/fourstate_tb.v 2>&1 | tee "$work/fourstate.log"
grep -q '^FOURSTATE PASS' "$work/fourstate.log"
