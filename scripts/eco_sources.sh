#!/usr/bin/env bash
# Patched sources of an ECO release: scripts/eco_sources.sh OUT_DIR [PATCH...]
# (release 1.1's two patches when none is given)
set -euo pipefail

if [ $# -lt 1 ]; then
  echo "usage: $0 OUT_DIR [PATCH...]" >&2
  exit 2
fi
mkdir -p "$1"
out=$(cd "$1" && pwd)
shift
changes=("$@")
if [ ${#changes[@]} -eq 0 ]; then
  changes=(eco/rtl.patch eco/tb.patch)
fi
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

# fresh copies of the 1.0 sources
for folder in rtl tb macros; do
  rm -rf "${out:?}/$folder"
  cp -R "$folder" "$out/$folder"
done

# A hunk that needs fuzz is refused as well as one that does not apply,
# because either means the patch was made against other sources.
for change in "${changes[@]}"; do
  if ! patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
      -d "$out" -i "$root/$change"; then
    echo "$0: $change does not apply cleanly to the sources in $out" >&2
    exit 1
  fi
done
