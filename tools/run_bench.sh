#!/bin/bash
# Build the testbench and run each of its runs from a design description.
# Usage: tools/run_bench.sh [verilator|poppy] [build folder] [design description]
set -euo pipefail
cd "$(dirname "$0")/.."

simulator=${1:-verilator}
build=${2:-build/bench}
design=${3:-design.json}
mkdir -p "$build"

python3 - "$build" "$design" <<'EOF'
import json
import sys

design = json.load(open(sys.argv[2]))
bench = design["bench"]
files = design["files"] + ["tb/models/fakeram7_64x256.sv", "tb/models/ICGx1_ASAP7_75t_L.sv"] + bench["files"]
with open(sys.argv[1] + "/files.f", "w") as out:
    out.write("\n".join(files) + "\n")
with open(sys.argv[1] + "/runs.txt", "w") as out:
    out.write("\n".join(bench["plusargs"]) + "\n")
with open(sys.argv[1] + "/period.txt", "w") as out:
    out.write(str(design["clocks"][0]["period_ns"]) + "\n")
EOF

period=$(cat "$build/period.txt")
failed=0

if [ "$simulator" = verilator ]; then
  verilator --binary --timing -j 2 -Wno-fatal --timescale 1ns/1ps --top-module tnr_tb \
    -Mdir "$build/obj" -f "$build/files.f" > "$build/build.log" 2>&1
fi

while read -r plusargs; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' ' ',')
  log="$build/$name.log"
  start=$(date +%s.%N)
  if [ "$simulator" = verilator ]; then
    "$build/obj/Vtnr_tb" $plusargs +period_ns=$period > "$log" 2>&1 || true
  else
    poppy sim -f "$build/files.f" --top tnr_tb --timescale 1ns/1ps --threads 1 --build-threads 2 --seed 1 \
      $plusargs +period_ns=$period \
      > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  result=$(grep -v '^- ' "$log" | grep -v '^$' | tail -1)
  printf '%-22s %-12s %6.2f s  %s\n' "$name" "$result" "$seconds" "$(grep -h FIGURE "$log" || true)"
  if [ "$result" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    failed=$((failed + 1))
  fi
done < "$build/runs.txt"

echo "$failed runs failed"
[ "$failed" -eq 0 ]
