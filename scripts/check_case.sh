#!/usr/bin/env bash
# Bench case outside the sign-off runs

set -u

design=""
out_dir=""
plusargs=""
time_limit=120

usage() {
  echo "usage: scripts/check_case.sh --design FILE --out DIR --plusargs 'ARGS' [--time-limit SECONDS]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --design) [ $# -ge 2 ] || usage; design="$2"; shift 2 ;;
    --out) [ $# -ge 2 ] || usage; out_dir="$2"; shift 2 ;;
    --plusargs) [ $# -ge 2 ] || usage; plusargs="$2"; shift 2 ;;
    --time-limit) [ $# -ge 2 ] || usage; time_limit="$2"; shift 2 ;;
    *) usage ;;
  esac
done
[ -n "$design" ] && [ -n "$out_dir" ] && [ -n "$plusargs" ] || usage

fail() {
  echo "case: FAIL $1"
  exit 1
}

[ -f "$design" ] || fail "missing file $design"
mkdir -p "$out_dir" || fail "cannot create $out_dir"
sources="$out_dir/sources.txt"

# List the design, SRAM models and bench files
python3 - "$design" > "$sources" << 'EOF' || fail "cannot read $design"
import glob, json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + sorted(glob.glob("models/*.sv")) + design["bench"]["files"]:
    print(name)
EOF
while read -r path; do
  [ -f "$path" ] || fail "missing file $path"
done < "$sources"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design") \
  || fail "no bench top in $design"

# List the kit's cell models for the clock gates
# Leave out dff.v, because it defines DFFHQNx1 to DFFHQNx3 a second time.
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
libraries=()
for path in "$FLOW_HOME"/platforms/asap7/verilog/stdcell/*.v; do
  [ "$(basename "$path")" = "dff.v" ] || libraries+=(-v "$path")
done
[ "${#libraries[@]}" -gt 0 ] || fail "no cell models in $FLOW_HOME/platforms/asap7/verilog/stdcell"

# Build the bench as the sign-off builds it
build_log="$out_dir/build.log"
rm -rf "$out_dir/obj"
echo "case: building $top with $(verilator --version | head -n 1), log in $build_log"
verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" -Mdir "$out_dir/obj" -o "$top" \
  -DFUNCTIONAL -DUNIT_DELAY= -f "$sources" "${libraries[@]}" > "$build_log" 2>&1 || fail "build failed, see $build_log"
[ -x "$out_dir/obj/$top" ] || fail "build made no $out_dir/obj/$top"

# Run it from the project's root
run_log="$out_dir/run.log"
echo "case: running $plusargs, log in $run_log"
read -r -a words <<< "$plusargs"
timeout "$time_limit" "$out_dir/obj/$top" "${words[@]}" > "$run_log" 2>&1
status=$?
grep -E '^(FIGURE|SUMMARY)|FAIL' "$run_log" | head -n 40
[ "$status" -ne 124 ] || fail "timed out after $time_limit s"
last=$(grep -E '^BENCH (PASS|FAIL)$' "$run_log" | tail -n 1)
[ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] || fail "$plusargs ended with status $status and '${last:-no verdict}'"
echo "case: PASS $plusargs"
