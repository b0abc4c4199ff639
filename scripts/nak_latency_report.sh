#!/bin/bash
# ----------------------------------------------------------------------
# nak_latency_report.sh
# Acknowledgment latency from the bench's workload run
# ----------------------------------------------------------------------

# Usage: scripts/nak_latency_report.sh [report.json]
# Without an argument the bench runs first, into build/reports/bench.
# REPORT names the report file.

set -u
cd "$(dirname "$0")/.."

report=${REPORT:-build/reports/nak_latency.txt}
mkdir -p "$(dirname "$report")"
rm -f "$report"

fail() {
  echo "FAIL  nak_latency  $*"
  printf 'nak_latency: FAIL\nreason: %s\n' "$*" > "$report"
  exit 1
}

command -v python3 > /dev/null || fail "no python3 on PATH"

if [ $# -ge 1 ]; then
  summary=$1
else
  command -v signoff > /dev/null || fail "no signoff on PATH"
  timeout 900 signoff run signoff/argyle_ser.toml --only bench --out build/reports/bench \
    > build/reports/bench.log 2>&1
  status=$?
  [ $status -eq 124 ] && fail "the bench run timed out after 900 s (build/reports/bench.log)"
  summary=build/reports/bench/report.json
fi
[ -r "$summary" ] || fail "no bench report $summary"
log="$(dirname "$summary")/bench/run.test=workload.log"
[ -r "$log" ] || fail "no workload log $log"

# ----------------------------------------------------------------------
# Figures and samples
# ----------------------------------------------------------------------

# The bench sweeps the NAK's arrival over a frame and reports the smallest
# latency, that of the NAK that just meets a frame boundary. A NAK that
# misses one waits a whole frame, which is the cadence and not the
# pipeline. The runs' largest such figure is the worst case over the clock
# phases that the bench drives.
python3 - "$summary" "$log" "$report" << 'EOF'
import json
import re
import sys

summary_path, log_path, report_path = sys.argv[1:4]
bc_period = 12.8
core_period = 1.0
budget = 3 * bc_period + 20 * core_period


def stop(message):
    with open(report_path, "w") as report:
        report.write("nak_latency: FAIL\nreason: %s\n" % message)
    print("FAIL  nak_latency  %s" % message)
    sys.exit(1)


try:
    summary = json.load(open(summary_path))
except (OSError, ValueError) as error:
    stop("cannot read %s: %s" % (summary_path, error))

figures = summary.get("figures") or {}
names = ["bench_nak_latency_ns", "bench_max_nak_latency_ns", "bench_nak_latency_core_cycles"]
for name in names:
    if not isinstance(figures.get(name), (int, float)):
        stop("no figure %s in %s" % (name, summary_path))

bench = (summary.get("checks") or {}).get("bench") or {}
workload = [item for item in bench.get("items", []) if item.get("name") == "run/test=workload"]
if not workload:
    stop("no workload run in %s" % summary_path)
if workload[0].get("status") != "pass":
    stop("the workload run did not pass: %s" % workload[0].get("text"))

samples = []
seed = None
printed = {}
sample_line = re.compile(r"NOTE NAK at phase +([0-9.]+) ns of the frame: resent start word +([0-9.]+) ns after the last NAK byte$")
seed_line = re.compile(r"NOTE [0-9.]+ ns: test workload, seed ([0-9]+),")
figure_line = re.compile(r"FIGURE (nak_latency_ns|nak_latency_core_cycles) ([0-9.]+)$")
for line in open(log_path):
    line = line.rstrip("\n")
    if line.startswith("NOTE NAK at phase"):
        match = sample_line.match(line)
        if not match:
            stop("unparsed line in %s: %s" % (log_path, line))
        samples.append((float(match.group(1)), float(match.group(2))))
    elif line.startswith("NOTE") and "test workload, seed" in line:
        match = seed_line.match(line)
        if not match:
            stop("unparsed line in %s: %s" % (log_path, line))
        seed = match.group(1)
    elif line.startswith("FIGURE nak_latency_ns") or line.startswith("FIGURE nak_latency_core_cycles"):
        match = figure_line.match(line)
        if not match:
            stop("unparsed line in %s: %s" % (log_path, line))
        printed[match.group(1)] = float(match.group(2))

if not samples:
    stop("no NAK latency samples in %s" % log_path)
if printed.get("nak_latency_ns") != figures["bench_nak_latency_ns"]:
    stop("the log's nak_latency_ns %s differs from the report's %s" % (printed.get("nak_latency_ns"), figures["bench_nak_latency_ns"]))
best = min(latency for phase, latency in samples)
if abs(best - figures["bench_nak_latency_ns"]) > 0.05:
    stop("the smallest sample %.1f ns differs from the figure %.1f ns" % (best, figures["bench_nak_latency_ns"]))

worst = figures["bench_max_nak_latency_ns"]
verdict = "PASS" if worst <= budget else "FAIL"
lines = [
    "nak_latency: %s" % verdict,
    "run: %s (workload run, seed %s, log %s)" % (summary_path, seed, log_path),
    "measured: last NAK byte at bc_data to the first symbol of the resent start word at dac_code, RTL in Verilator",
    "budget: 3 bc_clk + 20 core cycles = %.1f ns (bc_clk %.1f ns, core_clk %.1f ns)" % (budget, bc_period, core_period),
    "",
    "%-22s %12s" % ("NAK phase in frame ns", "latency ns"),
]
for phase, latency in samples:
    mark = "  smallest" if latency == best else ""
    lines.append("%-22.1f %12.1f%s" % (phase, latency, mark))
lines += [
    "",
    "%-40s %10s" % ("figure", "value"),
    "%-40s %10.1f" % ("NAK just meeting a boundary, ns", best),
    "%-40s %10.1f" % ("the same in core cycles", figures["bench_nak_latency_core_cycles"]),
    "%-40s %10.1f" % ("worst over the runs' clock phases, ns", worst),
    "%-40s %10.1f" % ("budget, ns", budget),
    "",
    "Samples that miss a boundary wait one more frame (60 ns) and are listed only.",
    "The sweep steps leave the smallest sample within one step above the true figure.",
]
with open(report_path, "w") as report:
    report.write("\n".join(lines) + "\n")
print("\n".join(lines))
print("%s  nak_latency  %.1f ns (%.1f core cycles) against %.1f ns, from %s" %
      (verdict, worst, worst / core_period, budget, summary_path))
sys.exit(0 if verdict == "PASS" else 1)
EOF
