#!/usr/bin/env bash
# ----------------------------------------------------------------------
# run.sh
# Build and check the replay protocol models
# ----------------------------------------------------------------------
set -euo pipefail

model_dir=$(cd "$(dirname "$0")" && pwd)
work_dir=${MODEL_BUILD_DIR:-$model_dir/../build/model}
time_limit=300
mkdir -p "$work_dir"

command -v rumur >/dev/null || { echo "FAIL rumur not installed (apt package rumur)"; exit 1; }
command -v cc >/dev/null || { echo "FAIL no C compiler"; exit 1; }

models=("$@")
if [ ${#models[@]} -eq 0 ]; then
  models=(messages pipeline)
fi

status=0
for name in "${models[@]}"; do
  source_file=$model_dir/$name.m
  log=$work_dir/$name.log

  rumur --threads 1 --output "$work_dir/$name.c" "$source_file"
  cc -O2 -mcx16 -pthread -o "$work_dir/$name" "$work_dir/$name.c"

  start=$(date +%s)
  set +e
  timeout "$time_limit" "$work_dir/$name" >"$log" 2>&1
  exit_code=$?
  set -e
  seconds=$(( $(date +%s) - start ))

  states=$(grep -E '^[[:space:]]+[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//; s/ in [0-9]*s\.$//')
  if [ "$exit_code" -eq 124 ]; then
    echo "FAIL $name timed out after $time_limit s"
    status=1
  elif [ "$exit_code" -ne 0 ] || ! grep -q 'No error found' "$log" || [ -z "$states" ]; then
    echo "FAIL $name (exit $exit_code), see $log"
    grep -E 'failed|Assertion|not hit|deadlock' "$log" | head -5 || true
    status=1
  else
    echo "PASS $name: $states in $seconds s"
  fi
done
exit $status
