#!/usr/bin/env bash
# ============================================================================
# check_grt.sh : global-route overflow after a repair
# ============================================================================
# Reads the overflow line of a stage summary (the global route, or the ECO
# round's incremental route). The stage goes on when overflow is left, so
# this check is where it fails.
set -uo pipefail

summary=${1:?usage: check_grt.sh STAGE_summary.txt}
label=global_route_overflow

if [[ ! -f $summary ]]; then
  echo "CHECK FAIL $label: missing input $summary"
  exit 1
fi
values=$(awk '$1 == "overflow" { print $2 }' "$summary")
if [[ $(wc -w <<< "$values") -ne 1 || ! $values =~ ^[0-9]+$ ]]; then
  echo "CHECK FAIL $label: no single overflow figure in $summary"
  exit 1
fi
if ((values > 0)); then
  echo "CHECK FAIL $label: overflow $values after the repair, against 0 ($summary)"
  exit 1
fi
echo "CHECK PASS $label: overflow 0 after the repair ($summary)"
