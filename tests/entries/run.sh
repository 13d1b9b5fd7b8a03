#!/usr/bin/env bash
# Build the tile at 2 and 8 response entries per mid router and measure its throughput
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=build/entries
passed=0
failed=0

# Tile RTL and bench files from the design JSON, with this folder's top in place of the bench's
mapfile -t files < <(python3 -c '
import json
design = json.load(open("designs/ran_tile.json"))
bench = [name for name in design["bench"]["files"] if not name.endswith("ran_tile_tb.sv")]
print("\n".join(design["files"] + bench))
')

# Record one result
result() {
  if [[ $1 -eq 0 ]]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

for entries in 2 8; do
  minimum=$((entries >= 4 ? 1000 : 500))
  build=$folder/entries_$entries
  mkdir -p "$build"
  echo "building the tile with MID_RSP_ENTRIES=$entries"
  if ! verilator --binary --timing -j 2 --timescale 1ns/1ps --top-module ran_tile_entries_tb \
      -GMID_RSP_ENTRIES="$entries" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -CFLAGS -O1 \
      --Mdir "$build/obj" -o ../ran_tile_entries_tb sim/ICGx1_ASAP7_75t_R.sv "${files[@]}" \
      tests/entries/ran_tile_entries_tb.sv > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    result 1 "build at $entries entries"
    continue
  fi

  # Throughput with every read to one mid router
  echo "running the throughput test at $entries entries"
  timeout 60 "$build/ran_tile_entries_tb" +test=throughput +period_ns=1 > "$build/throughput.log" 2>&1
  grep -E '^(mid router|FIGURE|ERROR|BENCH)' "$build/throughput.log"
  rate=$(sed -n 's/^FIGURE rsp_per_kcycle \([0-9]*\)$/\1/p' "$build/throughput.log")
  if grep -q '^BENCH PASS$' "$build/throughput.log" && [[ -n "$rate" && $rate -ge $minimum ]]; then
    result 0 "$entries entries: $rate responses per 1000 cycles, at least $minimum"
  else
    result 1 "$entries entries: ${rate:-no} responses per 1000 cycles, at least $minimum"
  fi

  # Function at this size; the workload run fills exactly 4 entries per mid router, so it stays out
  for run in "+test=errors" "+test=credits" "+test=reset" "+test=random +seed=3"; do
    echo "running $run at $entries entries"
    log=$build/$(echo "$run" | tr -c 'A-Za-z0-9=\n' '_' | sed 's/^_*//').log
    # shellcheck disable=SC2086
    timeout 60 "$build/ran_tile_entries_tb" $run +period_ns=1 > "$log" 2>&1
    grep -E '^(ERROR|BENCH)' "$log" | head -4
    grep -q '^BENCH PASS$' "$log"
    result $? "$entries entries: $run"
  done
done

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
