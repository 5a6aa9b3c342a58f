#!/usr/bin/env bash
# ============================================================================
# stamp.sh : record the content hash of a stage's inputs
# ============================================================================
set -euo pipefail

# --rehash rewrites an existing stamp by the current hash and keeps its
# date. It is run once on a build folder after the hash itself changes, and
# only while the inputs are those that the build was made from.
dry_run=0
rehash=0
case ${1-} in
  --dry-run) dry_run=1; shift ;;
  --rehash)  rehash=1; shift ;;
esac
if (( $# < 2 )); then
  echo "usage: stamp.sh [--dry-run | --rehash] STAMP FILE..." >&2
  exit 2
fi
stamp=$1
shift

# The stamp is left as it is when an input is missing under make -n,
# because an earlier stage may have no file yet.
for file in "$@"; do
  if [[ ! -f $file ]]; then
    if (( dry_run || rehash )); then exit 0; fi
    echo "stamp.sh: missing input $file" >&2
    exit 1
  fi
done

# ---- hash ------------------------------------------------------------------
# File names are kept out of the hash, because a checkout or build folder at
# another path is not a change. Comment lines and blank lines of scripts and
# sources are kept out too, to avoid rerunning a stage for a comment edit.
content_hash() {
  case $1 in
    *.tcl|*.sdc|*.mk|*.py|*.sh|*.txt) { grep -v -E '^[[:space:]]*(#|$)' -- "$1" || true; } ;;
    *.sv|*.v)                         { grep -v -E '^[[:space:]]*(//|$)' -- "$1" || true; } ;;
    *)                                cat -- "$1" ;;
  esac | sha256sum | cut -d ' ' -f 1
}
hash=$(for file in "$@"; do content_hash "$file"; done | sha256sum | cut -d ' ' -f 1)
if [[ -f $stamp && $(< "$stamp") == "$hash" ]]; then
  exit 0
fi
if (( rehash )); then
  if [[ -f $stamp ]]; then
    printf '%s\n' "$hash" > "$stamp.tmp"
    touch -r "$stamp" "$stamp.tmp"
    mv -f "$stamp.tmp" "$stamp"
    echo "stamp.sh: rehashed $(basename "$stamp")"
  fi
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
