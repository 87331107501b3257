#!/usr/bin/env bash
# Router and flow reports of the final stages

set -u

[ $# -gt 0 ] || { echo "usage: scripts/check_layout_reports.sh STAGE.rpt ..."; exit 2; }

failed=0
for report in "$@"; do
  # Read the router's violation count
  if [ ! -f "$report" ]; then
    echo "layout-reports: FAIL $report is missing"
    failed=1
    continue
  fi
  violations=$(awk '$1 == "router_violations" { print $2 }' "$report")
  if ! [[ "$violations" =~ ^[0-9]+$ ]]; then
    echo "layout-reports: FAIL $report has no readable router_violations line"
    failed=1
  elif [ "$violations" -ne 0 ]; then
    echo "layout-reports: FAIL $report: $violations router violations"
    failed=1
  else
    echo "layout-reports: $report: 0 router violations"
  fi
done

if [ $failed -eq 0 ]; then
  echo "layout-reports: pass"
fi
exit $failed
