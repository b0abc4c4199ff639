#!/bin/bash
# ----------------------------------------------------------------------
# restart_case.sh
# Restart case of the bench at 1.0 ns, RTL and netlist
# ----------------------------------------------------------------------

# Usage: scripts/restart_case.sh netlist.v [RTL patch]
# DESIGN_JSON names the RTL and bench (build/s17/src/design.json by
# default), REPORT the report file. A patch applies to a copy of the RTL.
#
# The restart run sends its first NAK 4,080 ns after the core reset ends.
# Only at 1.0 ns does it arrive as the 4,096-cycle quiet period ends, with
# the restart frame built but not yet sent, so a faster grade also runs
# the case at 1.0 ns, where its function is the same cycle for cycle.

set -u
cd "$(dirname "$0")/.."

netlist=${1:-}
patch=${2:-}
design_json=${DESIGN_JSON:-build/s17/src/design.json}
period=1.0
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog
library=$flow_home/platforms/asap7/lib/NLDM
work=build/s17/restart_case
report=${REPORT:-build/s17/reports/restart_case.txt}

mkdir -p "$work" "$(dirname "$report")"
rm -f "$report"

fail() {
  echo "FAIL  restart_case  $*"
  printf 'restart_case: FAIL\nreason: %s\n' "$*" > "$report"
  exit 1
}

for tool in verilator yosys python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -n "$netlist" ] || fail "no netlist given"
[ -r "$netlist" ] || fail "no netlist $netlist"
for file in "$design_json" tests/clock_gate_cells.sv scripts/cell_models.sh; do
  [ -r "$file" ] || fail "no $file"
done

# ----------------------------------------------------------------------
# Sources and cell models
# ----------------------------------------------------------------------

mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
  || fail "cannot read the file list of $design_json"
mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json") \
  || fail "cannot read the bench files of $design_json"
[ ${#rtl_files[@]} -gt 0 ] && [ ${#bench_files[@]} -gt 0 ] || fail "no RTL or bench files in $design_json"
for file in "${rtl_files[@]}" "${bench_files[@]}"; do
  [ -r "$file" ] || fail "no source $file"
done
package=""
for file in "${rtl_files[@]}"; do
  [[ $file == */argyle_pkg.sv ]] && package=$file
done
[ -n "$package" ] || fail "no argyle_pkg.sv in $design_json"

if [ -n "$patch" ]; then
  [ -r "$patch" ] || fail "no patch $patch"
  rm -rf "$work/patched"
  mkdir -p "$work/patched/rtl"
  cp "${rtl_files[@]}" "$work/patched/rtl/" || fail "cannot copy the RTL of $design_json"
  patch -s -p1 -d "$work/patched" < "$patch" || fail "patch $patch does not apply to the RTL"
  for i in "${!rtl_files[@]}"; do
    rtl_files[$i]=$work/patched/rtl/${rtl_files[$i]##*/}
  done
fi

source scripts/cell_models.sh
write_sram_model "$models" "$work/fakeram_256x64.v" \
  || fail "cannot prepare the SRAM model from $models/fakeram_256x64.v"

# Cell functions from the slow Liberty of each Vt, as in the NAK latency
# report; tests/clock_gate_cells.sv stands in for the clock gate.
liberty_commands=""
mkdir -p "$work/liberty"
for vt in RVT LVT SLVT; do
  for pattern in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                 OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                 SEQ_${vt}_SS_nldm_220123.lib; do
    [ -r "$library/asap7sc7p5t_$pattern" ] || fail "no Liberty $library/asap7sc7p5t_$pattern"
    plain=$work/liberty/${pattern%.gz}
    zcat -f "$library/asap7sc7p5t_$pattern" > "$plain" || fail "cannot read $library/asap7sc7p5t_$pattern"
    liberty_commands+="read_liberty -ignore_miss_func $plain; "
  done
done
timeout 600 yosys -q -p "$liberty_commands write_verilog -noattr $work/cells.v" > "$work/cells.log" 2>&1 \
  || fail "Yosys cannot write cell models from Liberty (log $work/cells.log)"
grep -q '^module SDFHx1_ASAP7_75t_R' "$work/cells.v" || fail "no scan flop model in $work/cells.v"

# ----------------------------------------------------------------------
# Builds and runs
# ----------------------------------------------------------------------

verilate() {
  local name=$1
  shift
  rm -rf "$work/$name/obj"
  mkdir -p "$work/$name"
  timeout 1800 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    --cc --main --exe --build -j 2 --Mdir "$work/$name/obj" --top-module argyle_ser_tb -o bench \
    "$@" > "$work/$name/build.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "the $name build timed out after 1800 s (log $work/$name/build.log)"
  [ $status -ne 0 ] && fail "Verilator cannot build the $name bench (exit $status): $(grep -m1 '%Error' "$work/$name/build.log")"
  [ -x "$work/$name/obj/bench" ] || fail "no $name bench built (log $work/$name/build.log)"
}

# A run passes on BENCH PASS as its last line before the simulator's
# own, at the period asked for
run() {
  local name=$1
  local log=$work/$name.log
  rm -f "$log"
  timeout 600 "$work/$name/obj/bench" +test=restart +period_ns=$period > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "the $name run timed out after 600 s (log $log)"
  [ $status -ne 0 ] && fail "the $name run ended with status $status (log $log)"
  grep -q -m1 "^NOTE [0-9.]* ns: test restart, seed [0-9]*, core period $(printf '%.3f' $period) ns," "$log" \
    || fail "the $name run did not run the restart test at $period ns (log $log)"
  grep -q -E '^BENCH FAIL|%Error|Assertion failed' "$log" \
    && fail "the $name run failed: $(grep -m1 -E '^BENCH FAIL|%Error|Assertion failed' "$log")"
  local last
  last=$(grep -v -E '^- (\S+:[0-9]+: Verilog \$finish|S i m u l a t i o n   R e p o r t|Verilator: )' "$log" \
         | grep -v '^$' | tail -1)
  [ "$last" = "BENCH PASS" ] || fail "the $name run ends '$last', not BENCH PASS (log $log)"
}

verilate rtl "$work/fakeram_256x64.v" tests/clock_gate_cells.sv "${rtl_files[@]}" "${bench_files[@]}"
verilate netlist "$work/fakeram_256x64.v" tests/clock_gate_cells.sv "$work/cells.v" "$netlist" \
  "$package" "${bench_files[@]}"

run rtl
run netlist

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

{
  echo "restart_case: PASS"
  echo "rtl: RTL and bench of $design_json"
  [ -n "$patch" ] && echo "rtl patch: $patch"
  echo "netlist: $netlist ($(date -r "$netlist" '+%F %T')), zero-delay cell models from the kit's slow Liberty"
  echo "simulator: $(verilator --version); logs $work"
  echo "run: +test=restart +period_ns=$period"
  echo
  for name in rtl netlist; do
    echo "$name:"
    grep -E '^NOTE [0-9.]+ ns: (test restart|core reset)' "$work/$name.log" | sed 's/^/  /'
    echo "  BENCH PASS"
  done
} > "$report"
cat "$report"
echo "PASS  restart_case  restart run at $period ns passes on the RTL and on $netlist"
