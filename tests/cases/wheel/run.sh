#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${1:-$root/build/wheel_test}
rtl=${RTL_DIR:-$root/rtl}

# Four banks for the original cases, eight for the hazard cases, whose rows
# are banks 0 to 3 and 4 to 7 as in the block.
compile() {
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module wheel_tb -GBANKS=$2 -Mdir "$1" -o wheel_tb \
    "$rtl/crs_pkg.sv" "$rtl/crs_sram_256x32.sv" "$root/tb/models/fakeram7_256x32.sv" \
    "$rtl/crs_xbar_reinsert_queue.sv" "$rtl/crs_xbar_link_port.sv" \
    "$rtl/crs_xbar_completion.sv" "$rtl/crs_xbar_launch.sv" "$rtl/crs_xbar_landing.sv" \
    "$rtl/crs_xbar_engine_link.sv" "$rtl/crs_xbar_return_select.sv" "$rtl/crs_wheel_tick.sv" "$rtl/crs_wheel_front.sv" \
    "$rtl/crs_wheel_dispatch.sv" "$rtl/crs_wheel_row_stage.sv" "$rtl/crs_wheel_level.sv" "$rtl/crs_wheel.sv" \
    "$rtl/crs_xbar.sv" "$root/tests/cases/wheel/wheel_tb.sv" > "$1.log" 2>&1
}

compile "$build" 4
compile "$build.8" 8

status=0
run() {
  result=$("$1/wheel_tb" +test=$2 2>&1 | grep -E "BENCH|FIGURE|ERROR|%Error|held|overtaken|of one handle|unlink chains|slot streams" || true)
  echo "$2: $result" | tr '\n' ' '
  echo
  echo "$result" | grep -q "BENCH PASS" || status=1
}

for test in directed wrap wrap_cancel throughput "random +seed=1" "random +seed=2" "random +seed=3"; do
  run "$build" "$test"
done
for test in far_returns stale_word stale_word_upper insert_unlink far_settle unlink_chain slot_stream; do
  run "$build.8" "$test"
done
exit $status
