#!/usr/bin/env bash
# Listed misses of a failed step

set -u

usage() {
  echo "usage: scripts/listed_misses.sh STEP LOG [PENDING]"
  exit 2
}
[ $# -ge 2 ] && [ $# -le 3 ] || usage
step="$1"
log="$2"
pending="${3:-signoff/pending}"

# Take the step's rows: the key is the step, the second field the item it lists
[ -f "$pending" ] || { echo "listed: FAIL missing file $pending"; exit 1; }
[ -f "$log" ] || { echo "listed: FAIL missing file $log"; exit 1; }
listed=$(awk -v step="$step" '$1 == step && NF >= 3 { print $2 }' "$pending" | sort -u)
if [ -z "$listed" ]; then
  echo "listed: $step has no row in $pending"
  exit 1
fi

# Take the items of the step's miss lines
found=$(sed -n 's/^miss: \([^[:space:]]*\).*/\1/p' "$log" | sort -u)
if [ -z "$found" ]; then
  echo "listed: $step failed without a miss line, so its failure is not a listed miss"
  exit 1
fi

# Open only when every miss is listed
unlisted=$(comm -23 <(printf '%s\n' "$found") <(printf '%s\n' "$listed"))
if [ -n "$unlisted" ]; then
  while read -r item; do
    echo "listed: $step miss $item is not listed"
  done <<< "$unlisted"
  exit 1
fi
echo "listed: $step open, its misses $(printf '%s\n' "$found" | paste -sd' ' -) are listed"
