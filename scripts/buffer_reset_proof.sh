#!/bin/bash
# ----------------------------------------------------------------------
# buffer_reset_proof.sh
# Proof of the elastic-buffer reset handshake
# ----------------------------------------------------------------------

# Usage: scripts/buffer_reset_proof.sh BUFFER_RESET_SV
# PATCH names a patch applied to a copy of the source first, to see the
# proof fail on a fault. REPORT names the report file.

set -u
cd "$(dirname "$0")/.."

source_file=${1:-}
report=${REPORT:-build/reports/buffer_reset_proof.txt}
work=${WORK:-build/buffer_reset_proof}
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
# Proof
# ----------------------------------------------------------------------

cat > "$work/proof.sby" << EOF
[options]
mode prove
multiclock on

[engines]
abc pdr

[script]
read -formal buffer_reset.sv reset_sync.sv sync_2ff.sv buffer_reset_proof.sv
prep -top buffer_reset_proof

[files]
buffer_reset.sv $(realpath "$source_file")
$(realpath "$source_folder/reset_sync.sv")
$(realpath "$source_folder/sync_2ff.sv")
$(realpath tests/buffer_reset_proof.sv)
EOF

(cd "$work" && timeout "$time_limit" sby -f proof.sby > proof.log 2>&1)
code=$?
result=$(grep -o 'DONE ([A-Z]*' "$work/proof.log" | tail -1 | sed 's/DONE (//')
failed=$(grep -o 'failed assertion.*' "$work/proof.log" | head -1)
seconds=$(grep -o 'Elapsed clock time \[H:MM:SS (secs)\]: [0-9:]* ([0-9]*)' "$work/proof.log" | tail -1 | sed 's/.*(\([0-9]*\))/\1/')

if [ $code -eq 0 ] && [ "$result" = PASS ]; then
  echo "PASS  buffer_reset_proof  $source_file, proved in ${seconds:-?} s"
  printf 'buffer_reset_proof: PASS\nsource: %s\nseconds: %s\n' "$source_file" "${seconds:-?}" >> "$report"
  exit 0
elif [ $code -eq 124 ]; then
  fail "$source_file: no result in $time_limit s"
elif [ "$result" = FAIL ]; then
  fail "$source_file: ${failed:-counterexample} ($work/proof/engine_0/trace.vcd)"
else
  fail "$source_file: sby ended with '${result:-nothing}' (code $code, $work/proof.log)"
fi
