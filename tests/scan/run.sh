#!/usr/bin/env bash
# Scan shift simulation of the placed netlists
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
tile_database=${SCAN_TILE_DATABASE:-build/ran_tile/detail_place.odb}
top_database=${SCAN_TOP_DATABASE:-build/ran_top/detail_place.odb}
threads=${THREADS:-4}
mode=normal
if [[ ${1:-} == --broken ]]; then
  mode=broken
  shift
fi
design=${1:-ran_tile}
if [[ $# -gt 1 || ( $design != ran_tile && $design != ran_top ) ]]; then
  echo "usage: tests/scan/run.sh [--broken] [ran_tile|ran_top]"
  echo "0 passed, 1 failed"
  exit 1
fi
folder=build/scan/$design
if [[ $mode == broken ]]; then
  folder=$folder/broken
fi
started=$SECONDS

# Give up with one failure
stop() {
  echo "FAIL $1"
  echo "0 passed, 1 failed"
  exit 1
}

for tool in openroad yosys verilator timeout; do
  command -v "$tool" > /dev/null || stop "$tool is not installed"
done
[[ -n ${FLOW_HOME:-} ]] || stop "FLOW_HOME is not set"
bench=tests/scan/${design}_scan_tb.sv
models=(sim/ICGx1_ASAP7_75t_R.sv)
databases=("$tile_database")
if [[ $design == ran_top ]]; then
  models+=(sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv sim/fakeram_256x64.sv)
  databases+=("$top_database")
fi
for file in "${databases[@]}" "${models[@]}" "$bench" tests/scan/scan_shift.svh tests/scan/write_netlist.tcl; do
  [[ -f $file ]] || stop "missing file $file"
done
mapfile -t libraries < <(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib* 2> /dev/null)
[[ ${#libraries[@]} -eq 15 ]] || stop "expected 15 ASAP7 SS Liberty files, found ${#libraries[@]}"
mkdir -p "$folder"

# Write the netlists from the databases
netlists=()
for database in "${databases[@]}"; do
  name=$(basename "$(dirname "$database")")
  netlist=$folder/$name.v
  echo "writing $netlist from $database"
  SCAN_DATABASE=$database SCAN_NETLIST=$netlist timeout 300 openroad -no_init -exit -threads "$threads" \
    tests/scan/write_netlist.tcl > "$folder/write_netlist_$name.log" 2>&1 ||
    stop "write_netlist.tcl failed, see $folder/write_netlist_$name.log"
  [[ -s $netlist ]] || stop "no netlist in $netlist"
  netlists+=("$netlist")
done
tile_netlist=${netlists[0]}

# Build cell models from the Liberty functions
# read_liberty leaves out the integrated clock gate, so its model comes from sim/.
cells=$folder/cells.v
echo "writing cell models into $cells"
timeout 300 yosys -q -l "$folder/cells.log" \
  -p "read_liberty -ignore_miss_func -ignore_miss_data_latch ${libraries[*]}; write_verilog -noattr $cells" \
  > /dev/null 2>&1 || stop "yosys could not build the cell models, see $folder/cells.log"

# Cut chain 3 of the tile in a run-time copy by feeding its output buffer a constant
if [[ $mode == broken ]]; then
  faulty=$folder/ran_tile_cut.v
  sed "/ scan_out_buffer3 (/s/\.A([^)]*)/.A(1'b0)/" "$tile_netlist" > "$faulty"
  changed=$(diff "$tile_netlist" "$faulty" | grep -c '^<')
  [[ $changed -eq 1 ]] || stop "the cut was not made: $changed lines changed in $tile_netlist"
  echo "checking with a fault: scan_out_buffer3 takes a constant instead of the end of tile chain 3 (copy in $faulty)"
  tile_netlist=$faulty
  netlists[0]=$faulty
fi

# Count the scan flops the chains must hold
count_flops() {
  grep -cE '^ *SDFH[A-Za-z0-9_]* ' "$1"
}
flops=$(count_flops "$tile_netlist")
[[ $flops -gt 0 ]] || stop "no scan flop in $tile_netlist"
echo "$flops scan flops in $tile_netlist"
if [[ $design == ran_top ]]; then
  tiles=$(grep -cE '^ *ran_tile ' "${netlists[1]}")
  hub_flops=$(count_flops "${netlists[1]}")
  echo "$hub_flops scan flops and $tiles tiles in ${netlists[1]}"
  [[ $tiles -eq 8 ]] || stop "expected 8 tiles in ${netlists[1]}"
  flops=$((hub_flops + tiles * flops))
fi

# Compile the bench with the netlist
top=${design}_scan_tb
build=$folder/obj_$top
echo "compiling $top into $build with $threads threads"
begin=$SECONDS
rm -rf "$build"
timeout 900 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT \
  --top-module "$top" --Mdir "$build" -j "$threads" -O1 -Itests/scan \
  "${models[@]}" "$cells" "${netlists[@]}" "$bench" > "$folder/$top.build.log" 2>&1
status=$?
[[ $status -eq 0 && -x $build/V$top ]] || { tail -20 "$folder/$top.build.log"; stop "compile error, see $folder/$top.build.log"; }
echo "compiled $top in $((SECONDS - begin)) s"

# Shift the patterns
log=$folder/$top.log
echo "running $top, log in $log"
begin=$SECONDS
timeout 600 "$build/V$top" +flops="$flops" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}
echo "simulated in $((SECONDS - begin)) s, total $((SECONDS - started)) s"
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
if [[ $status -eq 124 ]]; then
  stop "no verdict within 600 s"
fi
if [[ -z $summary ]]; then
  stop "the bench gave no summary line (exit status $status)"
fi
if [[ $status -ne 0 || ${summary#* passed, } != "0 failed" ]]; then
  if [[ $mode == broken ]]; then
    echo "the cut in tile chain 3 was caught"
  fi
  exit 1
fi
if [[ $mode == broken ]]; then
  echo "FAIL the cut in tile chain 3 escaped"
  exit 1
fi
