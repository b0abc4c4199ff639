#!/usr/bin/env bash
# ----------------------------------------------------------------------
# check_views.sh
# Every check of the hand-off views, then one verdict
# ----------------------------------------------------------------------

# Called by make check-views with VIEWS, VIEWS_ODB and SIGNOFF_REPORT set.
# The two corners' OpenSTA sessions run side by side, two threads each.
# Each session's log is kept under REPORT_DIR.
set -u
views=${VIEWS:?VIEWS is not set}
odb=${VIEWS_ODB:?VIEWS_ODB is not set}
signoff_report=${SIGNOFF_REPORT:?SIGNOFF_REPORT is not set}
report_dir=${REPORT_DIR:-build/reports/views}
model_margin=${MODEL_MARGIN:-flow/model_margin.txt}
python=${PYTHON_EXE:-python3}
threads=${THREADS:-2}

mkdir -p "$report_dir"
rm -f "$report_dir"/*.log "$report_dir"/*.tsv "$report_dir"/*.txt
status=0

# Runs one check with its output in a log, and prints its verdict lines.
# A check that stops without a verdict line or exits non-zero fails.
check() {
  local name=$1
  shift
  local log=$report_dir/$name.log
  "$@" > "$log" 2>&1
  local exit_status=$?
  grep -E '^(PASS|FAIL|      [a-z_]+) ' "$log"
  if [ $exit_status -ne 0 ] || grep -q '^FAIL ' "$log" || ! grep -q '^PASS ' "$log"; then
    printf "FAIL  %-24s exit status %d, log %s\n" "$name" $exit_status "$log"
    return 1
  fi
}

# ----------------------------------------------------------------------
# Netlists, GDS and abstract
# ----------------------------------------------------------------------

check view_files "$python" scripts/check_view_files.py \
  "$views/argyle_ser.v" "$views/argyle_ser_physical.v" "$views/argyle_ser.gds" || status=1

check abstract_pins "$python" scripts/check_lef_pins.py \
  "$views/argyle_ser.lef" doc/interface.rst doc/plan.rst || status=1

check abstract_read env VIEWS="$views" CHECK=lef ODB="$odb" REPORT_DIR="$report_dir" \
  openroad -exit -no_init -no_splash -threads "$threads" scripts/check_views.tcl || status=1

# ----------------------------------------------------------------------
# SDC and timing model, one corner in each session
# ----------------------------------------------------------------------

corner_checks() {
  local corner=$1
  local failed=0
  for mode in func shift; do
    check sdc_${mode}_$corner env VIEWS="$views" CHECK=sdc MODE=$mode CORNER=$corner \
      SIGNOFF_REPORT="$signoff_report" REPORT_DIR="$report_dir" \
      sta -exit -no_init -no_splash -threads "$threads" scripts/check_views.tcl || failed=1
  done
  check model_flat_$corner env VIEWS="$views" CHECK=flat CORNER=$corner REPORT_DIR="$report_dir" \
    sta -exit -no_init -no_splash -threads "$threads" scripts/check_views.tcl || failed=1
  check model_$corner env VIEWS="$views" CHECK=model CORNER=$corner REPORT_DIR="$report_dir" \
    WRAPPER=tests/model_wrapper.v MODEL_MARGIN="$model_margin" \
    sta -exit -no_init -no_splash -threads "$threads" scripts/check_views.tcl || failed=1
  return $failed
}

corner_checks slow > "$report_dir/slow.txt" 2>&1 &
slow=$!
corner_checks fast > "$report_dir/fast.txt" 2>&1 &
fast=$!
wait $slow || status=1
wait $fast || status=1
cat "$report_dir/slow.txt" "$report_dir/fast.txt"

if [ $status -ne 0 ]; then
  echo "check_views: FAIL, logs in $report_dir"
  exit 1
fi
echo "check_views: PASS, logs in $report_dir"
