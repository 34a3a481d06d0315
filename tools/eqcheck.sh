#!/usr/bin/env bash
# Equivalence of the flow's last netlist with the RTL: tools/eqcheck.sh WORK NETLIST STAGES "LIBS" RTL..
set -euo pipefail

# eqcheck refuses a path through a symbolic link and inputs in its working folder, so it runs in
# the real folder with its inputs one folder below.
work=$(realpath -m "$1")
netlist=$2
stages=$3
libs=$4
shift 4
: "${SYNTH_EXE:?}" "${EQUIV_EXE:?}" "${THREADS:?}"

rm -rf "$work"
mkdir -p "$work/in/lib"

# libraries, unpacked
lib_names=()
for lib in $libs; do
  name=$(basename "$lib" .gz)
  case $lib in
    *.gz) gzip -dc "$lib" > "$work/in/lib/$name" ;;
    *) cp "$lib" "$work/in/lib/$name" ;;
  esac
  lib_names+=("'in/lib/$name'")
done
lib_args=()
for name in "${lib_names[@]}"; do
  lib_args+=(--lib "$work/${name//\'/}")
done

# The reference leaves out the scan outputs, which only the stitched netlist drives.
"$SYNTH_EXE" ref --top topix_mcw "${lib_args[@]}" --remove-port scan_out --threads "$THREADS" \
  --findings "$work/in/reference.findings" -o "$work/in/reference.v" "$@"

# The netlist copy turns the scan outputs into plain wires.
perl -0pe 's{(module\s+topix_mcw\s*\()([^;]*?)\);}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . ");"}se;
           s{^(\s*)output(\s+\[11:0\])?\s+scan_out;}{$1wire$2 scan_out;}m' "$netlist" > "$work/in/netlist.v"
if grep -qE '^[[:space:]]*output[^;]*\bscan_out\b' "$work/in/netlist.v"; then
  echo "error: scan_out is still an output of the netlist copy" >&2
  exit 1
fi

cp -r "$stages" "$work/in/stages"

# Synthesis names a register after its RTL name and the kind of its cell (such as $_SDFFE_PP1P_,
# a set on reset). A layout changed after synthesis, such as an ECO made on an older netlist, keeps
# its old names where the RTL changed only a reset value, and gatesyn's stages then name the same
# register with another suffix, which eqcheck cannot pair (INCONCLUSIVE). The netlist copy takes the
# synthesized netlist's name of each register whose name differs from it only in that suffix.
synthesized="$stages/../topix_mcw.v"
if [[ -f "$synthesized" ]]; then
  perl -e '
    my ($synth, $copy) = @ARGV;
    my %name;
    open(my $s, "<", $synth) or die; while (<$s>) {
      $name{$1} = $1 . $2 if /^\s*\w+\s+\\(\S+?)(\$_[A-Z0-9_]+_)\s/;
    } close $s;
    open(my $c, "<", $copy) or die; my @lines = <$c>; close $c;
    my $renamed = 0;
    for (@lines) {
      if (/^(\s*\w+\s+\\)(\S+?)(\$_[A-Z0-9_]+_)(\s)/ && exists $name{$2} && $name{$2} ne $2 . $3) {
        s/^(\s*\w+\s+\\)(\S+?)(\$_[A-Z0-9_]+_)(\s)/$1$name{$2}$4/; $renamed++;
      }
    }
    open($c, ">", $copy) or die; print $c @lines; close $c;
    print "netlist copy: $renamed registers take the synthesized name of their cell kind\n";
  ' "$synthesized" "$work/in/netlist.v"
fi

# Scan is compared in functional mode, with scan_en held at 0. The two clocks are asynchronous,
# so the guard against new pulses on clocks and crossings is off; the crossings are checked by
# sign-off.
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: 'topix_mcw'
verilog_design2_top: 'topix_mcw'
liberty_files: [$(IFS=,; echo "${lib_names[*]}" | sed "s/,/, /g")]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'pclk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: $THREADS
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

cd "$work"
status=0
"$EQUIV_EXE" --config job.yaml || status=$?

# one line with the verdict and the compared points, read from the report
summary=$(python3 - <<'PY' 2> /dev/null || true
import json
report = json.load(open("report.json"))
points = report["comparison"]
print(f'{report["verdict"]}, {points["compare_points_compared"]} of {points["compare_points_comparable"]} '
      f'compare points, {report["counted"]["outputs_compared"]} outputs, {points["differences_found"]} differences')
PY
)
if ((status != 0)) || [[ "$summary" != EQUIVALENT,* ]]; then
  echo "equivalence: FAIL on $netlist (exit $status, ${summary:-no report}; $work/eqcheck.log)"
  exit 1
fi
echo "equivalence: PASS on $netlist, $summary"
