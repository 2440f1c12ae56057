#!/bin/bash
# prove.sh RULE RTL_DIR OUT_DIR
set -uo pipefail
rule=$1
rtl=$(realpath "$2")
out=$3
mkdir -p "$out"
rm -rf "$out/$rule" "$out/${rule}_prove" "$out/${rule}_cover"

start=$SECONDS
ECO_RTL=$rtl sby -f -j 3 --prefix "$out/$rule" "checks/eco_rules/$rule.sby" > "$out/$rule.log" 2>&1
seconds=$((SECONDS - start))

# every assertion proved and every cover reached, counted against the rules file
status=0
for task in prove cover; do
  case $task in
    prove) kind=ASSERT; outcome="assertions proved" ;;
    cover) kind=COVER; outcome="covers reached" ;;
  esac
  work=$out/${rule}_$task
  expected=$(grep -c ": ${kind,,} (" "checks/eco_rules/$rule.sv")
  passed=$(sby --statusfmt csv --latest "$work" 2>/dev/null |
    awk -F, -v task=$task -v kind=$kind '$2 == task && $7 == kind && $8 == "PASS"' | wc -l)
  result=$(cut -d' ' -f1 "$work/status" 2>/dev/null)
  done_line=$(grep -m1 -o 'DONE (.*' "$work/logfile.txt" 2>/dev/null)
  if [[ $result == PASS && $expected -gt 0 && $passed -eq $expected ]]; then
    echo "PASS $rule $task: $done_line, $passed of $expected $outcome, $seconds s"
  else
    echo "FAIL $rule $task: ${done_line:-no result}, $passed of $expected $outcome"
    grep -h 'summary: *failed assertion\|summary: *unreached cover' "$work/logfile.txt" 2>/dev/null
    status=1
  fi
done
exit $status
