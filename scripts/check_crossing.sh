#!/bin/bash
set -u
cd "$(dirname "$0")/.."

work=${CHECK_CROSSING_DIR:-build/check_crossing}
threads=${CHECK_THREADS:-4}
rm -rf "$work"
mkdir -p "$work"

# The crossing alone, in a timed simulation at the real clock periods.
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
    --top-module rr_crossing_tb -y rtl +libext+.sv \
    -Mdir "$work/obj" -o sim rtl/rri_pkg.sv tb/rri_tb_pkg.sv tb/rr_crossing_tb.sv > "$work/build.log" 2>&1; then
  echo "check-crossing: the testbench does not build, see $work/build.log"
  exit 1
fi

"$work/obj/sim" > "$work/sim.log" 2>&1
result=$?
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$work/sim.log" | tail -n 1)
grep -E '^crossing:' "$work/sim.log" | tail -n 1

if [ $result -eq 0 ] && [ "$verdict" = "BENCH PASS" ]; then
  echo "check-crossing: passed"
  exit 0
fi
echo "check-crossing: failed (exit $result): ${verdict:-no verdict, see $work/sim.log}"
exit 1
