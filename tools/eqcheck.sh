#!/usr/bin/env bash
# Equivalence with eqcheck

set -uo pipefail

usage() {
  echo "usage: tools/eqcheck.sh --name NAME --netlist FILE --stages DIR --out DIR [--scan] [--budget SECONDS] [--golden NETLIST]" >&2
  exit 2
}

name=""
netlist=""
stages=""
out_root=""
scan=0
budget=1800
threads=4
golden=""

while [ $# -gt 0 ]; do
  case "$1" in
    --name)    name="$2"; shift 2 ;;
    --netlist) netlist="$2"; shift 2 ;;
    --stages)  stages="$2"; shift 2 ;;
    --out)     out_root="$2"; shift 2 ;;
    --scan)    scan=1; shift ;;
    --budget)  budget="$2"; shift 2 ;;
    --golden)  golden="$2"; shift 2 ;;
    *)         usage ;;
  esac
done
[ -n "$name" ] && [ -n "$netlist" ] && [ -n "$stages" ] && [ -n "$out_root" ] || usage

# The golden is the RTL, or with --golden a netlist that an earlier run proved
# equal to it (the synthesized netlist), so that the two proofs chain
against="the RTL"
[ -n "$golden" ] && against="the synthesized netlist"

fail() {
  echo "eqcheck $name: $1"
  echo "FAIL $name netlist against $against: $1"
  exit 1
}

# Check the inputs
for tool in gatesyn eqcheck tclsh; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[ -s "$netlist" ] || fail "no netlist at $netlist"
[ -z "$golden" ] || [ -s "$golden" ] || fail "no golden netlist at $golden"
[ -s "$stages/hints.lec" ] || fail "no synthesis stages in $stages"
[ -n "${RTL_FILES:-}" ] || fail "RTL_FILES is not set"
[ -n "${FLOW_SETTINGS:-}" ] || fail "FLOW_SETTINGS is not set"

