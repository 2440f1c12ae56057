#!/bin/bash
# usage: run.sh TOP PARAMETERS NETLIST STAGES WORK_DIR SOURCES..
set -euo pipefail

top=$1
parameters=$2
netlist=$3
stages=$4
work=$5
shift 5
here=$(cd "$(dirname "$0")" && pwd)

# eqcheck refuses paths through links and inputs in its working folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

libs=$(tclsh <<TCL
set ::env(FLOW_HOME) {$FLOW_HOME}
source {$here/../../flow/settings.tcl}
puts [join [concat \$::env(LIB_FILES) \$::env(ADDITIONAL_LIBS)]]
TCL
)

# reference from the RTL, without the scan outputs that only the layout drives
lib_args=()
for lib in $libs; do
  lib_args+=(--lib "$lib")
done
param_args=()
for parameter in $parameters; do
  param_args+=(-G "$parameter")
done
"$SYNTH_TOOL" ref --top "$top" "${lib_args[@]}" "${param_args[@]}" --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# the netlist without its scan outputs, which become plain wires; with EQUIV_RENAME, a file of lines 'CELL
# NAME', each cell takes the register name that the reference's synthesis gives it (a spare flop that stands
# for a register of an ECO), so that eqcheck pairs the two by name
python3 - "$netlist" "$work/in/net.v" "${EQUIV_RENAME:-}" <<'PY'
import re
import sys
text = open(sys.argv[1]).read()
if sys.argv[3]:
    for line in open(sys.argv[3]):
        if not line.strip():
            continue
        cell, name = line.split(None, 1)
        text, count = re.subn(r"(?<=\s)" + re.escape(cell) + r"(?=\s*\()", lambda _: "\\" + name.strip() + " ", text)
        if count != 1:
            sys.exit(f"{cell} stands {count} times in the netlist, not once")
end = text.index(");") + 2
head = re.sub(r",\s*scan_out\b(?=\s*[,)])", "", text[:end])
head = re.sub(r"\(\s*scan_out\s*,\s*", "(", head)
body = re.sub(r"^(\s*)output\s+(\[\d+:0\]\s*)?scan_out\s*;", r"\1wire \2scan_out;", text[end:], count=1, flags=re.M)
open(sys.argv[2], "w").write(head + body)
PY
cp -r "$stages" "$work/in/stages"

liberty=$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$liberty|" -e "s|@THREADS@|${THREADS:-8}|" \
    -e "s|@BUDGET@|${EQUIV_BUDGET_S:-1800}|" "$here/job.yaml.in" > "$work/job.yaml"

cd "$work"
"$EQUIV_TOOL" --config job.yaml
