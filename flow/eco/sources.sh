#!/usr/bin/env bash
# Patched copy of the sources
#
# Usage: flow/eco/sources.sh OUT_DIR [PATCH ...]
# Copies the design, its testbench, the unit tests and the scripts that they
# call into OUT_DIR, so that it is a project root of its own, and applies each
# patch there in the order given. A patch that needs fuzz or an offset, or
# leaves a reject, fails the copy.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=$1
shift
cd "$root"

# Copy the release's sources
rm -rf "$out"
mkdir -p "$out"
cp -r rtl tb tests tools checks design.json "$out"/
echo "sources: copied rtl, tb, tests, tools, checks and design.json to $out"

# Apply the patches exactly
for patch in "$@"; do
  [ -f "$patch" ] || { echo "sources: FAIL: no patch $patch" >&2; exit 1; }
  log=$(cd "$out" && patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -r - < "$root/$patch" 2>&1) || {
    echo "$log"; echo "sources: FAIL: $patch does not apply" >&2; exit 1; }
  echo "$log" | sed 's/^/  /'
  if echo "$log" | grep -qiE 'offset|fuzz|reject|hunk .*(ignored|FAILED)'; then
    echo "sources: FAIL: $patch does not apply exactly" >&2
    exit 1
  fi
  echo "sources: applied $patch"
done
