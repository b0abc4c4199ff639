#!/bin/bash
# ----------------------------------------------------------------------
# xstate_check.sh
# Four-state Icarus run: no unknown output after reset
# ----------------------------------------------------------------------

# Usage: scripts/xstate_check.sh rtl|netlist [bench patch]
# The netlist is build/flow/synth.v unless NETLIST names another, and the
# RTL and core_clk's period those of design.json unless DESIGN_JSON names
# another; REPORT names the report file.

set -u
cd "$(dirname "$0")/.."

source_kind=${1:-rtl}
patch=${2:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
netlist=${NETLIST:-build/flow/synth.v}
design_json=${DESIGN_JSON:-design.json}
work=build/xstate
report=${REPORT:-build/reports/xstate.txt}
models=$flow_home/platforms/asap7/verilog

mkdir -p "$work" "$(dirname "$report")"
rm -f "$report"

fail() {
  echo "FAIL  xstate  $*"
  {
    echo "xstate: FAIL"
    echo "source: $source_kind"
    echo "reason: $*"
  } >> "$report"
  exit 1
}

for tool in iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -r tests/xstate_tb.sv ] || fail "no bench tests/xstate_tb.sv"

# ----------------------------------------------------------------------
# Core clock period
# ----------------------------------------------------------------------

# RTL and netlist alike run at the period of the design given
[ -r "$design_json" ] || fail "no $design_json"
core_period=$(python3 - "$design_json" << 'EOF'
import json
import sys

clocks = [clock for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "core_clk"]
period = clocks[0]["period_ns"]
if len(clocks) != 1 or isinstance(period, bool) or not isinstance(period, (int, float)) or not period > 0:
    raise ValueError(period)
print("%.3f" % period)
EOF
) || fail "cannot read core_clk's period_ns from $design_json"

# ----------------------------------------------------------------------
# Bench, optionally patched
# ----------------------------------------------------------------------

bench=$work/xstate_tb.sv
cp tests/xstate_tb.sv "$bench"
if [ -n "$patch" ]; then
  [ -r "$patch" ] || fail "no patch $patch"
  patch -s -p1 -d "$work" < "$patch" || fail "patch $patch does not apply to the bench"
fi

# ----------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------

source scripts/cell_models.sh
write_sram_model "$models" "$work/fakeram_256x64.v" \
  || fail "cannot prepare the SRAM model from $models/fakeram_256x64.v"

sources=()
case $source_kind in
  rtl)
    mapfile -t sources < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
      || fail "cannot read the file list of $design_json"
    for file in "${sources[@]}"; do
      [ -r "$file" ] || fail "no RTL file $file"
    done
    # The clock gate is the kit cell itself
    sources+=("$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
    description="RTL of $design_json"
    ;;
  netlist)
    [ -r "$netlist" ] || fail "no netlist $netlist"
    write_cell_models "$models" "$work/cells.v" \
      || fail "cannot prepare cell models from $models/stdcell"
    sources=("$netlist" "$work/cells.v")
    description="netlist $netlist ($(date -r "$netlist" '+%F %T'))"
    ;;
  *)
    fail "unknown source '$source_kind' (rtl or netlist)"
    ;;
esac

# ----------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------

timeout 600 iverilog -g2012 -gsupported-assertions -o "$work/xstate.vvp" -s xstate_tb \
  "$bench" "${sources[@]}" "$work/fakeram_256x64.v" > "$work/compile.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "iverilog timed out after 600 s (log $work/compile.log)"
if [ $status -ne 0 ]; then
  first=$(grep -m1 -E 'error|assert|sorry: packed' "$work/compile.log")
  {
    echo "compile errors (iverilog $(iverilog -V 2>&1 | head -1 | cut -d' ' -f4)):"
    grep -E 'error|assert|sorry: packed|Aborted' "$work/compile.log" | head -20 | sed 's/^/  /'
  } >> "$report"
  fail "Icarus cannot compile the $source_kind (exit $status): ${first:-see $work/compile.log}"
fi

timeout 900 vvp -n "$work/xstate.vvp" +period_ns=$core_period > "$work/run.log" 2>&1
status=$?
[ $status -eq 124 ] && fail "simulation timed out after 900 s (log $work/run.log)"
[ $status -ne 0 ] && fail "simulation exit status $status (log $work/run.log)"

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

declare -A unknown
cycles=""
period=""
release=""
done_line=""
unknown_first=()
while IFS= read -r line; do
  case $line in
    "PERIOD core_clk "*)
      read -r _ _ period _ <<< "$line" ;;
    "RELEASE "*)
      release=${line#RELEASE } ;;
    "UNKNOWN "*)
      unknown_first+=("${line#UNKNOWN }") ;;
    "RESULT dac_code_last "*)
      ;;
    "warning: ce_in=1"*)
      fail "unknown SRAM control in $work/run.log: $line" ;;
    "RESULT "*)
      read -r _ port _ count _ total <<< "$line"
      [[ $count =~ ^[0-9]+$ && $total =~ ^[0-9]+$ ]] || fail "unparsed line in $work/run.log: $line"
      unknown[$port]=$count
      cycles=$total ;;
    "XSTATE DONE "*)
      done_line=$line ;;
    *'$finish called'*|"VCD info"*)
      ;;
    *)
      fail "unparsed line in $work/run.log: $line" ;;
  esac
done < "$work/run.log"

[ "$period" = "$core_period" ] || fail "the bench ran core_clk at '$period' ns, $design_json gives $core_period ns (log $work/run.log)"
[ -n "$done_line" ] || fail "the bench did not finish (log $work/run.log)"
for port in dac_code stream_out scan_out; do
  [ -n "${unknown[$port]:-}" ] || fail "no result for $port in $work/run.log"
done

verdict=PASS
for port in dac_code stream_out scan_out; do
  [ "${unknown[$port]}" -eq 0 ] || verdict=FAIL
done

{
  echo "xstate: $verdict"
  echo "source: $source_kind, $description"
  echo "simulator: $(iverilog -V 2>&1 | head -1), four-state"
  echo "models: kit fakeram_256x64 with whole-word writes; netlist runs use the kit cell models with 50 ps flop outputs"
  [ -n "$patch" ] && echo "bench patch: $patch"
  echo "resets released by $release, then $cycles core_clk cycles of $core_period ns checked"
  echo
  echo "Control outputs are every output port: none has a valid qualifier, so"
  echo "each bit reaches the neighbour in every cycle."
  echo
  printf '%-12s %-44s %s\n' port role "unknown cycles"
  printf '%-12s %-44s %s\n' dac_code "DAC codes to the TX PHY (control)" "${unknown[dac_code]}"
  printf '%-12s %-44s %s\n' stream_out "pass-through to the far block (control)" "${unknown[stream_out]}"
  printf '%-12s %-44s %s\n' scan_out "scan chain outputs to the tester (control)" "${unknown[scan_out]}"
  for text in "${unknown_first[@]}"; do
    echo "first unknown: $text"
  done
} >> "$report"

cat "$report"
if [ $verdict = PASS ]; then
  echo "PASS  xstate  no unknown output in $cycles core cycles after reset ($source_kind)"
  exit 0
fi
echo "FAIL  xstate  unknown outputs after reset: dac_code ${unknown[dac_code]}, stream_out ${unknown[stream_out]}, scan_out ${unknown[scan_out]} cycles ($source_kind)"
exit 1
