#!/usr/bin/env bash
# ============================================================================
# eco_start.sh : a rebuilt release 1.2 layout against its recorded digests
# ============================================================================

set -u
digests=$1
layout=$2

# Both files of the layout must be listed, and both must match.
lines=$(grep -E " $layout/final\.(def|gds)$" "$digests")
if [ "$(printf '%s\n' "$lines" | grep -c .)" -ne 2 ]; then
  echo "eco_start: $digests does not list $layout/final.def and final.gds"
  exit 1
fi
if ! printf '%s\n' "$lines" | sha256sum -c -; then
  echo "eco_start: $layout is not release 1.2's layout"
  exit 1
fi
echo "eco_start: $layout equals release 1.2's layout"
