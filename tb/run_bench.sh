#!/usr/bin/env bash
# Build a design's testbench with Verilator and run every plusargs entry of its design JSON
set -euo pipefail

name=${1:?usage: tb/run_bench.sh NAME [RUN_FILTER]}
filter=${2:-}
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=designs/$name.json
folder=build/bench/$name

# Read the design JSON
eval "$(python3 - "$design" <<'EOF'
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
period = design["clocks"][0]["period_ns"]
print("top=" + shlex.quote(bench["top"]))
print("files=(" + " ".join(shlex.quote(f) for f in design["files"] + bench["files"]) + ")")
print("runs=(" + " ".join(shlex.quote(r) for r in bench["plusargs"]) + ")")
print("timescale=" + shlex.quote(bench.get("timescale", "1ns/1ps")))
print("period=" + shlex.quote(f"{period:g}"))
EOF
)"

# Kit cells and macros in the RTL need the project's simulation models
models=(sim/*.sv)

echo "building $top into $folder"
mkdir -p "$folder"
verilator --binary --timing -j 2 --timescale "$timescale" --top-module "$top" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
  -CFLAGS -O1 --Mdir "$folder/obj" -o "../$top" "${models[@]}" "${files[@]}" > "$folder/build.log" 2>&1 || {
  tail -30 "$folder/build.log"
  echo "build failed, log in $folder/build.log"
  exit 1
}

# Run each entry and print its last line
passed=0
failed=0
start=$(date +%s.%N)
for run in "${runs[@]}"; do
  if [[ -n "$filter" && "$run" != *"$filter"* ]]; then
    continue
  fi
  log=$folder/$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_' | sed 's/^_*//').log
  # shellcheck disable=SC2086
  status=0
  timeout 120 "$folder/$top" $run "+period_ns=$period" > "$log" 2>&1 || status=$?
  # Skip the simulator's own report lines
  last=$(grep -v -E '^- (Verilator|S i m|.*: Verilog )|^$' "$log" | tail -1)
  if [[ $status -eq 0 && "$last" == "BENCH PASS" ]] && ! grep -q -E '^BENCH FAIL|%Error' "$log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  grep '^FIGURE ' "$log" | sed "s|^|  $run: |" || true
  echo "$run: $last"
done
seconds=$(echo "$(date +%s.%N) - $start" | bc)
printf '%d passed, %d failed in %.1f s\n' "$passed" "$failed" "$seconds"
[[ $failed -eq 0 ]]
