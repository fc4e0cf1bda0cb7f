#!/usr/bin/env bash
# Cycle trace of the window phases on the RTL
#
# Usage: scripts/cycle_trace.sh [RUN ...]
# With no run named, every bench run of design.json is traced. Each run's log and its
# trace lines go to $BUILD_DIR/RUN.log and $BUILD_DIR/RUN.trace.
set -u

cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/cycles}
PERIOD_NS=1.111
JOBS=${JOBS:-4}
mkdir -p "$BUILD_DIR"

# Take the bench files from design.json and bind in the trace
FILE_LIST=$BUILD_DIR/trace.f
python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > "$FILE_LIST" || exit 1
echo tb/ufd_cycle_trace.sv >> "$FILE_LIST"
mapfile -t RUNS < <(python3 -c 'import json; print("\n".join(p.split("=", 1)[1] for p in json.load(open("design.json"))["bench"]["plusargs"]))')
if [ $# -gt 0 ]; then
  RUNS=("$@")
fi

# Build, unless NO_BUILD is set and a build exists
if [ -n "${NO_BUILD:-}" ] && [ -x "$BUILD_DIR/obj/Vufd_tile_tb" ]; then
  echo "reusing the traced bench in $BUILD_DIR"
else
  echo "building the traced bench in $BUILD_DIR"
fi
if [ -n "${NO_BUILD:-}" ] && [ -x "$BUILD_DIR/obj/Vufd_tile_tb" ]; then
  :
elif ! verilator --binary --timing --assert -Wno-fatal -j 4 --timescale 1ns/1ps \
    --top-module ufd_tile_tb -f "$FILE_LIST" \
    -Mdir "$BUILD_DIR/obj" -o Vufd_tile_tb > "$BUILD_DIR/build.log" 2>&1; then
  tail -n 30 "$BUILD_DIR/build.log"
  echo "build failed, see $BUILD_DIR/build.log"
  exit 1
fi

# Run one case and judge it as the bench does
run_one() {
  local run=$1
  local log="$BUILD_DIR/$run.log"
  local start status milliseconds last verdict
  start=$(date +%s%N)
  "$BUILD_DIR/obj/Vufd_tile_tb" "+test=$run" "+period_ns=$PERIOD_NS" +cycle_trace > "$log" 2>&1
  status=$?
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  grep '^CYCLE ' "$log" > "$BUILD_DIR/$run.trace"
  last=$(grep -v -e '^- ' -e '^CYCLE ' "$log" | tail -n 1)
  verdict=PASS
  if [ $status -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' "$log"; then
    verdict=FAIL
  fi
  printf '%-20s %s %5d.%03d s %6d trace lines\n' "$run" "$verdict" $((milliseconds / 1000)) $((milliseconds % 1000)) \
    "$(wc -l < "$BUILD_DIR/$run.trace")"
}

# Run up to JOBS cases at once
rm -f "$BUILD_DIR/verdicts"
for run in "${RUNS[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$JOBS" ]; do
    wait -n
  done
  run_one "$run" | tee -a "$BUILD_DIR/verdicts" &
done
wait
failed=$(grep -c -v ' PASS ' "$BUILD_DIR/verdicts")
echo "$failed of ${#RUNS[@]} traced runs failed"
[ "$failed" -eq 0 ] && [ "$(wc -l < "$BUILD_DIR/verdicts")" -eq ${#RUNS[@]} ]
