#!/bin/bash
# ----------------------------------------------------------------------
# nak_latency_report.sh
# Acknowledgment latency by stage, RTL and final netlist
# ----------------------------------------------------------------------

# Usage: scripts/nak_latency_report.sh [netlist.v]
# The netlist defaults to the flow's final one. SEEDS lists the bench
# seeds; LOGS names a folder of earlier run transcripts (rtl.seedN.log
# and netlist.seedN.log, or .txt) to report on without simulating.
# DESIGN_JSON names the RTL, the bench and core_clk's period (design.json
# by default), REPORT the report file.

set -u
cd "$(dirname "$0")/.."

netlist=${1:-build/flow/results/asap7/argyle_ser/base/6_final.v}
design_json=${DESIGN_JSON:-design.json}
seeds=${SEEDS:-1 2 3 4 5 6 7 8}
logs=${LOGS:-}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog
library=$flow_home/platforms/asap7/lib/NLDM
work=build/nak_latency
report=${REPORT:-build/reports/nak_latency.txt}

mkdir -p "$work" "$(dirname "$report")"
rm -f "$report"

fail() {
  echo "FAIL  nak_latency  $*"
  printf 'nak_latency: FAIL\nreason: %s\n' "$*" > "$report"
  exit 1
}

command -v python3 > /dev/null || fail "no python3 on PATH"

# ----------------------------------------------------------------------
# Core clock period
# ----------------------------------------------------------------------

# The bench runs, and the budget is judged, at the period of the design
# given; the bench's own default of 1 ns never stands in for it.
[ -r "$design_json" ] || fail "no $design_json"
core_period=$(python3 - "$design_json" << 'EOF'
import json
import sys

clocks = [clock for clock in json.load(open(sys.argv[1]))["clocks"] if clock["port"] == "core_clk"]
period = clocks[0]["period_ns"]
if len(clocks) != 1 or isinstance(period, bool) or not isinstance(period, (int, float)) or not period > 0:
    raise ValueError(period)
print(float(period))
EOF
) || fail "cannot read core_clk's period_ns from $design_json"

# ----------------------------------------------------------------------
# Simulations
# ----------------------------------------------------------------------

# Both runs use the bench as it stands, with tests/nak_latency_probe.sv
# bound into it, and Verilator's two-state zero-delay evaluation, as the
# sign-off's gatesim group runs netlists.
verilate() {
  local name=$1
  shift
  rm -rf "$work/$name/obj"
  mkdir -p "$work/$name"
  timeout 1800 verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique --output-split-cfuncs 1000 \
    --cc --main --exe --build -j 2 --Mdir "$work/$name/obj" --top-module argyle_ser_tb -o bench \
    -Irtl -Itb "$@" > "$work/$name/build.log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "the $name build timed out after 1800 s (log $work/$name/build.log)"
  [ $status -ne 0 ] && fail "Verilator cannot build the $name bench (exit $status): $(grep -m1 '%Error' "$work/$name/build.log")"
  [ -x "$work/$name/obj/bench" ] || fail "no $name bench built (log $work/$name/build.log)"
}

simulate() {
  local name=$1
  local seed=$2
  local log=$work/$name.seed$seed.log
  timeout 600 "$work/$name/obj/bench" +test=workload +period_ns=$core_period +seed=$seed > "$log" 2>&1
  local status=$?
  [ $status -eq 124 ] && fail "the $name run with seed $seed timed out after 600 s (log $log)"
  [ $status -ne 0 ] && fail "the $name run with seed $seed ended with status $status (log $log)"
}

