#!/bin/bash
# ----------------------------------------------------------------------
# seed_sweep.sh
# Every bench run over a range of seeds
# ----------------------------------------------------------------------

# Usage: tests/seed_sweep.sh FIRST LAST [JOBS]
# DESIGN_JSON names the sources (make seed-sweep gives the patched copy
# under build/src). SWEEP_RUNS limits the runs (for example
# "test=collisions test=resets"). RTL_PATCH names a patch applied to a copy
# of the RTL first, to see the bench fail on a fault. REPORT names the
# report file.

set -u
cd "$(dirname "$0")/.."

first=${1:-}
last=${2:-}
jobs=${3:-2}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
work=build/seed_sweep
report=${REPORT:-build/reports/seed_sweep.txt}
models=$flow_home/platforms/asap7/verilog
run_limit=600

mkdir -p "$work/logs" "$(dirname "$report")"
rm -f "$report"

fail() {
  echo "FAIL  seed_sweep  $*"
  printf 'seed_sweep: FAIL\nreason: %s\n' "$*" > "$report"
  exit 1
}

[[ $first =~ ^[0-9]+$ && $last =~ ^[0-9]+$ && $first -le $last ]] || fail "seeds must be given as FIRST LAST, got '$first' '$last'"
[[ $jobs =~ ^[12]$ ]] || fail "at most 2 jobs, got '$jobs'"
for tool in verilator python3 timeout xargs; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done

# ----------------------------------------------------------------------
# Sources and runs from design.json
# ----------------------------------------------------------------------

design_json=${DESIGN_JSON:-design.json}
[ -r "$design_json" ] || fail "no $design_json"

python3 - "$work" "$design_json" << 'EOF' || fail "cannot read the bench of $design_json"
import json
import sys

work = sys.argv[1]
design = json.load(open(sys.argv[2]))
bench = design["bench"]
with open(work + "/sources.list", "w") as sources:
    sources.write("\n".join(design["files"] + bench["files"]) + "\n")
with open(work + "/top.txt", "w") as top:
    top.write(bench["top"] + "\n")
with open(work + "/runs.list", "w") as runs:
    for plusargs in bench["plusargs"]:
        runs.write(plusargs + "\n")
period = design["clocks"][0]["period_ns"]
with open(work + "/period.txt", "w") as period_file:
    period_file.write("%g\n" % period)
EOF

mapfile -t sources < "$work/sources.list"
for file in "${sources[@]}"; do
  [ -r "$file" ] || fail "no source file $file"
done

rm -rf "$work/rtl"
rtl_dir=$(dirname "${sources[0]}")
tb_dir=$(dirname "${sources[-1]}")
if [ -n "${RTL_PATCH:-}" ]; then
  [ -r "$RTL_PATCH" ] || fail "no patch $RTL_PATCH"
  cp -r "$rtl_dir" "$work/rtl"
  patch -s -p1 -d "$work" < "$RTL_PATCH" || fail "patch $RTL_PATCH does not apply to $rtl_dir"
  sources=("${sources[@]/#$rtl_dir\//$work/rtl/}")
  rtl_dir=$work/rtl
fi
top=$(cat "$work/top.txt")
period=$(cat "$work/period.txt")

mapfile -t runs < "$work/runs.list"
if [ -n "${SWEEP_RUNS:-}" ]; then
  read -r -a wanted <<< "$SWEEP_RUNS"
  for run in "${wanted[@]}"; do
    printf '%s\n' "${runs[@]}" | grep -qx -- "+$run" || fail "no bench run +$run in $design_json"
  done
  runs=("${wanted[@]/#/+}")
