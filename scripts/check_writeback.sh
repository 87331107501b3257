#!/usr/bin/env bash
# Write-back latency check of ul_cwm

set -uo pipefail

repo="$(cd "$(dirname "$0")/.." && pwd)"
rtl_dir=""
out_dir="$repo/build/writeback"
read_edges=0
time_limit=300

usage() {
  echo "usage: scripts/check_writeback.sh [--rtl DIR] [--out DIR] [--read-edges N] [--time-limit SECONDS]"
  exit 2
}

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)        [ $# -ge 2 ] || usage; rtl_dir="$2"; shift 2 ;;
    --out)        [ $# -ge 2 ] || usage; out_dir="$2"; shift 2 ;;
    --read-edges) [ $# -ge 2 ] || usage; read_edges="$2"; shift 2 ;;
    --time-limit) [ $# -ge 2 ] || usage; time_limit="$2"; shift 2 ;;
    *)            usage ;;
  esac
done

fail() {
  echo "writeback: FAIL $1"
  exit 1
}

need_file() {
  [ -f "$1" ] || fail "missing file $1"
}

# Check the tools and inputs
for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
[[ "$read_edges" =~ ^[0-9]+$ ]] || fail "--read-edges takes a whole number, not $read_edges"
need_file "$repo/design.json"
need_file "$repo/tb/bench.json"
need_file "$repo/tb/ul_cwm_tb.sv"
need_file "$repo/tb/writeback_probe.sv"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set, so the kit's cell models cannot be found"
cell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
[ -d "$cell_dir" ] || fail "missing folder $cell_dir"
if [ -n "$rtl_dir" ]; then
  rtl_dir="$(cd "$rtl_dir" 2> /dev/null && pwd)" || fail "missing folder given by --rtl"
fi

mkdir -p "$out_dir" || fail "cannot create $out_dir"
out_dir="$(cd "$out_dir" && pwd)"
sources="$out_dir/sources.txt"
runs="$out_dir/runs.txt"
echo "writeback: building in $out_dir"

# List the design files, from another folder with --rtl
python3 - "$repo" "$rtl_dir" > "$sources" << 'EOF' || fail "cannot read design.json"
import json, os, sys
repo, rtl_dir = sys.argv[1], sys.argv[2]
design = json.load(open(os.path.join(repo, "design.json")))
for name in design["files"]:
    if rtl_dir and name.startswith("rtl/"):
        print(os.path.join(rtl_dir, name[len("rtl/"):]))
    else:
        print(os.path.join(repo, name))
EOF
[ -s "$sources" ] || fail "design.json lists no files"
while read -r path; do
  need_file "$path"
