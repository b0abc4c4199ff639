#!/bin/bash
# ----------------------------------------------------------------------
# buffer_reset_proof.sh
# Proof of the elastic-buffer reset handshake
# ----------------------------------------------------------------------

# Usage: scripts/buffer_reset_proof.sh BUFFER_RESET_SV
# RATIOS lists one proof each: the write clock's longest half period in
# steps of the harness, whose read clock toggles at every step. PATCH
# names a patch applied to a copy of the source first, to see the proof
# fail on a fault. REPORT names the report file.

set -u
cd "$(dirname "$0")/.."

source_file=${1:-}
report=${REPORT:-build/reports/buffer_reset_proof.txt}
work=${WORK:-build/buffer_reset_proof}
ratios=${RATIOS:-"6 14"}
time_limit=${TIME_LIMIT:-1800}

mkdir -p "$(dirname "$report")"
rm -f "$report"

fail() {
  echo "FAIL  buffer_reset_proof  $*"
  printf 'buffer_reset_proof: FAIL\nreason: %s\n' "$*" >> "$report"
  exit 1
}

for tool in sby yosys yosys-abc timeout; do
  command -v $tool > /dev/null || fail "no $tool on PATH"
done
[ -f "$source_file" ] || fail "no buffer_reset source '$source_file'"

# The synchronizers come from the same copy of the sources
source_folder=$(dirname "$source_file")
for file in $source_folder/reset_sync.sv $source_folder/sync_2ff.sv tests/buffer_reset_proof.sv; do
  [ -f "$file" ] || fail "no $file"
done

rm -rf "$work"
mkdir -p "$work"

if [ -n "${PATCH:-}" ]; then
  [ -f "$PATCH" ] || fail "no patch '$PATCH'"
  cp "$source_file" "$work/buffer_reset.sv"
  patch -s --no-backup-if-mismatch -r - "$work/buffer_reset.sv" < "$PATCH" || fail "$PATCH does not apply to $source_file"
  source_file=$work/buffer_reset.sv
fi

# ----------------------------------------------------------------------
# One proof for each clock ratio
# ----------------------------------------------------------------------

status=0
for half in $ratios; do
  [[ $half =~ ^[0-9]+$ && $half -ge 2 && $half -le 14 ]] || fail "write half period '$half' outside 2 to 14"

  # Twelve write clock periods cover the release, both syncs and the
  # three handshake steps; the limit is judged by the proof itself.
  quiet=$(( 24 * half + 24 ))
  job=ratio_$half

  cat > "$work/$job.sby" <<EOF
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal buffer_reset.sv reset_sync.sv sync_2ff.sv buffer_reset_proof.sv
chparam -set WRITE_HALF_MAX $half -set QUIET_LIMIT $quiet buffer_reset_proof
prep -top buffer_reset_proof

[files]
buffer_reset.sv $(realpath "$source_file")
$(realpath "$source_folder/reset_sync.sv")
$(realpath "$source_folder/sync_2ff.sv")
$(realpath tests/buffer_reset_proof.sv)
EOF

  (cd "$work" && timeout "$time_limit" sby -f "$job.sby" > "$job.log" 2>&1)
  code=$?
  result=$(grep -o 'DONE ([A-Z]*' "$work/$job.log" | tail -1 | sed 's/DONE (//')
  failed=$(grep -o 'failed assertion.*' "$work/$job.log" | head -1)

  if [ $code -eq 0 ] && [ "$result" = PASS ]; then
    line="PASS  write half period 2 to $half read periods, quiet limit $quiet steps"
  elif [ $code -eq 124 ]; then
    line="FAIL  write half period 2 to $half read periods, no result in $time_limit s"
    status=1
  elif [ "$result" = FAIL ]; then
    line="FAIL  write half period 2 to $half read periods, ${failed:-counterexample} ($work/$job/engine_0/trace.vcd)"
    status=1
  else
    line="FAIL  write half period 2 to $half read periods, sby ended with '${result:-nothing}' (code $code, $work/$job.log)"
    status=1
  fi
  echo "$line"
  echo "$line" >> "$report"
done

if [ $status -eq 0 ]; then
  echo "PASS  buffer_reset_proof  $source_file"
  echo "buffer_reset_proof: PASS" >> "$report"
else
  echo "FAIL  buffer_reset_proof  $source_file"
  echo "buffer_reset_proof: FAIL" >> "$report"
fi
exit $status
