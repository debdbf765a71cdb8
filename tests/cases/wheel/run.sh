#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/wheel_test}
verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module wheel_tb -Mdir "$build" -o wheel_tb \
  "$root/rtl/crs_pkg.sv" "$root/rtl/crs_sram_256x32.sv" "$root/tb/models/fakeram7_256x32.sv" \
  "$root/rtl/crs_xbar_reinsert_queue.sv" "$root/rtl/crs_xbar_link_port.sv" \
  "$root/rtl/crs_xbar_completion.sv" "$root/rtl/crs_xbar_launch.sv" "$root/rtl/crs_xbar_landing.sv" \
  "$root/rtl/crs_xbar_engine_link.sv" "$root/rtl/crs_xbar_return_select.sv" "$root/rtl/crs_wheel_tick.sv" "$root/rtl/crs_wheel_front.sv" \
  "$root/rtl/crs_wheel_dispatch.sv" "$root/rtl/crs_wheel_row_stage.sv" "$root/rtl/crs_wheel_level.sv" "$root/rtl/crs_wheel.sv" \
  "$root/rtl/crs_xbar.sv" "$root/tests/cases/wheel/wheel_tb.sv" > "$build.log" 2>&1
status=0
for test in directed wrap wrap_cancel throughput "random +seed=1" "random +seed=2" "random +seed=3"; do
  result=$("$build/wheel_tb" +test=$test | grep -E "BENCH|FIGURE|ERROR")
  echo "$test: $result" | tr '\n' ' '
  echo
  echo "$result" | grep -q "BENCH PASS" || status=1
done
exit $status
