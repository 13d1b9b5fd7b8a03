#!/usr/bin/env bash
# Protocol model checks
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
folder=$root/build/model
threads=2
limit_seconds=300
mode=normal
if [[ ${1:-} == --broken ]]; then
  mode=broken
  shift
  # One thread keeps the search breadth-first, so each counterexample is a shortest one
  threads=1
fi
selected=("$@")
mkdir -p "$folder"
passed=0
failed=0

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

# Runs: name, model, constants to override
if [[ $mode == normal ]]; then
  runs=(
    "messages_traffic ran_messages.m SCENARIO=0 SPLIT=1"
    "messages_traffic_shared_mid ran_messages.m SCENARIO=0 SPLIT=0 CREDIT_WRITES=1"
    "messages_configuration ran_messages.m SCENARIO=1 LEAF_DEPTH=2"
    "messages_resets ran_messages.m SCENARIO=2 REQUESTS=3"
    "messages_bist ran_messages.m SCENARIO=3"
    "wcb_pipeline ran_wcb_pipeline.m"
  )
else
  runs=(
    "broken_credit_write ran_messages.m SCENARIO=0 REQUESTS=3 VARIANT=1"
    "broken_hub_leaves_reset_early ran_messages.m SCENARIO=2 REQUESTS=3 VARIANT=2"
    "broken_core_takes_after_host_reset ran_messages.m SCENARIO=2 REQUESTS=3 VARIANT=3"
    "broken_hub_credit_reset_to_depth ran_messages.m SCENARIO=2 REQUESTS=3 VARIANT=4"
    "broken_leaves_leave_reset_early ran_messages.m SCENARIO=2 REQUESTS=3 VARIANT=5"
    "broken_read_eviction_not_compared ran_wcb_pipeline.m REQUESTS=4 VARIANT=1"
    "broken_idle_eviction_not_compared ran_wcb_pipeline.m REQUESTS=4 VARIANT=2"
    "broken_no_index_compare ran_wcb_pipeline.m REQUESTS=4 VARIANT=3"
  )
fi
if [[ ${#selected[@]} -gt 0 ]]; then
  chosen=()
  for run in "${runs[@]}"; do
    [[ " ${selected[*]} " == *" ${run%% *} "* ]] && chosen+=("$run")
  done
  runs=("${chosen[@]}")
fi
if [[ ${#runs[@]} -eq 0 ]]; then
  echo "no run matches ${selected[*]}"
  echo "0 passed, 1 failed"
  exit 1
fi

for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "$tool is not installed"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

# Generate and compile one verifier; the message model reports a deadlock where nothing can change,
# while the cycle model always steps and checks liveness instead
build() {
  local name=$1 model=$2
  shift 2
  local source=$folder/$name.m
  rm -f "$folder/$name" "$folder/$name.log"
  cp "models/$model" "$source"
  local setting constant
  for setting in "$@"; do
    constant=${setting%%=*}
    if ! grep -q "^  $constant : .*;" "$source"; then
      echo "$model has no constant $constant" > "$folder/$name.build.log"
      return 1
    fi
    sed -i "s/^  $constant : .*;/  $constant : ${setting#*=};/" "$source"
  done
  local deadlock=stuttering
  [[ $model == ran_wcb_pipeline.m ]] && deadlock=off
  rumur --threads "$threads" --deadlock-detection "$deadlock" --output "$source.c" "$source" \
    > "$folder/$name.build.log" 2>&1 &&
    gcc -std=gnu11 -O2 -mcx16 -o "$folder/$name" "$source.c" -lpthread >> "$folder/$name.build.log" 2>&1
}

# Compile two verifiers at a time
started=$SECONDS
echo "generating and compiling ${#runs[@]} verifiers in $folder"
jobs_running=0
for run in "${runs[@]}"; do
  read -r -a words <<< "$run"
  build "${words[@]}" &
  jobs_running=$((jobs_running + 1))
  if [[ $jobs_running -ge 2 ]]; then
    wait -n
    jobs_running=$((jobs_running - 1))
  fi
done
wait
echo "compiled in $((SECONDS - started)) s"

# Run each verifier
for run in "${runs[@]}"; do
  read -r -a words <<< "$run"
  name=${words[0]}
  echo "checking $name (${words[1]}${words[2]:+ with ${words[*]:2}})"
  if [[ ! -x $folder/$name ]]; then
    tail -20 "$folder/$name.build.log"
    result 1 "$name: the verifier could not be built"
    continue
  fi
  start=$SECONDS
  timeout "$limit_seconds" "$folder/$name" > "$folder/$name.log" 2>&1
  status=$?
  seconds=$((SECONDS - start))
  states=$(sed -n 's/^\t*\([0-9]*\) states, .* rules fired.*/\1/p' "$folder/$name.log" | tail -1)
  if [[ $status -eq 124 ]]; then
    result 1 "$name: no verdict within $limit_seconds s"
    continue
  fi
  if [[ $status -eq 0 ]] && grep -q "No error found" "$folder/$name.log"; then
    result 0 "$name: no error in ${states:-?} states, $seconds s"
    continue
  fi

  # Show what failed and the rules that led there
  echo "  counterexample in $folder/$name.log:"
  grep -E "^\s*(Assertion failed|invariant .* failed|deadlock|liveness property .* violated|.*read of undefined|.*overflow)" \
    "$folder/$name.log" | head -2 | sed -e "s|$folder/||" -e 's/^\s*/    /'
  grep -E '^(Rule|Startstate) ' "$folder/$name.log" | sed -e 's/ fired\.$//' -e 's/^/    /'
  result 1 "$name: counterexample after ${states:-?} states, $seconds s"
done

echo "total $((SECONDS - started)) s"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
