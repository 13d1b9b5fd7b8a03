#!/usr/bin/env bash
# Top bench runner
set -euo pipefail
cd "$(dirname "$0")/.."

design=designs/ran_top.json
build=${TOP_BENCH_BUILD:-build/bench/ran_top}
threads=2
mkdir -p "$build"

# Collect the design, the cell and macro models and the bench from the design JSON
mapfile -t sources < <(python3 - "$design" <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
seen = []
def add(pattern):
    for path in sorted(glob.glob(pattern)) or [pattern]:
        if path not in seen:
            seen.append(path)
for pattern in design["files"]:
    add(pattern)
add("sim/ICGx1_ASAP7_75t_R.sv")
for macro in design.get("macros") or []:
    if macro.get("model"):
        add(macro["model"])
for pattern in design["bench"]["files"]:
    add(pattern)
print("\n".join(seen))
EOF
)
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")

# Build
echo "run_top_bench: building $top from ${#sources[@]} files"
verilator --binary --timing --timescale 1ns/1ps -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module "$top" --Mdir "$build/obj" -o bench "${sources[@]}" > "$build/build.log" 2>&1 || {
  grep -m 20 '%Error' "$build/build.log" || tail -20 "$build/build.log"
  echo "run_top_bench: build failed, see $build/build.log"
  exit 1
}

# Run every entry, or those named on the command line, and keep its log
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  if [ $# -ne 0 ] && ! printf '%s\n' "$@" | grep -qx "${name#test=}"; then
    continue
  fi
  log="$build/run.$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if ! "$build/obj/bench" +verilator+seed+1 $run "+period_ns=$period" > "$log" 2>&1; then
    failed=1
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -v -e '^- ' -e '^SIGNOFF ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -1)
  grep -q '^BENCH PASS$' <<< "$verdict" || failed=1
  grep -q 'BENCH FAIL' "$log" && failed=1
  printf '%-26s %6.1f s  %s\n' "$name" "$seconds" "$verdict"
  grep '^FIGURE ' "$log" | sed 's/^/    /' || true
done

if [ "$failed" -ne 0 ]; then
  echo "run_top_bench: some runs failed, logs in $build"
  exit 1
fi
echo "run_top_bench: all runs passed"
