#!/usr/bin/env bash
# Power-virus activity of ran_top
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
source=${VIRUS_SOURCE:-netlist}
top_netlist=${VIRUS_TOP_NETLIST:-build/ran_top/final.v}
tile_netlist=${VIRUS_TILE_NETLIST:-build/ran_tile/final.v}
folder=${VIRUS_FOLDER:-build/virus}
activity=${VIRUS_ACTIVITY:-$folder/virus.vcd}
threads=${THREADS:-4}
read -r -a plusargs <<< "${VIRUS_PLUSARGS:-}"
started=$SECONDS

# Give up with one failure
stop() {
  echo "VIRUS ACTIVITY FAIL: $1"
  exit 1
}

for tool in verilator yosys python3 awk bc timeout; do
  command -v "$tool" > /dev/null || stop "$tool is not installed"
done
[[ $source == netlist || $source == rtl ]] || stop "VIRUS_SOURCE is $source, not netlist or rtl"
design=designs/ran_top.json
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")
[[ ${#bench[@]} -gt 0 && ${#rtl[@]} -gt 0 && -n $period ]] || stop "cannot read the sources and the core period from $design"
models=(sim/ICGx1_ASAP7_75t_R.sv sim/fakeram7_128x64.sv sim/fakeram7_256x32.sv sim/fakeram_256x64.sv)
for file in "${models[@]}" "${bench[@]}" sim/ran_activity_dump.sv flow/scripts/virus_window.awk; do
  [[ -f $file ]] || stop "missing file $file"
done
mkdir -p "$folder" "$(dirname "$activity")"
rm -f "$activity"

# Take the design from the RTL, or from the netlists with cell models from the Liberty functions
if [[ $source == rtl ]]; then
  design_files=("${rtl[@]}")
  for file in "${design_files[@]}"; do
    [[ -f $file ]] || stop "missing file $file"
  done
  echo "simulating the RTL of ran_top"
else
  [[ -n ${FLOW_HOME:-} ]] || stop "FLOW_HOME is not set"
  for file in "$top_netlist" "$tile_netlist"; do
    [[ -f $file ]] || stop "missing file $file"
  done
  tiles=$(grep -cE '^ *ran_tile ' "$top_netlist")
  [[ $tiles -eq 8 ]] || stop "expected 8 tiles in $top_netlist, found $tiles"
  grep -qE '^module ran_tile *\(' "$tile_netlist" || stop "no module ran_tile in $tile_netlist"
  mapfile -t libraries < <(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{LVT,RVT,SLVT}_SS_nldm_*.lib* 2> /dev/null)
  [[ ${#libraries[@]} -eq 15 ]] || stop "expected 15 ASAP7 SS Liberty files, found ${#libraries[@]}"

  # Build cell models from the Liberty functions
  # read_liberty leaves out the integrated clock gate, so its model comes from sim/.
  liberty_models=$folder/cells_liberty.v
  cells=$folder/cells.v
  echo "writing cell models into $cells"
  timeout 300 yosys -q -l "$folder/cells.log" \
    -p "read_liberty -ignore_miss_func -ignore_miss_data_latch ${libraries[*]}; write_verilog -noattr $liberty_models" \
    > /dev/null 2>&1 || stop "yosys could not build the cell models, see $folder/cells.log"

  # Keep the dump to the cells' pins
  # Each model declares its ports first. Its internal wires would more than double the dump and the compile time,
  # so tracing is switched off from the first declaration that is not a port.
  awk '
  /^module / {
    line = $0
    sub(/^module [^(]*\(/, "", line)
    sub(/\);.*/, "", line)
    gsub(/ /, "", line)
    delete port
    count = split(line, names, ",")
    for (i = 1; i <= count; i++) port[names[i]] = 1
    hidden = 0
  }
  /^endmodule/ && hidden {
    print "/*verilator tracing_on*/"
  }
  /^ *(wire|reg) / && !hidden {
    name = $NF
    sub(/;$/, "", name)
    if (!(name in port)) {
      print "/*verilator tracing_off*/"
      hidden = 1
    }
  }
  { print }' "$liberty_models" > "$cells" || stop "could not write $cells"
  [[ $(grep -c '^module ' "$cells") -gt 100 ]] || stop "too few cell models in $cells"
  design_files=("$cells" "$tile_netlist" "$top_netlist")
fi

# Compile the bench
# Cell instances are named _123_, which Verilator leaves out of its dump unless told otherwise.
build=$folder/obj
if [[ $source == netlist ]]; then
  echo "compiling ran_top_tb with $top_netlist and $tile_netlist into $build with $threads threads"
else
  echo "compiling ran_top_tb from the $source into $build with $threads threads"
fi
begin=$SECONDS
rm -rf "$build"
timeout 1800 verilator --binary --timing --timescale 1ns/1ps --trace --trace-underscore -j "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module ran_top_tb --Mdir "$build" -o bench \
  "${models[@]}" "${design_files[@]}" "${bench[@]}" sim/ran_activity_dump.sv \
  > "$folder/build.log" 2>&1
status=$?
[[ $status -eq 0 && -x $build/bench ]] || { grep -m 20 '%Error' "$folder/build.log"; stop "compile error, see $folder/build.log"; }
echo "compiled in $((SECONDS - begin)) s"

# Run the workload with the whole dump
full=$folder/workload.vcd
log=$folder/workload.log
echo "running +test=workload${plusargs[*]:+ ${plusargs[*]}} at a core period of $period ns, log in $log"
begin=$SECONDS
timeout 1200 "$build/bench" +verilator+seed+1 +test=workload "${plusargs[@]}" "+period_ns=$period" "+activity_vcd=$full" \
  > "$log" 2>&1
status=$?
echo "simulated in $((SECONDS - begin)) s"
[[ $status -ne 124 ]] || stop "no verdict within 1200 s"
verdict=$(grep -v -e '^- ' -e '^FIGURE ' -e '^\s*$' "$log" | tail -1)
if [[ $status -ne 0 || $verdict != "BENCH PASS" ]] || grep -q 'BENCH FAIL' "$log"; then
  grep -m 5 -e '^ERROR' -e 'BENCH FAIL' "$log"
  stop "the workload run did not pass on the $source (exit status $status), see $log"
fi
grep -q "core_clk $(printf '%.3f' "$period") ns, host_clk $(echo "$period * 1.25" | bc -l | xargs printf '%.3f') ns" "$log" ||
  stop "the run did not use core_clk $period ns and host_clk 1.25 times that"

# Read the window from the run
figure() {
  local value
  value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name {value = $3} END {print value}' "$log")
  [[ -n $value ]] || stop "the run printed no FIGURE $1"
  echo "$value"
}
start_ns=$(figure virus_start_ns) || exit 1
end_ns=$(figure virus_end_ns) || exit 1
[[ $end_ns -gt $start_ns ]] || stop "empty virus window $start_ns to $end_ns ns"

# Keep the window only
echo "cutting $full to $start_ns .. $end_ns ns into $activity"
begin=$SECONDS
awk -v from_ns="$start_ns" -v to_ns="$end_ns" -f flow/scripts/virus_window.awk "$full" > "$activity" ||
  stop "could not cut the window out of $full"
echo "cut in $((SECONDS - begin)) s, $(du -h "$activity" | cut -f1)"
rm -f "$full"

# Report the window
echo "FIGURE virus_window_ns $((end_ns - start_ns))"
grep -E '^FIGURE virus_' "$log"
echo "VIRUS ACTIVITY PASS: $activity holds $start_ns to $end_ns ns of the workload run, total $((SECONDS - started)) s"