if [ -z "$logs" ]; then
  for tool in verilator yosys timeout; do
    command -v $tool > /dev/null || fail "no $tool on PATH"
  done
  for file in tests/nak_latency_probe.sv tests/clock_gate_cells.sv scripts/cell_models.sh; do
    [ -r "$file" ] || fail "no $file"
  done
  [ -r "$netlist" ] || fail "no netlist $netlist"
  [ -n "$seeds" ] || fail "no seeds in SEEDS"
  rm -f "$work"/rtl.seed*.log "$work"/netlist.seed*.log

  source scripts/cell_models.sh
  write_sram_model "$models" "$work/fakeram_256x64.v" \
    || fail "cannot prepare the SRAM model from $models/fakeram_256x64.v"

  mapfile -t rtl_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json") \
    || fail "cannot read the file list of $design_json"
  mapfile -t bench_files < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design_json") \
    || fail "cannot read the bench files of $design_json"
  for file in "${rtl_files[@]}" "${bench_files[@]}"; do
    [ -r "$file" ] || fail "no source $file"
  done
  package=""
  for file in "${rtl_files[@]}"; do
    [[ $file == */argyle_pkg.sv ]] && package=$file
  done
  [ -n "$package" ] || fail "no argyle_pkg.sv in $design_json"

  # Cell functions come from the slow Liberty of each Vt; the clock gate
  # has a state table, which tests/clock_gate_cells.sv stands in for.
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

  verilate rtl "$work/fakeram_256x64.v" tests/clock_gate_cells.sv "${rtl_files[@]}" "${bench_files[@]}" \
    tests/nak_latency_probe.sv
  verilate netlist -DNETLIST "$work/fakeram_256x64.v" tests/clock_gate_cells.sv "$work/cells.v" "$netlist" \
    "$package" "${bench_files[@]}" tests/nak_latency_probe.sv

  for seed in $seeds; do
    simulate rtl $seed
    simulate netlist $seed
  done
  logs=$work
  rtl_text="RTL and bench of $design_json"
  netlist_text="$netlist ($(date -r "$netlist" '+%F %T')), zero-delay cell models from the kit's slow Liberty"
  simulator_text="$(verilator --version), probe tests/nak_latency_probe.sv"
else
  [ -d "$logs" ] || fail "no log folder $logs"
  rtl_text="transcripts in $logs"
  netlist_text="transcripts in $logs"
  simulator_text="as in the transcripts"
fi

# ----------------------------------------------------------------------
# Stages and figures
# ----------------------------------------------------------------------

python3 - "$logs" "$report" "$rtl_text" "$netlist_text" "$simulator_text" "$core_period" "$design_json" << 'EOF'
import decimal
import glob
import os
import re
import sys

logs, report_path, rtl_text, netlist_text, simulator_text, given_period, design_json = sys.argv[1:8]
bc_period = 12.8
budget = 3 * bc_period + 20 * float(given_period)

# The bench's clock takes each half period to the nearest ps, so at
# 0.941 ns it runs at 0.942 ns; the runs are measured at that period and
# judged against the budget at the given one.
half_ps = (decimal.Decimal(given_period) * 500).quantize(1, rounding=decimal.ROUND_HALF_UP)
core_period = float(half_ps) / 500
given_period = float(given_period)
points = ["launch", "byte", "entry", "write", "sync", "decode", "check", "apply", "read", "bank",
          "word", "coded", "symbols"]

# Stage, module, clock and the points that bound it. The read
# stage is counted without the wait for the frame boundary.
stages = [
    ("Byte register", "bc_rx", "bc_clk", "launch", "byte"),
    ("Parser and CRC-8 into the entry register", "bc_rx", "bc_clk", "byte", "entry"),
    ("Buffer write and Gray pointer", "bc_fifo", "bc_clk", "entry", "write"),
    ("Pointer synchronizer, head read from storage", "bc_fifo", "core_clk", "write", "sync"),
    ("NAK decode, window check, apply and offer", "link_ctrl", "core_clk", "sync", "apply"),
    ("Frame taken at the boundary, SRAM read", "tx_scheduler", "core_clk", "apply", "read"),
    ("Bank multiplexer register", "replay_buffer", "core_clk", "read", "bank"),
    ("Transport and scheduler word registers", "replay_buffer, tx_scheduler", "core_clk", "bank", "word"),
    ("RS encoder", "rs_encoder", "core_clk", "word", "coded"),
    ("Mapper and precoder", "pam4_mapper", "core_clk", "coded", "symbols"),
    ("FIR, three stages, and DAC output register", "tx_fir", "core_clk", "symbols", "dac"),
]