# Resolve every path
# eqcheck refuses a path through a symbolic link, and build/ is one, so it runs in the
# real folder with its inputs in a folder below.
mkdir -p "$out_root/$name/in" || fail "cannot make $out_root/$name"
work="$(realpath "$out_root/$name")"
netlist="$(realpath "$netlist")"
stages="$(realpath "$stages")"
[ -n "$golden" ] && golden="$(realpath "$golden")"
rm -f "$work"/in/* "$work"/job.yaml "$work"/report.json "$work"/eqcheck.log "$work"/run.log
echo "eqcheck $name: $netlist"
echo "eqcheck $name: working in $work"

# Read the libraries and the top from the flow settings
settings="$(tclsh <<EOF
source {$FLOW_SETTINGS}
puts \$design_top
puts [join [concat \$lib_files \$macro_lib_files] " "]
EOF
)" || fail "cannot read $FLOW_SETTINGS"
top="$(sed -n 1p <<< "$settings")"
read -r -a libraries <<< "$(sed -n 2p <<< "$settings")"
[ "${#libraries[@]}" -gt 0 ] || fail "no Liberty files in $FLOW_SETTINGS"

# Write the reference
# With --golden, the golden netlist is copied below the working folder; with
# scan, its scan_out port is turned into the unread wire scan_out_cut, as in
# the layout's netlist below. Otherwise the reference of the RTL is written.
if [ -n "$golden" ]; then
  echo "eqcheck $name: golden netlist $golden"
  if [ "$scan" -eq 1 ]; then
    sed -e '/^module /,/);/{s/, *scan_out *)/)/;s/, *scan_out *,/,/;s/^\( *\)scan_out *, */\1/}' \
        -e 's/^\( *\)output *\(\[[0-9]*:0\]\)\? *scan_out;/\1wire \2 scan_out_cut;/' \
        -e '/^ *assign *scan_out\[/d' -e 's/(scan_out\[/(scan_out_cut[/g' \
        "$golden" > "$work/in/ref.v" || fail "cannot copy the golden netlist"
    grep -qw 'scan_out' "$work/in/ref.v" && fail "scan_out is still in the golden copy"
  else
    cp "$golden" "$work/in/ref.v" || fail "cannot copy the golden netlist"
  fi
  echo "/* no boxes: the golden is a netlist */" > "$work/in/ref.v.boxes"
else
  # Write the reference of the RTL
  # Scan exists only in the layout, so its output is taken off both sides there.
  reference_options=(--top "$top" --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
  for library in "${libraries[@]}"; do
    reference_options+=(--lib "$library")
  done
  if [ "$scan" -eq 1 ]; then
    reference_options+=(--remove-port scan_out)
  fi
  echo "eqcheck $name: writing the reference of $top"
  read -r -a rtl_files <<< "$RTL_FILES"
  gatesyn ref "${reference_options[@]}" "${rtl_files[@]}" > "$work/ref.log" 2>&1 \
    || fail "the reference was not written, see $work/ref.log"
  grep -q '^stop' "$work/in/ref.findings" && fail "the reference stopped, see $work/in/ref.findings"
  kinds="$(awk '{print $1}' "$work/in/ref.findings" | sort | uniq -c | awk '{printf "%s%s %s", separator, $2, $1; separator = ", "}')"
  echo "eqcheck $name: reference findings by kind: $kinds"
fi

# Copy the netlist below the working folder
# With scan, scan_out and its assigns are cut from the copy. A port buffer that
# drove scan_out drives the unread wire scan_out_cut instead. The gates behind
# them stay, unread.
if [ "$scan" -eq 1 ]; then
  awk '
    BEGIN { header = 1; held = "" }
    header {
      if ($1 == "scan_out,") { removed++; next }
      if ($1 == "scan_out);") { sub(/,[ \t]*$/, ");", held); print held; held = ""; header = 0; removed++; next }
      if (held != "") print held
      held = $0
      if ($0 ~ /\);/) { print held; held = ""; header = 0 }
      next
    }
    $1 == "output" && $NF == "scan_out;" { sub(/output/, "wire"); sub(/scan_out;/, "scan_out_cut;"); print; removed++; next }
    $1 == "assign" && index($2, "scan_out[") == 1 { removed++; next }
    { removed += gsub(/\(scan_out\[/, "(scan_out_cut[") }
    { print }
    END { print removed > "/dev/stderr" }
  ' "$netlist" > "$work/in/net.v" 2> "$work/in/net.removed" || fail "cannot copy the netlist"
  grep -qw 'scan_out' "$work/in/net.v" && fail "scan_out is still in the netlist copy"
  echo "eqcheck $name: scan_out cut from the netlist copy ($(cat "$work/in/net.removed") lines)"
else
  cp "$netlist" "$work/in/net.v" || fail "cannot copy the netlist"
fi

# Write the job
# control_rule is off because the design has six clocks, so eqcheck looks for no
# glitch on a clock or reset and no crossing. Sign-off's crossing check covers them.
# golden_x is dont_care because the reference holds x where an RTL read can pass the
# end of an array (findings of kind x), which needs free registers (mode replace).
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  separator=""
  for library in "${libraries[@]}"; do
    printf "%s'%s'" "$separator" "$library"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "control_rule: off"
  echo "clock: ['core_clk', 'rx_clk0', 'rx_clk1', 'rx_clk2', 'rx_clk3', 'tod_clk']"
  if [ "$scan" -eq 1 ]; then
    echo "constants: {scan_en: 0}"
  fi
  if [ -z "$golden" ]; then
    echo "hints: ['$stages']"
  fi
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
} > "$work/job.yaml"

# Run the proof
# The outer time limit catches a run that overshoots its own budget.
echo "eqcheck $name: proving, budget $budget s, $threads threads"
echo "eqcheck $name: glitches and clock-domain crossings are not checked here (control_rule off)"
start=$(date +%s)
status=0
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml > run.log 2>&1) || status=$?
elapsed=$(( $(date +%s) - start ))
verdict="$(grep -o 'Verdict: .*' "$work/run.log" | tail -1)"
memory="$(grep -o '"peak_rss_mb": *[0-9.]*' "$work/report.json" 2> /dev/null | grep -o '[0-9.]*$')"
echo "eqcheck $name: exit $status after $elapsed s, peak memory ${memory:-unknown} MB"
echo "eqcheck $name: ${verdict:-no verdict in $work/run.log}"

# Pass on exit 0 with its verdict only
if [ "$status" -eq 0 ] && [[ "$verdict" != "Verdict: EQUIVALENT (exit 0)"* ]]; then
  fail "exit 0 without a verdict of equivalence, see $work/run.log"
fi
case "$status" in
  0)   echo "PASS $name netlist against $against" ;;
  1)   fail "not equivalent, see $work/run.log" ;;
  2)   fail "no answer, see $work/run.log" ;;
  124) fail "time-out after $elapsed s" ;;
  *)   fail "exit $status, see $work/run.log" ;;
esac
