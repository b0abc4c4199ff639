#!/bin/bash
# ----------------------------------------------------------------------
# apply.sh
# Patched copy of the sources for an ECO
# ----------------------------------------------------------------------

# Usage: eco/apply.sh OUT PATCH...
# The copy is rebuilt in OUT.new and synchronized into OUT by content, so
# that files whose content is unchanged keep their dates.

set -euo pipefail
cd "$(dirname "$0")/.."

out=$1
shift
staging=$out.new

rm -rf "$staging"
mkdir -p "$staging/doc"
cp -r rtl tb design.json "$staging/"
cp doc/interface.rst "$staging/doc/"

for patch in "$@"; do
  patch -p1 -s --no-backup-if-mismatch -r - -d "$staging" < "$patch" \
    || { echo "FAIL  eco sources  $patch does not apply"; exit 1; }
done

# Paths in design.json count from the project's root
sed -i -e "s#\"rtl/#\"$out/rtl/#g" -e "s#\"tb/#\"$out/tb/#g" "$staging/design.json"

mkdir -p "$out"
rsync -rc --delete "$staging/" "$out/"
rm -rf "$staging"
echo "eco sources: $out from $*"
