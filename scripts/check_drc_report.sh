#!/usr/bin/env bash
# Fails unless the router's check of a routed database reported no violation: check_drc_report.sh REPORT
set -euo pipefail

report=${1:?usage: scripts/check_drc_report.sh REPORT}
[[ -f "$report" ]] || { echo "routing check: FAIL, no report $report"; exit 1; }

count=$(grep -c '^violation type' "$report" || true)
if ((count > 0)); then
  echo "routing check: FAIL, $count violations in $report"
  grep '^violation type' "$report" | sort | uniq -c | sort -rn | head -5
  exit 1
fi
echo "routing check: PASS, no violation in $report"
