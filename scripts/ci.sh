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

step bench make --no-print-directory bench
step eco-bench make --no-print-directory eco-bench
step place make --no-print-directory place
step timing-place make --no-print-directory timing-place
step check-place make --no-print-directory check-place
step check-floorplan make --no-print-directory check-floorplan
step equivalence make --no-print-directory equivalence
step scan-shift make --no-print-directory scan-shift
step xcheck make --no-print-directory xcheck
step early make --no-print-directory early

if ((failed > 0)); then
  echo "failed steps: ${failures[*]}"
fi
echo "ci: $passed passed, $failed failed"
((failed == 0))
