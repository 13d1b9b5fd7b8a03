#!/usr/bin/env bash
# Four-state reset check of the tile and the top in Icarus
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=build/xcheck
mode=normal
if [[ ${1:-} == --broken ]]; then
  mode=broken
  shift
fi
if [[ $# -gt 0 ]]; then
  echo "usage: tests/xcheck/run.sh [--broken]"
  echo "0 passed, 1 failed"
  exit 1
fi
passed=0
failed=0
started=$SECONDS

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

# Give up with one failure
stop() {
  echo "$1"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v "$tool" > /dev/null || stop "$tool is not installed"
done

# Take the RTL file lists from the design JSONs
read_files() {
  python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$1"
}

mapfile -t tile_files < <(read_files designs/ran_tile.json)
mapfile -t top_files < <(read_files designs/ran_top.json)
[[ ${#tile_files[@]} -gt 0 && ${#top_files[@]} -gt 0 ]] || stop "no RTL file list in designs/ran_tile.json or designs/ran_top.json"
models=(sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv sim/fakeram_256x64.sv)
benches=(tests/xcheck/ran_tile_xcheck_tb.sv tests/xcheck/ran_top_xcheck_tb.sv)
for file in "${models[@]}" "${tile_files[@]}" "${top_files[@]}" "${benches[@]}"; do
  [[ -f $file ]] || stop "missing file $file"
done

# Remove the reset of the root router's merge valid for mid router A in a run-time copy. Once the hub's response
# credits arrive, the unknown valid reaches hub_rsp_valid, so every run must fail.
if [[ $mode == broken ]]; then
  folder=build/xcheck/broken
  mkdir -p "$folder"
  faulty=$folder/ran_root_router.sv
  sed "/^      merge_a_valid <= 1'b0;$/d" rtl/ran_root_router.sv > "$faulty"
  removed=$(diff rtl/ran_root_router.sv "$faulty" | grep -c '^<')
  [[ $removed -eq 1 ]] || stop "the fault was not inserted: $removed lines removed from rtl/ran_root_router.sv"
  echo "checking with a fault: merge_a_valid in ran_root_router has no reset (copy in $faulty), every run must fail"
  tile_files=("${tile_files[@]/#rtl\/ran_root_router.sv/$faulty}")
  top_files=("${top_files[@]/#rtl\/ran_root_router.sv/$faulty}")
fi
mkdir -p "$folder"

# Compile one bench
build() {
  local top=$1
  shift
  local begin=$SECONDS
  echo "compiling $top into $folder"
  rm -f "$folder/$top.vvp"
  if ! timeout 300 iverilog -g2012 -o "$folder/$top.vvp" -s "$top" "${models[@]}" "$@" > "$folder/$top.build.log" 2>&1; then
    grep -v 'sorry: constant selects' "$folder/$top.build.log" | tail -20
    return 1
  fi
  echo "compiled $top in $((SECONDS - begin)) s"
}

# Run one bench with its options and show its report
run() {
  local top=$1 options=$2
  local log
  log=$folder/$top.$(echo "$options" | tr -c 'A-Za-z0-9=\n' '_' | sed -e 's/^_*//' -e 's/_*$//').log
  local begin=$SECONDS
  echo "running $top $options"
  # shellcheck disable=SC2086
  timeout 300 vvp -n "$folder/$top.vvp" $options > "$log" 2>&1
  local status=$?
  grep -E '^(INFO (core |host )?(control|data|first)|ERROR)' "$log" | sed 's/^/  /'
  if [[ $status -eq 124 ]]; then
    result 1 "$top $options: no verdict within 300 s"
  elif [[ $status -eq 0 ]] && grep -q '^XCHECK PASS$' "$log" && ! grep -q '^ERROR' "$log"; then
    result 0 "$top $options: no unknown control output, $((SECONDS - begin)) s"
  else
    result 1 "$top $options: see $log, $((SECONDS - begin)) s"
  fi
}

# Tile with its RTL alone, then the top with the hub and eight tiles
if build ran_tile_xcheck_tb "${tile_files[@]}" tests/xcheck/ran_tile_xcheck_tb.sv; then
  run ran_tile_xcheck_tb "+data=known"
  if [[ $mode == normal ]]; then
    run ran_tile_xcheck_tb "+data=unknown"
  fi
else
  result 1 "ran_tile_xcheck_tb: compile error, log in $folder/ran_tile_xcheck_tb.build.log"
fi

if build ran_top_xcheck_tb "${top_files[@]}" tests/xcheck/ran_top_xcheck_tb.sv; then
  run ran_top_xcheck_tb "+data=known"
  if [[ $mode == normal ]]; then
    run ran_top_xcheck_tb "+data=unknown"
    run ran_top_xcheck_tb "+data=known +host_hold=40"
  fi
else
  result 1 "ran_top_xcheck_tb: compile error, log in $folder/ran_top_xcheck_tb.build.log"
fi

if [[ $mode == broken && $passed -gt 0 ]]; then
  echo "the fault escaped $passed runs"
fi
echo "total $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
