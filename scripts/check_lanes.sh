#!/bin/bash
set -u
cd "$(dirname "$0")/.."

cell_model=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
work=${CHECK_LANES_DIR:-build/check_lanes}
threads=${CHECK_THREADS:-4}
status=0

for lanes in 2 3; do
  dir=$work/lanes$lanes
  rm -rf "$dir"
  mkdir -p "$dir"

  # Both levels take their lane count from the package, and a hardened partition
  # takes no parameter override, so the package itself is changed in a copy.
  sed -E "s/(parameter int LANES = )[0-9]+;/\1$lanes;/" rtl/rri_pkg.sv > "$dir/rri_pkg.sv"
  grep -q "LANES = $lanes;" "$dir/rri_pkg.sv" || { echo "check-lanes: LANES not found in the package"; exit 1; }
  sed "s|^rtl/rri_pkg.sv$|$dir/rri_pkg.sv|" tb/rri_top_tb.f > "$dir/files.f"

  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j "$threads" \
      --top-module rri_top_tb \
      -Mdir "$dir/obj" -o sim -f "$dir/files.f" "$cell_model" > "$dir/build.log" 2>&1; then
    echo "check-lanes: LANES=$lanes does not build, see $dir/build.log"
    status=1
    continue
  fi

  # The reservation run starves all lanes but one, which only a lane map and
  # credit return that work at this count get through. The full-bank run counts
  # the room of a slice with one lane (LANES=2) and with two of three (LANES=3).
  for test in smoke reservation bank_full; do
    "$dir/obj/sim" +test=$test > "$dir/$test.log" 2>&1
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$dir/$test.log" | tail -n 1)
    if [ "$verdict" = "BENCH PASS" ]; then
      echo "check-lanes: LANES=$lanes $test passed"
    else
      echo "check-lanes: LANES=$lanes $test failed: ${verdict:-no verdict, see $dir/$test.log}"
      status=1
    fi
  done
done

exit $status
