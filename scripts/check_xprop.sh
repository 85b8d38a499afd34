#!/bin/bash
set -u
cd "$(dirname "$0")/.."

if [ -z "${SIM_CMD:-}" ]; then
  echo "check-xprop: SIM_CMD is not set, so the check cannot run"
  exit 1
fi

cell_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
work=${CHECK_XPROP_DIR:-build/check_xprop}
mkdir -p "$work"

cat > "$work/files.f" <<LIST
-y rtl
+libext+.sv
rtl/rri_pkg.sv
sim/fakeregfile_128x64.v
$cell_model
tests/cases/rri_top_xprop_tb.sv
LIST

$SIM_CMD -f "$work/files.f" --top rri_top_xprop_tb > "$work/sim.log" 2>&1
result=$?
verdict=$(grep -E '^XPROP (PASS|FAIL)' "$work/sim.log" | tail -n 1)

if [ $result -eq 0 ] && [ "$verdict" = "XPROP PASS" ]; then
  echo "check-xprop: passed"
  exit 0
fi
echo "check-xprop: failed (exit $result): ${verdict:-no verdict, see $work/sim.log}"
exit 1
