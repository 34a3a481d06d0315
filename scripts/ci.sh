#!/usr/bin/env bash
# Landing check: every step runs, and the run fails if any step fails
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "== $name: passed"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "== $name: FAILED"
  fi
}

# the function group, shared by all three layouts
step bench make --no-print-directory bench
step apb-reset make --no-print-directory apb-reset

# the 1.0 GHz grade through placement
step place make --no-print-directory place GRADE=1g0
step timing-place make --no-print-directory timing-place GRADE=1g0
step check-place make --no-print-directory check-place GRADE=1g0
step check-floorplan make --no-print-directory check-floorplan GRADE=1g0
step spares make --no-print-directory spares-place GRADE=1g0
step equivalence make --no-print-directory equivalence GRADE=1g0
step scan-shift make --no-print-directory scan-shift GRADE=1g0
step xcheck make --no-print-directory xcheck GRADE=1g0
step early make --no-print-directory early GRADE=1g0

# the 1.2 GHz grade through placement, with its early check
step place-1g2 make --no-print-directory place GRADE=1g2
step timing-place-1g2 make --no-print-directory timing-place GRADE=1g2
step check-place-1g2 make --no-print-directory check-place GRADE=1g2
step check-floorplan-1g2 make --no-print-directory check-floorplan GRADE=1g2
step spares-1g2 make --no-print-directory spares-place GRADE=1g2
step early-1g2 make --no-print-directory early GRADE=1g2

# the portrait derivative through placement, with its early check
step place-portrait make --no-print-directory place GRADE=portrait
step timing-place-portrait make --no-print-directory timing-place GRADE=portrait
step check-place-portrait make --no-print-directory check-place GRADE=portrait
step check-floorplan-portrait make --no-print-directory check-floorplan GRADE=portrait
step spares-portrait make --no-print-directory spares-place GRADE=portrait
step early-portrait make --no-print-directory early GRADE=portrait

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
