#!/usr/bin/env bash
# Scan shift through every chain of a netlist: scripts/scan_shift.sh NETLIST [ORDER], SIM in the environment
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:?usage: scripts/scan_shift.sh NETLIST [ORDER of an earlier netlist]}
reference=${2:-}
out=${MCW_BUILD:-build}/dft/scan/${TAG:-$(basename "$netlist" .v)}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
start=$SECONDS

if [[ -z "${SIM:-}" ]] || ! command -v "${SIM%% *}" > /dev/null; then
  echo "scan shift: FAIL, no simulator (SIM='${SIM:-}')" >&2
  exit 1
fi
for file in "$netlist" ${reference:+"$reference"} "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  if [[ ! -f "$file" ]]; then
    echo "scan shift: FAIL, $file is missing" >&2
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out/cells"

# chains, traced from the netlist
if ! tclsh scripts/scan_shift.tcl "$netlist" "$out" ${reference:+"$reference"} | tee "$out/trace.log"; then
  echo "scan shift: FAIL, the chains do not trace ($out/trace.log)"
  exit 1
fi

# The kit models only the RVT cells, so the LVT and SLVT ones are run-time copies under their names.
for vt in L SL; do
  for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$model" > "$out/cells/$(basename "$model" .v)_$vt.v"
  done
done
{
  ls "$cells"/asap7sc7p5t_*.v "$cells"/empty.v "$PWD/$out"/cells/*.v "$PWD"/rtl/macros/*.sv
  realpath "$netlist"
  echo "$PWD/$out/macro_enables.sv"
  echo "$PWD/tests/scan/scan_shift_tb.sv"
} > "$out/files.f"

# shift simulation
status=0
$SIM -f "$out/files.f" --top scan_shift_tb $(< "$out/chains.args") > "$out/sim.log" 2>&1 || status=$?
grep -E '^chain |^macro enables|SCAN SHIFT' "$out/sim.log" || true
if ((status != 0)) || grep -q 'SCAN SHIFT FAIL' "$out/sim.log" || ! grep -q '^SCAN SHIFT PASS' "$out/sim.log"; then
  echo "scan shift: FAIL on $netlist after $((SECONDS - start)) s (exit $status, $out/sim.log)"
  exit 1
fi
figures=$(awk '/^chain +[0-9]+:/ { chains++; flops += $3; sub(/.*measured, [a-z ]*, */, ""); bits += $1 }
               END { printf "%d chains, %d flops, %d bits shifted and compared", chains, flops, bits }' "$out/sim.log")
echo "scan shift: PASS on $netlist, $figures, $(grep -m1 '^macro enables' "$out/sim.log" || echo 'no macro enable line') in $((SECONDS - start)) s"
