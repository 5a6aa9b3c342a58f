#!/usr/bin/env bash
# ============================================================================
# stamp.sh : record the content hash of a stage's inputs
# ============================================================================
set -euo pipefail

dry_run=0
if [[ ${1-} == --dry-run ]]; then
  dry_run=1
  shift
fi
if (( $# < 2 )); then
  echo "usage: stamp.sh [--dry-run] STAMP FILE..." >&2
  exit 2
fi
stamp=$1
shift

# Under make -n an earlier stage may have no file yet, so the stamp is left
# as it is.
for file in "$@"; do
  if [[ ! -f $file ]]; then
    if (( dry_run )); then exit 0; fi
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

# ---- hash ------------------------------------------------------------------
# File names stay out of the hash, so a checkout or build folder at another
# path does not count as a change.
hash=$(sha256sum -- "$@" | cut -d ' ' -f 1 | sha256sum | cut -d ' ' -f 1)
if [[ -f $stamp && $(< "$stamp") == "$hash" ]]; then
  exit 0
fi

# ---- write -----------------------------------------------------------------
# A new stamp takes the date of its newest input, so outputs built before
# the stamps existed are not all redone.
mkdir -p "$(dirname "$stamp")"
printf '%s\n' "$hash" > "$stamp.tmp"
if [[ -f $stamp ]]; then
  echo "stamp.sh: inputs of $(basename "$stamp") changed"
else
  newest=$1
  for file in "$@"; do
    if [[ $file -nt $newest ]]; then newest=$file; fi
  done
  touch -r "$newest" "$stamp.tmp"
  echo "stamp.sh: new stamp $(basename "$stamp")"
fi
mv -f "$stamp.tmp" "$stamp"
