#!/bin/bash
# Hold each clock gate of the slice open in turn, three at a time. A gate
# counts as caught when the opening count fails on it alone or the testbench
# fails; the script fails if any gate is caught by neither. LP_GATE_TOLERANCE
# in the environment replaces the count's tolerance, for a run that must miss.
set -u
netlist=$1 out=$2
mkdir -p "$out"

hold() {
  gate=$1 out=$2
  dir=$out/$(echo "$gate" | tr -c 'A-Za-z0-9_\n' '_')
  mkdir -p "$dir"
  if make --no-print-directory -o lp-gate-inputs lp-gate-openings-bad \
      LP_GATE_HELD_GATE="${gate//\$/\$\$}" LP_GATE_HELD="$dir" \
      ${LP_GATE_TOLERANCE:+LP_GATE_TOLERANCE=$LP_GATE_TOLERANCE} > "$dir/make.log" 2>&1; then
    echo "$gate count"
  elif grep -qx 'BENCH FAIL' "$dir/openings.log" 2>/dev/null; then
    echo "$gate testbench"
  else
    echo "$gate missed"
  fi
}
export -f hold

sed -n 's/^ *sg13g2_slgcp_1 \\\{0,1\}\([^ ]*\) .*/\1/p' "$netlist" \
  | xargs -P 3 -I{} bash -c 'hold "$1" "$2"' _ {} "$out" | sort > "$out/summary.txt"
awk '{print $2}' "$out/summary.txt" | sort | uniq -c
test -s "$out/summary.txt" && ! grep -q ' missed$' "$out/summary.txt"