def stop(message):
    with open(report_path, "w") as report:
        report.write("nak_latency: FAIL\nreason: %s\n" % message)
    print("FAIL  nak_latency  %s" % message)
    sys.exit(1)


nak_line = re.compile(r"PROBE NAK seq (\d+)((?: [a-z]+ -?[0-9.]+)*) (done|dropped at [a-z]+|open at [a-z]+)$")
sample_line = re.compile(r"PROBE SAMPLE launch ([0-9.]+) latency ([0-9.]+)$")
reference_line = re.compile(r"PROBE reference [01]+ at [0-9.]+ ns$")
setting_line = re.compile(r"NOTE [0-9.]+ ns: test workload, seed (\d+), core period ([0-9.]+) ns,")
figure_line = re.compile(r"FIGURE nak_latency_ns ([0-9.]+)$")
footer_line = re.compile(r"- (\S+:\d+: Verilog \$finish|S i m u l a t i o n   R e p o r t.*|Verilator: .*)$")


def read_run(path):
    records = {}
    samples = []
    setting = None
    figure = None
    passed = False
    for number, line in enumerate(open(path), 1):
        line = line.rstrip("\n")
        where = "%s line %d" % (path, number)
        if line.startswith("PROBE NAK"):
            match = nak_line.match(line)
            if not match:
                stop("unparsed line in %s: %s" % (where, line))
            fields = match.group(2).split()
            times = dict((fields[i], float(fields[i + 1])) for i in range(0, len(fields), 2))
            if list(times) != points[:len(times)]:
                stop("stages out of order in %s: %s" % (where, line))
            if match.group(3) == "done":
                records[round(times["launch"], 3)] = times
        elif line.startswith("PROBE SAMPLE"):
            match = sample_line.match(line)
            if not match:
                stop("unparsed line in %s: %s" % (where, line))
            samples.append((float(match.group(1)), float(match.group(2))))
        elif line.startswith("PROBE"):
            if not reference_line.match(line):
                stop("probe fault in %s: %s" % (where, line))
        elif line.startswith("NOTE"):
            match = setting_line.match(line)
            if match:
                setting = (int(match.group(1)), float(match.group(2)))
            elif "test workload, seed" in line:
                stop("unparsed line in %s: %s" % (where, line))
        elif line.startswith("FIGURE"):
            match = figure_line.match(line)
            if match:
                figure = float(match.group(1))
            elif line.startswith("FIGURE nak_latency_ns"):
                stop("unparsed line in %s: %s" % (where, line))
        elif line == "BENCH PASS":
            passed = True
        elif line.startswith("BENCH FAIL"):
            stop("the bench failed in %s: %s" % (path, line))
        elif line == "" or footer_line.match(line):
            pass
        else:
            stop("unparsed line in %s: %s" % (where, line))
    if not passed:
        stop("no BENCH PASS in %s" % path)
    if setting is None:
        stop("no test settings line in %s" % path)
    if abs(setting[1] - given_period) > 1e-6:
        stop("%s ran at a core period of %.3f ns, %s gives %.3f ns" % (path, setting[1], design_json, given_period))
    if not samples:
        stop("no NAK latency sample in %s" % path)
    if figure is None:
        stop("no nak_latency_ns figure in %s" % path)
    if abs(figure - min(latency for launch, latency in samples)) > 0.05:
        stop("%s: the bench's figure %.1f ns is not its smallest sample" % (path, figure))

    # Every sample of the bench has its NAK's stage times
    rows = []
    for launch, latency in samples:
        times = records.get(round(launch, 3))
        if times is None:
            stop("%s: no stage times for the NAK launched at %.3f ns (%.1f ns sample)" % (path, launch, latency))
        times = dict(times)
        times["dac"] = launch + latency
        order = points + ["dac"]
        for earlier, later in zip(order, order[1:]):
            if times[later] <= times[earlier]:
                stop("%s: NAK launched at %.3f ns has %s at %.3f ns, not after %s at %.3f ns" %
                     (path, launch, later, times[later], earlier, times[earlier]))
        wait = (times["read"] - times["apply"]) / core_period - 1
        if abs(wait - round(wait)) > 0.01:
            stop("%s: NAK launched at %.3f ns waits %.3f core cycles for a boundary" % (path, launch, wait))
        wait = int(round(wait))
        rows.append({"launch": launch, "latency": latency, "wait": wait, "times": times,
                     "boundary": latency - wait * core_period})
    return setting[0], figure, rows


