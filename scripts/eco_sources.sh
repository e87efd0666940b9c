#!/usr/bin/env bash
# Release 1.1 sources: scripts/eco_sources.sh OUT_DIR
set -euo pipefail

if [ $# -ne 1 ]; then
  echo "usage: $0 OUT_DIR" >&2
  exit 2
fi
mkdir -p "$1"
out=$(cd "$1" && pwd)
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# fresh copies of the 1.0 sources
for folder in rtl tb macros; do
  rm -rf "${out:?}/$folder"
  cp -R "$folder" "$out/$folder"
done

# A hunk that needs fuzz is refused as well as one that does not apply,
# because either means the patch was made against other sources.
for change in eco/rtl.patch eco/tb.patch; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      -d "$out" -i "$root/$change"; then
    echo "$0: $change does not apply cleanly to the sources in $out" >&2
    exit 1
  fi
done
