#!/usr/bin/env bash
# Four-state run after reset: scripts/xcheck.sh NAME FILE..., the RTL or a netlist, SIM in the environment
set -euo pipefail
cd "$(dirname "$0")/.."

name=${1:?usage: scripts/xcheck.sh NAME FILE... (RTL sources or a netlist)}
shift
(($# > 0)) || { echo "xcheck: FAIL, no design files for $name" >&2; exit 1; }
out=${MCW_BUILD:-build}/dft/xcheck/$name
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
seeds=${SEEDS:-1 2 3}
start=$SECONDS

if [[ -z "${SIM:-}" ]] || ! command -v "${SIM%% *}" > /dev/null; then
  echo "xcheck: FAIL, no simulator (SIM='${SIM:-}')" >&2
  exit 1
fi
for file in "$@" "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  if [[ ! -f "$file" ]]; then
    echo "xcheck: FAIL, $file is missing" >&2
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out/cells"

# The kit models only the RVT cells, so the LVT and SLVT ones are run-time copies under their names.
for vt in L SL; do
  for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$out/cells/$(basename "$model" .v)_$vt.v"
  done
done
{
  ls "$cells"/asap7sc7p5t_*.v "$cells"/empty.v "$PWD/$out"/cells/*.v "$PWD"/rtl/macros/*.sv
  realpath "$@"
  echo "$PWD/tests/xcheck/xcheck_tb.sv"
} > "$out/files.f"

# one run a seed, each with its own APB clock phase
failed=0
for seed in $seeds; do
  status=0
  $SIM -f "$out/files.f" --top xcheck_tb "+seed=$seed" > "$out/seed_$seed.log" 2>&1 || status=$?
  summary=$(grep -E 'cycles checked|XCHECK' "$out/seed_$seed.log" | tr '\n' ' ' || true)
  echo "seed $seed: ${summary:-no result}"
  if ((status != 0)) || grep -q 'XCHECK FAIL' "$out/seed_$seed.log" || ! grep -q '^XCHECK PASS' "$out/seed_$seed.log"; then
    grep -E 'unknown bits|no pready' "$out/seed_$seed.log" | head -5 || true
    failed=$((failed + 1))
  fi
done

if ((failed > 0)); then
  echo "xcheck: FAIL on $name, $failed of $(wc -w <<< "$seeds") seeds, after $((SECONDS - start)) s ($out)"
  exit 1
fi
checked=$(for seed in $seeds; do grep -m1 'cycles checked' "$out/seed_$seed.log"; done |
  awk '{ core += $1; apb += $5; unknown += $(NF - 1) } END { printf "%d core and %d APB cycles checked after reset, %d unknowns", core, apb, unknown }')
echo "xcheck: PASS on $name, $(wc -w <<< "$seeds") seeds, $checked, in $((SECONDS - start)) s"
