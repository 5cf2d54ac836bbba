#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=${FIFO_TEST_DIR:-$root/build/fifo_test}
mkdir -p "$out"

# LANE_FIFO_SOURCE points the test at another copy of the FIFO, to see it fail on a faulty one.
fifo=${LANE_FIFO_SOURCE:-$root/rtl/lane_fifo.sv}

verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module lane_fifo_tb -Mdir "$out/obj" -o lane_fifo_tb \
  -y "$root/rtl" "$fifo" "$root/tb/lane_fifo_tb.sv" > "$out/build.log" 2>&1 || {
  grep -m 20 "%Error" "$out/build.log" || tail -n 20 "$out/build.log"
  echo "FIFO TEST FAIL: build"
  exit 1
}

status=0
"$out/obj/lane_fifo_tb" | tee "$out/run.log" || status=$?
if [ "$status" -eq 0 ] && ! grep -q '^FIFO TEST PASS$' "$out/run.log"; then
  echo "FIFO TEST FAIL: no result line"
  status=1
fi
exit "$status"