fi
[ ${#runs[@]} -gt 0 ] || fail "$design_json lists no bench runs"

# ----------------------------------------------------------------------
# Models and build
# ----------------------------------------------------------------------

source scripts/cell_models.sh
write_sram_model "$models" "$work/fakeram_256x64.v" \
  || fail "cannot prepare the SRAM model from $models/fakeram_256x64.v"

# The kit's clock gate is written with a UDP, which Verilator does not
# take, so a latch of the same function stands in.
cat > "$work/clock_gate_cell.sv" << 'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic CLK, input logic ENA, input logic SE);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
EOF

stale=1
if [ -x "$work/obj/bench" ] && [ -z "${RTL_PATCH:-}" ] && [ ! -e "$work/obj/patched" ] \
   && [ "$(cat "$work/obj/design" 2>/dev/null)" = "$design_json" ]; then
  stale=$(find "${sources[@]}" scripts/cell_models.sh "$0" -newer "$work/obj/bench" | wc -l)
fi
if [ "$stale" -gt 0 ]; then
  echo "seed_sweep: building the bench"
  rm -rf "$work/obj"
  timeout 1800 verilator --binary --timing --assert --timescale 1ns/1ps -j 2 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --x-initial unique --x-assign unique --Mdir "$work/obj" --top-module "$top" -o bench \
    -I"$tb_dir" -I"$rtl_dir" "$work/fakeram_256x64.v" "$work/clock_gate_cell.sv" "${sources[@]}" \
    > "$work/build.log" 2>&1 || fail "the bench did not build (log $work/build.log)"
  [ -z "${RTL_PATCH:-}" ] || echo "$RTL_PATCH" > "$work/obj/patched"
  echo "$design_json" > "$work/obj/design"
fi
[ -x "$work/obj/bench" ] || fail "no bench binary in $work/obj"

# ----------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------

# One line a run and seed: plusargs, seed, log
rm -f "$work"/logs/*.log "$work/jobs.list"
for run in "${runs[@]}"; do
  for seed in $(seq "$first" "$last"); do
    name=$(echo "${run#+}" | tr ' +=' '_,-')
    echo "$run|$seed|$work/logs/$name.seed$seed.log" >> "$work/jobs.list"
  done
done

export work run_limit period
run_one() {
  IFS='|' read -r plusargs seed log <<< "$1"
  read -r -a arguments <<< "$plusargs"
  timeout $run_limit "$work/obj/bench" +verilator+seed+1 "${arguments[@]}" +seed=$seed +period_ns=$period \
    > "$log" 2>&1
  echo "EXIT $?" >> "$log"
}
export -f run_one

echo "seed_sweep: ${#runs[@]} runs x $((last - first + 1)) seeds on $jobs jobs"
start=$(date +%s)
tr '\n' '\0' < "$work/jobs.list" | xargs -0 -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}
seconds=$(( $(date +%s) - start ))

# ----------------------------------------------------------------------
# Verdicts
# ----------------------------------------------------------------------

# A run passes as the sign-off's bench check judges it: exit 0, last line
# BENCH PASS, and no BENCH FAIL, error or failed assertion.
verdict() {
  local log=$1
  local code
  code=$(tail -1 "$log" | sed -n 's/^EXIT //p')
  [ -n "$code" ] || { echo "no exit status"; return; }
  [ "$code" = 124 ] && { echo "time-out after $run_limit s"; return; }
  local first_fail
  first_fail=$(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed|\$error' "$log")
  if [ -n "$first_fail" ]; then
    echo "${first_fail:0:240}"
    return
  fi
  [ "$code" = 0 ] || { echo "exit status $code"; return; }
  # Verilator's closing report lines start with "- "
  [ "$(grep -v -e '^- ' -e '^EXIT ' "$log" | tail -1)" = "BENCH PASS" ] || { echo "last line is not BENCH PASS"; return; }
  echo PASS
}

failures=0
lines=()
lines+=("$(printf '%-24s %5s  %-6s  %s' run seed result detail)")
while IFS='|' read -r plusargs seed log; do
  result=$(verdict "$log")
  if [ "$result" = PASS ]; then
    lines+=("$(printf '%-24s %5s  %s' "${plusargs#+}" "$seed" pass)")
  else
    failures=$((failures + 1))
    lines+=("$(printf '%-24s %5s  %-6s  %s (%s)' "${plusargs#+}" "$seed" FAIL "$result" "$log")")
  fi
done < "$work/jobs.list"

total=$(wc -l < "$work/jobs.list")
outcome=PASS
[ $failures -eq 0 ] || outcome=FAIL
{
  echo "seed_sweep: $outcome"
  echo "bench: $top, RTL of $design_json${RTL_PATCH:+ with $RTL_PATCH}, Verilator with assertions, +verilator+seed+1"
  echo "seeds: $first to $last, ${#runs[@]} runs, $jobs jobs, $seconds s"
  echo
  printf '%s\n' "${lines[@]}"
} > "$report"
cat "$report"
echo "$outcome  seed_sweep  $failures of $total runs failed, seeds $first to $last ($report)"
[ $failures -eq 0 ]