runs = {}
for kind in ("rtl", "netlist"):
    paths = glob.glob(os.path.join(logs, kind + ".seed*.log")) + glob.glob(os.path.join(logs, kind + ".seed*.txt"))
    if not paths:
        stop("no %s run logs in %s" % (kind, logs))
    for path in paths:
        seed = int(re.search(r"seed(\d+)\.(?:log|txt)$", path).group(1))
        if (kind, seed) in runs:
            stop("two %s runs for seed %d in %s" % (kind, seed, logs))
        runs[(kind, seed)] = (path,) + read_run(path)
seeds = sorted(set(seed for kind, seed in runs))
for seed in seeds:
    for kind in ("rtl", "netlist"):
        if (kind, seed) not in runs:
            stop("no %s run for seed %d in %s" % (kind, seed, logs))


def stage_ns(row, stage):
    name, module, clock, start, end = stage
    span = row["times"][end] - row["times"][start]
    if start == "apply":
        span -= row["wait"] * core_period
    return span


def edges(span, stage):
    name, module, clock, start, end = stage
    period = bc_period if clock == "bc_clk" else core_period
    return int(-(-round(span / period, 6) // 1))


worst = {}
for (kind, seed), (path, bench_seed, figure, rows) in sorted(runs.items()):
    for row in rows:
        if kind not in worst or row["boundary"] > worst[kind][2]["boundary"]:
            worst[kind] = (seed, path, row)

differences = []
for seed in seeds:
    rtl_rows = runs[("rtl", seed)][3]
    netlist_rows = runs[("netlist", seed)][3]
    if len(rtl_rows) != len(netlist_rows):
        differences.append("seed %d: %d RTL samples, %d netlist samples" % (seed, len(rtl_rows), len(netlist_rows)))
        continue
    for rtl_row, netlist_row in zip(rtl_rows, netlist_rows):
        if abs(rtl_row["launch"] - netlist_row["launch"]) > 1e-6 or \
           any(abs(rtl_row["times"][p] - netlist_row["times"][p]) > 1e-6 for p in points + ["dac"]):
            differences.append("seed %d, NAK launched at %.3f ns: RTL %.1f ns, netlist %.1f ns" %
                               (seed, rtl_row["launch"], rtl_row["latency"], netlist_row["latency"]))

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------


# A period or budget to the ps, with no trailing zeros past the first decimal
def ns_text(value):
    text = ("%.3f" % value).rstrip("0")
    return text + "0" if text.endswith(".") else text


def cycles_text(row):
    bc = (row["times"]["write"] - row["times"]["launch"]) / bc_period
    core = (row["boundary"] - bc * bc_period) / core_period
    return "%.0f + %.1f" % (bc, core)


verdict = "PASS" if all(worst[kind][2]["boundary"] <= budget + 1e-6 for kind in worst) else "FAIL"
lines = [
    "nak_latency: %s" % verdict,
    "rtl: %s, workload test, seeds %s" % (rtl_text, " ".join(str(s) for s in seeds)),
    "netlist: %s, the same seeds" % netlist_text,
    "simulator: %s; logs %s" % (simulator_text, logs),
    "measured: bc_clk edge that launches the last NAK byte onto bc_data to the core_clk edge that puts",
    "          symbol 0 of the resent start word on dac_code",
    "at a boundary: the measured latency less the core cycles that the applied NAK waited for a frame boundary",
    "budget: 3 bc_clk + 20 core cycles = %s ns (bc_clk %.1f ns, core_clk %s ns)" % (ns_text(budget), bc_period,
                                                                                   ns_text(given_period)),
] + ([] if core_period == given_period else [
    "bench clock: core_clk runs at %s ns, each half period rounded to the ps; cycles are counted at that period" %
    ns_text(core_period),
]) + [
    "",
    "Samples of the bench's sweep, RTL",
    "",
    "%4s  %-11s %10s %6s %12s   %s" % ("seed", "launch ns", "latency ns", "wait", "at boundary", "bc_clk + core cycles"),
]
for seed in seeds:
    for row in runs[("rtl", seed)][3]:
        lines.append("%4d  %11.1f %10.1f %6d %12.1f   %s" % (seed, row["launch"], row["latency"], row["wait"],
                                                         row["boundary"], cycles_text(row)))
lines.append("")
if differences:
    lines.append("Netlist samples that differ from the RTL")
    lines.append("")
    lines += differences
else:
    lines.append("Every netlist sample has the RTL's stage times to the ps.")
lines += [
    "",
    "%-44s %10s %10s" % ("figure", "RTL", "netlist"),
]
for kind in ("rtl", "netlist"):
    figures = [runs[(kind, seed)][2] for seed in seeds]
    worst[kind + "_bench"] = max(figures)
lines.append("%-44s %10.1f %10.1f" % ("bench figure, largest over the seeds, ns", worst["rtl_bench"], worst["netlist_bench"]))
lines.append("%-44s %10.1f %10.1f" % ("worst at a frame boundary, ns", worst["rtl"][2]["boundary"],
                                        worst["netlist"][2]["boundary"]))
lines.append("%-44s %10s %10s" % ("the same in bc_clk + core cycles", cycles_text(worst["rtl"][2]),
                                    cycles_text(worst["netlist"][2])))
lines.append("%-44s %10s %10s" % ("budget, ns", ns_text(budget), ns_text(budget)))
lines.append("%-44s %10.1f %10.1f" % ("margin, ns", budget - worst["rtl"][2]["boundary"],
                                        budget - worst["netlist"][2]["boundary"]))

for kind, title in (("rtl", "RTL"), ("netlist", "netlist")):
    seed, path, row = worst[kind]
    all_rows = [r for (k, s), run in runs.items() if k == kind for r in run[3]]
    lines += [
        "",
        "Stages of the worst %s sample (seed %d, NAK launched at %.1f ns), and their range over every sample" %
        (title, seed, row["launch"]),
        "",
        "%-45s %-27s %-9s %5s %8s %8s %8s" % ("stage", "module", "clock", "edges", "ns", "min", "max"),
    ]
    total = 0.0
    for stage in stages:
        span = stage_ns(row, stage)
        spans = [stage_ns(r, stage) for r in all_rows]
        total += span
        lines.append("%-45s %-27s %-9s %5d %8.1f %8.1f %8.1f" % (stage[0], stage[1], stage[2], edges(span, stage),
                                                                 span, min(spans), max(spans)))
    lines.append("%-45s %-27s %-9s %5s %8.1f" % ("total at a frame boundary", "", "", "", total))

lines += [
    "",
    "The FIR and the DAC register carry no start flag, so their four edges are measured together, from",
    "the mapper's start flag to the bench's decoder. The synchronizer runs from the buffer write to the",
    "second core_clk edge after it, so its time follows the phase between bc_clk and core_clk, which the",
    "seeds and the sweep move in 0.1 ns steps.",
]
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("%s  nak_latency  worst at a frame boundary %.1f ns RTL, %.1f ns netlist (%s cycles) against %s ns" %
      (verdict, worst["rtl"][2]["boundary"], worst["netlist"][2]["boundary"], cycles_text(worst["rtl"][2]),
       ns_text(budget)))
sys.exit(0 if verdict == "PASS" else 1)
EOF
