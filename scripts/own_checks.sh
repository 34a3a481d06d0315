#!/usr/bin/env bash
# The project's own checks on the layout of this build, each through its make target:
# [GRADE=1g2] scripts/own_checks.sh [NAME...]; GRADE names the speed grade (1g0 when
# unset) and LAYOUT the layout (base, the release layout, when unset), and make takes both from the
# environment. Each check prints one verdict line; this script quotes it, keeps the
# log in the grade's build folder under own_checks/NAME.log, and ends with one line that names every
# check that failed, could not run or timed out. A check without a verdict line counts as failed. A
# failure that signoff/pending lists under own-GRADE:NAME is open, not failed; a listed check that
# passes fails, since its row must go.
set -uo pipefail
cd "$(dirname "$0")/.."

grade=${GRADE:-1g0}
export GRADE=$grade
layout=${LAYOUT:-base}
export LAYOUT=$layout
tag=$([[ $layout == base ]] || echo "_$layout")
build=$(make --no-print-directory -s print-build GRADE="$grade") || { echo "own checks: FAIL, no grade $grade"; exit 1; }
out=$build/own_checks$tag
all=(equivalence scan_shift xcheck idle_power clock_skew vt_share floorplan final_layout spares)
(($# > 0)) && names=("$@") || names=("${all[@]}")

# the verdict line of each check, and how many it prints
declare -A verdict=(
  [equivalence]='^equivalence: '
  [scan_shift]='^scan shift: '
  [xcheck]='^xcheck: '
  [idle_power]='^idle power: '
  [clock_skew]='^clock skew: '
  [vt_share]='^vt share: '
  [floorplan]='^floorplan check: '
  [final_layout]='^floorplan check: '
  [spares]='^spares report: '
)
declare -A lines=([clock_skew]=3)
# time-outs in minutes; the netlist bench of idle power is rebuilt when the netlist changes
declare -A minutes=([idle_power]=120 [equivalence]=60)

mkdir -p "$out"
summary=$out/summary.txt
: > "$summary"
failed=()
open=()
for name in "${names[@]}"; do
  if [[ -z "${verdict[$name]:-}" ]]; then
    echo "own check $name: FAIL, no such check (known: ${all[*]})" | tee -a "$summary"
    failed+=("$name")
    continue
  fi
  log=$out/$name.log
  start=$SECONDS
  status=0
  timeout "${minutes[$name]:-30}m" make --no-print-directory "own-$name" > "$log" 2>&1 || status=$?
  found=$(grep -E "${verdict[$name]}" "$log" || true)
  count=$(grep -cE "${verdict[$name]}" "$log" || true)
  passes=$(grep -E "${verdict[$name]}" "$log" | grep -cE ': PASS\b' || true)
  if ((status == 124)); then
    result="FAIL, timed out after ${minutes[$name]:-30} min"
  elif ((status != 0)); then
    result="FAIL, exit $status"
  elif ((count != ${lines[$name]:-1})); then
    result="FAIL, $count verdict lines where ${lines[$name]:-1} were expected"
  elif ((passes != count)); then
    result="FAIL"
  else
    result="PASS"
  fi
  listed=$(awk -v key="own-$grade$tag:$name" '$1 == key { $1 = ""; print substr($0, 2) }' signoff/pending 2> /dev/null || true)
  if [[ $result != PASS && -n "$listed" ]]; then
    open+=("$name")
    result="OPEN, $result (listed in signoff/pending: $listed)"
  elif [[ $result != PASS ]]; then
    failed+=("$name")
  elif [[ -n "$listed" ]]; then
    failed+=("$name")
    result="FAIL, passes but signoff/pending still lists own-$grade$tag:$name"
  fi
  {
    echo "own check $name: $result in $((SECONDS - start)) s"
    if [[ -n "$found" ]]; then
      sed 's/^/  /' <<< "$found"
    else
      echo "  no verdict line in $log; its last lines:"
      tail -5 "$log" | sed 's/^/  | /'
    fi
  } | tee -a "$summary"
done

if ((${#failed[@]})); then
  echo "own checks: FAIL, ${#failed[@]} of ${#names[@]} failed on the grade $grade $layout layout: ${failed[*]}" | tee -a "$summary"
  exit 1
fi
if ((${#open[@]})); then
  echo "own checks: OPEN, $((${#names[@]} - ${#open[@]})) of ${#names[@]} passed on the grade $grade $layout layout, open: ${open[*]}" | tee -a "$summary"
  exit 0
fi
echo "own checks: PASS, ${#names[@]} of ${#names[@]} passed on the grade $grade $layout layout" | tee -a "$summary"
