#!/bin/sh
set -eu

cd "$(dirname "$0")/.."
design=${1:-designs/temuco_kvc.json}
work=${BENCH_DIR:-build/bench}
mkdir -p "$work"

eval "$(python3 - "$design" <<'PY'
import json, shlex, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
files = design["files"] + bench["files"]
print("top=%s" % shlex.quote(bench["top"]))
print("files=%s" % shlex.quote(" ".join(files)))
print("period=%s" % design["clocks"][0]["period_ns"])
print("timescale=%s" % shlex.quote(bench.get("timescale", "1ns/1ps")))
print("runs=%s" % shlex.quote("\n".join(bench["plusargs"])))
PY
)"

models="tb/macros/*.v tb/cells/*.v"
start=$(date +%s.%N)
# shellcheck disable=SC2086
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale "$timescale" \
  --top-module "$top" --Mdir "$work/obj" -o bench $files $models > "$work/build.log" 2>&1 || {
  tail -30 "$work/build.log"
  echo "bench build failed"
  exit 1
}
built=$(date +%s.%N)
echo "build $(echo "$built - $start" | bc) s"

failed=0
while IFS= read -r plusargs; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$work/obj/bench" $plusargs +period_ns=$period > "$work/$name.log" 2>&1 || true
  run_end=$(date +%s.%N)
  # the simulator's own summary lines start with a dash
  verdict=$(grep -v '^- ' "$work/$name.log" | tail -1)
  if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$work/$name.log"; then
    verdict="FAIL: $(grep -m1 -e 'BENCH FAIL' -e Error "$work/$name.log" || tail -1 "$work/$name.log")"
    failed=1
  fi
  printf '%-22s %6.2f s  %s\n' "$name" "$(echo "$run_end - $run_start" | bc)" "$verdict"
  grep '^FIGURE' "$work/$name.log" | sed 's/^/    /' || true
done <<RUNS
$runs
RUNS
finish=$(date +%s.%N)
echo "runs $(echo "$finish - $built" | bc) s"
exit $failed
