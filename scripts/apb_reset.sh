#!/usr/bin/env bash
# The APB slave under an APB reset that meets the edge that starts an access (tests/apb/apb_reset_tb.sv),
# on the RTL: scripts/apb_reset.sh [BRIDGE_SOURCE], SIM in the environment. BRIDGE_SOURCE replaces
# rtl/mcw_apb_bridge.sv, so that the bench can be run on another version of the slave.
set -euo pipefail
cd "$(dirname "$0")/.."

bridge=$(realpath "${1:-rtl/mcw_apb_bridge.sv}")
out=${MCW_BUILD:-build}/apb_reset
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
start=$SECONDS

if [[ -z "${SIM:-}" ]] || ! command -v "${SIM%% *}" > /dev/null; then
  echo "apb-reset: FAIL, no simulator (SIM='${SIM:-}')" >&2
  exit 1
fi
for file in "$bridge" rtl/mcw_clock_gate.sv rtl/mcw_sync_bit.sv rtl/mcw_reset_sync.sv tests/apb/apb_reset_tb.sv \
    "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$cells"/asap7sc7p5t_AO_RVT_TT_201020.v; do
  if [[ ! -f "$file" ]]; then
    echo "apb-reset: FAIL, $file is missing" >&2
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"
{
  ls "$cells"/asap7sc7p5t_*.v
  realpath rtl/mcw_clock_gate.sv rtl/mcw_sync_bit.sv rtl/mcw_reset_sync.sv
  echo "$bridge"
  realpath tests/apb/apb_reset_tb.sv
} > "$out/files.f"

status=0
(cd "$out" && $SIM -f files.f --top apb_reset_tb) > "$out/run.log" 2>&1 || status=$?
grep -E '^APB_RESET|^  access|^case' "$out/run.log" || true
if ((status != 0)) || grep -q 'APB_RESET FAIL' "$out/run.log" || ! grep -q '^APB_RESET PASS' "$out/run.log"; then
  echo "apb-reset: FAIL after $((SECONDS - start)) s (exit status $status, log $out/run.log)"
  exit 1
fi
echo "apb-reset: PASS in $((SECONDS - start)) s"
