#!/usr/bin/env bash
# Context list proof environment check of ul_cwm

set -uo pipefail

repo="$(cd "$(dirname "$0")/.." && pwd)"
design=""
probe=""
out_dir="$repo/build/list_env"
time_limit=300

usage() {
  echo "usage: scripts/check_list_env.sh --design FILE [--probe FILE] [--out DIR] [--time-limit SECONDS]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --design)     [ $# -ge 2 ] || usage; design="$2"; shift 2 ;;
    --probe)      [ $# -ge 2 ] || usage; probe="$2"; shift 2 ;;
    --out)        [ $# -ge 2 ] || usage; out_dir="$2"; shift 2 ;;
    --time-limit) [ $# -ge 2 ] || usage; time_limit="$2"; shift 2 ;;
    *)            usage ;;
  esac
done
[ -n "$design" ] || usage

fail() {
  echo "list-env: FAIL $1"
  exit 1
}

need_file() {
  [ -f "$1" ] || fail "missing file $1"
}

# Check the tools and inputs
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[[ "$time_limit" =~ ^[0-9]+$ ]] || fail "--time-limit takes a whole number of seconds, not $time_limit"
need_file "$design"
design="$(cd "$(dirname "$design")" && pwd)/$(basename "$design")"
[ -n "$probe" ] || probe="$(dirname "$design")/tb/list_env_probe.sv"
need_file "$probe"
probe="$(cd "$(dirname "$probe")" && pwd)/$(basename "$probe")"
mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir="$(cd "$out_dir" && pwd)"

# Work from the project's root, since the paths in a design file start there
cd "$repo" || fail "cannot enter $repo"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
[ -d "$cell_dir" ] || fail "missing folder $cell_dir"

sources="$out_dir/sources.txt"
runs="$out_dir/runs.txt"
echo "list-env: design $design, probe $probe"
echo "list-env: building in $out_dir"

# List the design, SRAM models, bench and probe
python3 - "$design" > "$sources" << 'EOF' || fail "cannot read $design"
import glob, json, sys
design = json.load(open(sys.argv[1]))
for name in design["files"] + sorted(glob.glob("models/*.sv")) + design["bench"]["files"]:
    print(name)
EOF
grep -q '/port_reader\.sv$' "$sources" || fail "the design file lists no port_reader.sv"
grep -q '^models/' "$sources" || fail "no SRAM models in $repo/models"
echo "$probe" >> "$sources"
while read -r path; do
  need_file "$path"
done < "$sources"
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design") \
  || fail "no bench top in $design"

# List every run of the bench, with the core period last as the sign-off gives it
python3 - "$design" > "$runs" << 'EOF' || fail "cannot read the run list of $design"
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for entry in design["bench"]["plusargs"]:
    print(f"{entry} +period_ns={period}")
EOF
[ -s "$runs" ] || fail "the design file lists no bench run"
echo "list-env: $(wc -l < "$runs") runs of $top"

# List the kit's cell models for the clock gates
# Leave out dff.v, because it defines DFFHQNx1 to DFFHQNx3 a second time.
libraries=()
for path in "$cell_dir"/*.v; do
  [ "$(basename "$path")" = "dff.v" ] || libraries+=(-v "$path")
done
[ "${#libraries[@]}" -gt 0 ] || fail "no cell models in $cell_dir"

# Build the bench with the probe bound in
build_log="$out_dir/build.log"
rm -rf "$out_dir/obj"
started=$(date +%s)
echo "list-env: building with $(verilator --version | head -n 1), log in $build_log"
verilator --binary --timing -Wno-fatal -j 4 --top-module "$top" -Mdir "$out_dir/obj" -o "$top" \
  -DFUNCTIONAL -DUNIT_DELAY= -f "$sources" "${libraries[@]}" > "$build_log" 2>&1 || fail "build failed, see $build_log"
binary="$out_dir/obj/$top"
[ -x "$binary" ] || fail "build made no $binary"
echo "list-env: built in $(( $(date +%s) - started )) s"

# Run each bench run and judge the bench, then the probe
failures=()
index=0
while read -r line; do
  index=$((index + 1))
  read -r -a plusargs <<< "$line"
  name=$(printf '%s\n' "${plusargs[@]}" | grep '^+test=' | sed 's/^+test=//' | paste -sd, -)
  log="$out_dir/run$index.log"
  echo "list-env: run $index $name, log in $log"
  started=$(date +%s)
  status=0
  timeout "$time_limit" "$binary" "${plusargs[@]}" > "$log" 2>&1 || status=$?
  echo "list-env:   ended with status $status after $(( $(date +%s) - started )) s"
  if [ "$status" -eq 124 ]; then
    failures+=("timeout/$name run $index timed out after $time_limit s")
    continue
  fi

  # Sum each assumption over the ports
  awk '/^list-env: port [0-9]+ A[0-9]+ applied / { applied[$4] += $6; failed[$4] += $8 + 0 }
       END { for (rule = 1; rule <= 11; rule++) { name = "A" rule; line = line sprintf(" %s %d/%d", name, applied[name], failed[name]) }
             print "list-env:   applied/failed:" line }' "$log"
  grep '^list-env: FAIL ' "$log" | head -n 10 | sed 's/^list-env: /list-env:   /'

  ports=$(grep -cE '^list-env: port [0-9]+ checked [1-9][0-9]* cycles, [0-9]+ failures$' "$log")
  rules=$(grep -cE '^list-env: port [0-9]+ A([1-9]|1[01]) applied [0-9]+, failed [0-9]+$' "$log")
  if [ "$ports" -ne 4 ] || [ "$rules" -ne 44 ]; then
    failures+=("probe/$name run $index: the probe reported $ports of 4 ports and $rules of 44 assumption counts")
    continue
  fi

  # Name each failed assumption of the run
  failed_rules=$(awk '/^list-env: port [0-9]+ A[0-9]+ applied / { failed[$4] += $8 + 0 }
                      END { for (name in failed) if (failed[name] > 0) print name, failed[name] }' "$log" | sort -V)
  while read -r rule count; do
    [ -n "$rule" ] && failures+=("$rule/$name run $index: failed $count times")
  done <<< "$failed_rules"
  if [ -z "$failed_rules" ] && grep -qE '^list-env: (FAIL |port [0-9]+ checked .*, [1-9][0-9]* failures$)' "$log"; then
    first=$(grep -m 1 '^list-env: FAIL ' "$log" | sed 's/^list-env: FAIL //')
    failures+=("probe/$name run $index: ${first:-the probe counted failures}")
  fi

  # Judge the bench run itself
  last_bench=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$last_bench" != "BENCH PASS" ]; then
    failures+=("bench/$name run $index: the bench ended with status $status and '${last_bench:-no verdict}'")
  fi
done < "$runs"
[ "$index" -gt 0 ] || fail "no run was made"

# Judge the check
if [ "${#failures[@]}" -gt 0 ]; then
  for failure in "${failures[@]}"; do
    echo "miss: $failure"
  done
  fail "${#failures[@]} misses in $index runs"
fi
echo "list-env: PASS"
