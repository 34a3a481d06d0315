#!/usr/bin/env bash
# Idle against full-load standard-cell power of a netlist: scripts/idle_power.sh NETLIST SPEF
# The bench runs at the core period PERIOD_NS (the speed grade's, 1.0 ns when unset); the results go
# to the grade's build folder MCW_BUILD.
set -euo pipefail
cd "$(dirname "$0")/.."

usage="usage: scripts/idle_power.sh NETLIST SPEF (LIBS, PNR and VERILATOR in the environment)"
netlist=${1:?$usage}
spef=${2:?$usage}
sdc=${SDC:-constraints/func.sdc}
limit_pct=15
period_ns=${PERIOD_NS:-1.0}
out=$PWD/${MCW_BUILD:-build}/power/${TAG:-$(basename "$netlist" .v)}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
verilator=${VERILATOR:-verilator}
start=$SECONDS

fail() {
  echo "idle power: FAIL, $* after $((SECONDS - start)) s"
  exit 1
}

command -v "${verilator%% *}" > /dev/null || fail "no simulator (VERILATOR='$verilator')"
[[ -n "${PNR:-}" ]] && command -v "${PNR%% *}" > /dev/null || fail "no timing tool (PNR='${PNR:-}')"
[[ -n "${LIBS:-}" ]] || fail "no Liberty files (LIBS is empty)"
for file in "$netlist" "$spef" "$sdc" $LIBS "$cells"/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [[ -f "$file" ]] || fail "$file is missing"
done
mkdir -p "$out"
rm -rf "$out/cells" "$out/design" "$out"/*.log "$out"/*.vcd "$out"/*.rpt
mkdir -p "$out/cells" "$out/design"

# The simulation and the power analysis read one copy, in case the flow rewrites the layout meanwhile.
cp "$netlist" "$spef" "$out/design/"
netlist=$out/design/$(basename "$netlist")
spef=$out/design/$(basename "$spef")

# cell models
# The kit models only the RVT cells, so the LVT and SLVT ones are run-time copies under their names.
# Flops and latches get 10 ps from clock to output in the copies. With zero delay, a register on a
# gated branch of the tree, or the latch of a clock gate, can take the value that another register
# takes at the same edge. Only the cells' pins are traced, which makes the runs six times faster.
for vt in R L SL; do
  for model in "$cells"/asap7sc7p5t_*.v "$cells"/empty.v; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" \
      -e 's/^(\s*)(buf|not) \((QN?), int_fwire_(IQN?)\);/\1\2 #(0.01) (\3, int_fwire_\4);/' "$model" |
      awk '/^module/ { inside = 1; quiet = 0 }
           inside && !quiet && /^[ \t]*(wire|reg)[ \t]/ { print "// verilator tracing_off"; quiet = 1 }
           { print }
           /^endmodule/ { if (quiet) print "// verilator tracing_on"; inside = 0 }' \
      > "$out/cells/$(basename "$model" .v)_$vt.v"
  done
done
delayed=$(grep -c '#(0.01)' "$out"/cells/asap7sc7p5t_SEQ_RVT_*_R.v || true)
((delayed > 0)) || fail "no register output took the clock-to-output delay in the model copies"

# bench on the netlist
# DESIGN_JSON names the design whose bench runs on the netlist (design.json when unset)
bench_files=$(python3 -c 'import json, os; print(" ".join(json.load(open(os.environ.get("DESIGN_JSON", "design.json")))["bench"]["files"]))')
{
  ls "$out"/cells/*.v "$PWD"/rtl/macros/*.sv
  realpath "$netlist"
  for file in $bench_files tests/power/power_window.sv; do
    realpath "$file"
  done
} > "$out/files.f"
build_options="--binary --timing --trace --trace-underscore --timescale 1ns/1ps
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-UNOPTFLAT -Wno-MULTITOP
  --x-initial unique --x-assign unique --top-module power_window -o power_window
  --output-split 20000 --output-split-cfuncs 1000"

# The build takes about half an hour, so it is redone only when its inputs change.
hash=$({ xargs cat < "$out/files.f"; echo "$verilator $build_options"; } | sha256sum)
if [[ -x "$out/obj/power_window" && "$hash" == "$(cat "$out/obj/inputs.hash" 2> /dev/null)" ]]; then
  echo "netlist bench unchanged, built before"
else
  build_start=$SECONDS
  rm -rf "$out/obj"
  # LIBS would reach the compiler's link line, since the generated makefile reads it.
  if ! (cd "$out" && env -u LIBS $verilator $build_options --Mdir obj -j "${THREADS:-4}" -f files.f) > "$out/build.log" 2>&1; then
    grep -E '%Error' "$out/build.log" | head -5 || true
    fail "the netlist bench does not build ($out/build.log)"
  fi
  echo "$hash" > "$out/obj/inputs.hash"
  echo "netlist bench built in $((SECONDS - build_start)) s"
fi

# The simulator goes on writing the dump to the end of the run, so a filter keeps only the window.
trim='
  /^\$timescale/ {
    if (!match($0, /[0-9]+ *[munpf]?s/)) exit 2
    unit = substr($0, RSTART, RLENGTH)
    scale = unit + 0
    if (unit ~ /ps/) scale *= 1e-3
    else if (unit ~ /fs/) scale *= 1e-6
    else if (unit ~ /us/) scale *= 1e3
    else if (unit ~ /ms/) scale *= 1e6
    last = to_ns / scale
  }
  done { next }
  /^#/ && substr($0, 2) + 0 > last { done = 1; next }
  { print }
  END { if (!last) exit 2 }'

# run NAME PLUSARGS FIRST LAST [FROM_NS TO_NS]: one bench run, checked, with its window from two
# figures, and the dump of a known window
run() {
  local name=$1 plusargs=$2 first=$3 last=$4 dump_from=${5:-} dump_to=${6:-}
  local log=$out/$name.log
  local status=0
  if [[ -z "$dump_from" ]]; then
    "$out/obj/power_window" $plusargs "+period_ns=$period_ns" +verilator+rand+reset+2 > "$log" 2>&1 || status=$?
  else
    "$out/obj/power_window" $plusargs "+period_ns=$period_ns" +verilator+rand+reset+2 "+dump_from_ns=$dump_from" +dump_file=/dev/fd/3 \
      3>&1 > "$log" 2>&1 | awk -v to_ns="$dump_to" "$trim" > "$out/$name.vcd" || status=$?
  fi
  if ((status != 0)) || ! grep -q '^BENCH PASS' "$log"; then
    grep -E 'BENCH FAIL|%Error' "$log" | head -5 || true
    fail "the $name run on the netlist fails (exit $status, $log)"
  fi
  from=$(awk -v key="$first" '$1 == "FIGURE" && $2 == key { print $3 }' "$log")
  to=$(awk -v key="$last" '$1 == "FIGURE" && $2 == key { print $3 }' "$log")
  [[ "$from" =~ ^[0-9]+$ && "$to" =~ ^[0-9]+$ ]] && ((to > from)) || fail "no $first and $last in $log"
}

# One run finds each window and a second dumps it. The two idle runs have the same seed and traffic,
# and differ only in the data inputs whose valid is low: random in one, held in the other.
declare -A windows
for spec in "workload steady_start_ns steady_end_ns +test=workload +seed=1 +verilator+seed+1" \
            "idle idle_start_ns idle_end_ns +test=idle +seed=2 +verilator+seed+2" \
            "idle_held idle_start_ns idle_end_ns +test=idle +seed=2 +verilator+seed+2 +idle_inputs=held"; do
  read -r name first last plusargs <<< "$spec"
  run_start=$SECONDS
  run "$name" "$plusargs" "$first" "$last"
  window="$from $to"
  run "${name}_dump" "$plusargs" "$first" "$last" $window
  [[ "$from $to" == "$window" ]] || fail "the $name window moved between runs ($window, then $from $to)"
  windows[$name]="$from to $to ns"
  echo "run $name: window $from to $to ns, two runs in $((SECONDS - run_start)) s, dump of $(du -h "$out/${name}_dump.vcd" | cut -f1)"
done
for spec in "idle random" "idle_held held"; do
  read -r name inputs <<< "$spec"
  grep -q "^idle: data inputs $inputs while their valid is low" "$out/${name}_dump.log" ||
    fail "the $name run does not report its idle inputs as $inputs ($out/${name}_dump.log)"
done
[[ "${windows[idle]}" == "${windows[idle_held]}" ]] ||
  fail "the idle windows differ (${windows[idle]} with random inputs, ${windows[idle_held]} with held ones)"

# power of each window at the typical corner
for name in workload idle idle_held; do
  if ! NETLIST=$netlist SPEF=$spef SDC=$sdc LIBS="$LIBS" VCD=$out/${name}_dump.vcd SCOPE=power_window/testbench/dut \
       REPORT=$out/$name.rpt $PNR scripts/idle_power.tcl > "$out/${name}_power.log" 2>&1; then
    grep -E 'Error|FAIL' "$out/${name}_power.log" | head -5 || true
    fail "no power for the $name window ($out/${name}_power.log)"
  fi
  echo "$name window, ${windows[$name]}:"
  sed 's/^/  /' "$out/$name.rpt"
done

# ratios, the limit on the worse
declare -A power ratio
for name in workload idle idle_held; do
  power[$name]=$(awk '$1 == "standard_cells_mw" { print $2 }' "$out/$name.rpt")
  [[ "${power[$name]}" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "no standard-cell power in $out/$name.rpt"
done
awk -v load="${power[workload]}" 'BEGIN { exit !(load > 0) }' || fail "the full-load standard-cell power is zero"
for name in idle idle_held; do
  ratio[$name]=$(awk -v idle="${power[$name]}" -v load="${power[workload]}" 'BEGIN { printf "%.2f", 100 * idle / load }')
done
worse=${ratio[idle]}
if awk -v held="${ratio[idle_held]}" -v random="$worse" 'BEGIN { exit !(held > random) }'; then
  worse=${ratio[idle_held]}
fi
both="${ratio[idle]}% with random idle inputs and ${ratio[idle_held]}% with held ones"
echo "FIGURE load_standard_cell_power_mw ${power[workload]}"
echo "FIGURE idle_random_standard_cell_power_mw ${power[idle]}"
echo "FIGURE idle_held_standard_cell_power_mw ${power[idle_held]}"
echo "FIGURE idle_random_power_ratio_pct ${ratio[idle]}"
echo "FIGURE idle_held_power_ratio_pct ${ratio[idle_held]}"
echo "FIGURE idle_power_ratio_pct $worse"
if awk -v ratio="$worse" -v limit="$limit_pct" 'BEGIN { exit !(ratio > limit) }'; then
  fail "idle standard-cell power is $worse% of full load, above $limit_pct% ($both)"
fi
echo "idle power: PASS, $worse% of full load (limit $limit_pct%), the worse of $both, in $((SECONDS - start)) s"