done < "$sources"
model_count=0
for path in "$repo"/models/*.sv; do
  need_file "$path"
  echo "$path" >> "$sources"
  model_count=$((model_count + 1))
done
[ "$model_count" -gt 0 ] || fail "no SRAM models in $repo/models"
echo "$repo/tb/ul_cwm_tb.sv" >> "$sources"
echo "$repo/tb/writeback_probe.sv" >> "$sources"
echo "writeback: RTL from ${rtl_dir:-$repo/rtl}, $model_count SRAM models"

# Tell the probe how the combiner's arbiter takes a PRB
# A reader with a grant input is granted ahead of its last-word read, so the
# probe counts its waits in the buffer; otherwise the arbiter takes PRBs from
# its input registers.
reader_file=$(grep '/port_reader\.sv$' "$sources" | head -n 1)
[ -n "$reader_file" ] || fail "design.json lists no port_reader.sv"
defines=()
if grep -q '^\s*input\s\+logic\s\+prb_grant\b' "$reader_file"; then
  defines+=(+define+WRITEBACK_GRANT_AHEAD)
  echo "writeback: the arbiter grants ahead of the last-word read"
else
  echo "writeback: the arbiter takes PRBs from its input registers"
fi

# Pick the runs with line-rate traffic and the workload, with the core period last
python3 - "$repo" > "$runs" << 'EOF' || fail "cannot read tb/bench.json"
import json, os, sys
repo = sys.argv[1]
design = json.load(open(os.path.join(repo, "design.json")))
bench = json.load(open(os.path.join(repo, "tb", "bench.json")))
period = design["clocks"][0]["period_ns"]
for entry in bench["plusargs"]:
    cases = [word[len("+test="):] for word in entry.split() if word.startswith("+test=")]
    names = [name for case in cases for name in case.split("+")]
    if any(name == "workload" or name.startswith("linerate") for name in names):
        print(f"{entry} +period_ns={period}")
EOF
grep -q '+test=workload\b' "$runs" || fail "tb/bench.json has no workload run"
grep -q '+test=linerate' "$runs" || fail "tb/bench.json has no line-rate run"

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
echo "writeback: building with $(verilator --version | head -n 1), log in $build_log"
verilator --binary --timing -Wno-fatal -j 4 --top-module ul_cwm_tb -Mdir "$out_dir/obj" -o ul_cwm_tb \
  "${defines[@]}" -f "$sources" "${libraries[@]}" > "$build_log" 2>&1 || fail "build failed, see $build_log"
binary="$out_dir/obj/ul_cwm_tb"
[ -x "$binary" ] || fail "build made no $binary"
echo "writeback: built in $(( $(date +%s) - started )) s"

# Run each bench run from the project's root
worst=-1
worst_run=""
failures=()
index=0
while read -r line; do
  index=$((index + 1))
  read -r -a plusargs <<< "$line"
  name=$(printf '%s\n' "${plusargs[@]}" | grep -v '^+period_ns=' | sed 's/^+//' | paste -sd, -)
  log="$out_dir/run$index.log"
  echo "writeback: run $name, log in $log"
  started=$(date +%s)
  status=0
  (cd "$repo" && timeout "$time_limit" "$binary" "${plusargs[@]}" "+writeback_read_edges=$read_edges") > "$log" 2>&1 || status=$?
  echo "writeback:   ended with status $status after $(( $(date +%s) - started )) s"
  grep -E '^writeback: [^ ]+: |^writeback: worst PRB|^writeback: excluded by cause|^writeback: [0-9]+ PRBs granted ahead' "$log" \
    | sed 's/^writeback: /writeback:   /'

  # Judge the bench, then the probe
  if [ "$status" -eq 124 ]; then
    failures+=("$name timed out after $time_limit s")
    continue
  fi
  last_bench=$(grep -E '^BENCH (PASS|FAIL)$' "$log" | tail -n 1)
  if grep -q '^BENCH FAIL$' "$log" || [ "$last_bench" != "BENCH PASS" ]; then
    failures+=("$name: the bench did not end with BENCH PASS")
    continue
  fi
  figure_count=$(grep -c '^FIGURE writeback_cycles ' "$log")
  if [ "$figure_count" -ne 1 ]; then
    failures+=("$name: $figure_count FIGURE writeback_cycles lines")
    continue
  fi
  figure=$(sed -n 's/^FIGURE writeback_cycles \(-\?[0-9]\+\)$/\1/p' "$log")
  if [ -z "$figure" ]; then
    failures+=("$name: cannot read $(grep '^FIGURE writeback_cycles ' "$log")")
    continue
  fi
  echo "writeback:   figures: $(awk '/^FIGURE writeback_/ { sub(/^writeback_/, "", $2); printf "%s%s %s", sep, $2, $3; sep = ", " }' "$log")"

  # Check that the causes account for every PRB left out
  causes=$(awk '/^FIGURE writeback_excluded_(pair|port|release) [0-9]+$/ { sum += $3; count++ }
                END { if (count == 3) print sum }' "$log")
  excluded=$(sed -n 's/^FIGURE writeback_excluded \([0-9]\+\)$/\1/p' "$log")
  if [ -z "$causes" ] || [ "$causes" != "$excluded" ]; then
    failures+=("$name: the causes give ${causes:-no sum} of ${excluded:-no} PRBs left out")
    continue
  fi
  if [ "$figure" -gt "$worst" ]; then
    worst=$figure
    worst_run=$name
  fi
  if grep -q '^writeback: FAIL' "$log"; then
    failures+=("$name: $(grep '^writeback: FAIL' "$log" | sed 's/^writeback: FAIL //' | paste -sd';' -)")
    continue
  fi
  if ! grep -q '^writeback: PASS' "$log"; then
    failures+=("$name: the probe gave no verdict")
    continue
  fi
  if [ "$status" -ne 0 ]; then
    failures+=("$name: simulator status $status")
  fi
done < "$runs"
[ "$index" -gt 0 ] || fail "no run was made"

# Judge the check
if [ "${#failures[@]}" -gt 0 ]; then
  for failure in "${failures[@]}"; do
    echo "writeback: failed run $failure"
  done
  if [ "$worst" -ge 0 ]; then
    fail "max $worst cycles ($worst_run) against 7, ${#failures[@]} of $index runs failed"
  fi
  fail "no figure, ${#failures[@]} of $index runs failed"
fi
echo "writeback: PASS max $worst cycles ($worst_run)"
